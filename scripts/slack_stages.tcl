# Each endpoint's worst path taken apart: launch and capture clock arrival, clock pessimism removal, uncertainty,
# setup or hold time, and data delay as launch (clock to output, or input delay), cell and wire delay.
# Run by scripts/slack_stages, which sets MBD_STAGES_DB, MBD_STAGES_SDC (mode file), MBD_STAGES_CORNER (SS, FF),
# MBD_STAGES_CHECK (max for setup, min for hold), MBD_STAGES_PARASITICS (placement, global_routing or a SPEF
# file), MBD_STAGES_OUT, and optionally MBD_STAGES_PAIRS (a file of endpoint and startpoint pins, tab apart),
# MBD_STAGES_SLACK_MAX (ps) and MBD_STAGES_DRIVERS (1 keeps the port drivers).
suppress_message STA 1212
source flow/views_setup.tcl

set check $::env(MBD_STAGES_CHECK)
set parasitics $::env(MBD_STAGES_PARASITICS)
if {$check ni {max min}} {
    ::mbd::fail 1201 "MBD_STAGES_CHECK is max or min, not $check"
}
foreach file [::mbd::corner_libraries $::env(MBD_STAGES_CORNER)] {
    read_liberty $file
}
read_db $::env(MBD_STAGES_DB)

# Parasitics as each stage had them. The tree stage estimates from placement with the platform's wire values
# and clock wires at M5 (flow/clock.tcl); global route estimates from its guides with the platform's layer
# values; the routed layout reads an extraction.
proc ::mbd::load_parasitics {parasitics} {
    if {$parasitics eq "placement"} {
        source $::mbd::platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } elseif {$parasitics eq "global_routing"} {
        source $::mbd::platform/setRC.tcl
        estimate_parasitics -global_routing
    } else {
        read_spef $parasitics
    }
}

# Parasitics before the constraints, since the port budgets take their reference register from the clock
# arrivals, and again after them, as sign-off does, so that the port loads reach the reduced nets
::mbd::load_parasitics $parasitics
# The mode file as the view sessions read it (::mbd::read_view_constraints), without the port drivers, unless
# MBD_STAGES_DRIVERS is 1 (sign-off keeps them)
set ::clock_tree_built 1
set drivers [expr {[info exists ::env(MBD_STAGES_DRIVERS)] && $::env(MBD_STAGES_DRIVERS) eq "1"}]
if {!$drivers} {
    rename ::set_driving_cell ::mbd::sta_set_driving_cell
    proc ::set_driving_cell {args} {}
}
try {
    source $::env(MBD_STAGES_SDC)
} finally {
    if {!$drivers} {
        rename ::set_driving_cell {}
        rename ::mbd::sta_set_driving_cell ::set_driving_cell
    }
}
set_propagated_clock [all_clocks]
# Sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
::mbd::load_parasitics $parasitics

# Unit and kind of a pin, as scripts/slack_classes.tcl names them
proc ::mbd::unit_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return "port:[regsub {[\[_].*} $name {}]"
    }
    set inst [regsub {/[^/]+$} $name {}]
    if {[regexp {^(u_[a-z]+)} $inst -> unit]} {
        return $unit
    }
    return top
}

proc ::mbd::kind_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set cell [get_property [get_cells [regsub {/[^/]+$} $name {}]] ref_name]
    if {[string match fake* $cell]} { return sram }
    if {[string match ICG* $cell]} { return gate }
    return reg
}

proc ::mbd::ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Clock arrival at a pin in ps, late (max) or early (min), of the rising edge
proc ::mbd::clock_arrival {pin side} {
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_${side}_rise]
    return [expr {$value eq "" ? "" : [format %.3f $value]}]
}

proc ::mbd::instance_of {pin} {
    return [regsub {/[^/]+$} [get_full_name $pin] {}]
}

# The clock network of one side, root first, up to and with the sink's clock pin: the leaf driver (the
# instance driving the sink pin), its input pin object, whether a lift buffer is on the way, and the last clock
# gate on the way
proc ::mbd::clock_side {pins} {
    if {[llength $pins] < 3} {
        return [list "" "" 0 ""]
    }
    set leaf [::mbd::instance_of [lindex $pins end-1]]
    set leaf_input ""
    if {[::mbd::instance_of [lindex $pins end-2]] eq $leaf} {
        set leaf_input [lindex $pins end-2]
    }
    set lifted 0
    set gate ""
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match *_lift* [::mbd::instance_of $pin]]} {
            set lifted 1
        }
        if {[string match */GCLK $name]} {
            set gate [::mbd::instance_of $pin]
        }
    }
    return [list $leaf $leaf_input $lifted $gate]
}

# Setup takes the launch clock late and the capture clock early, hold the other way round
set launch_minmax [expr {$check eq "max" ? "max" : "min"}]
set capture_minmax [expr {$check eq "max" ? "min" : "max"}]

# One path's parts, without clock arrivals: a new search frees the path, and reading a pin's arrival may search
proc ::mbd::path_record {path_end check} {
    set path [$path_end path]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set clock [get_property $path_end endpoint_clock]
    set group [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_property $clock full_name]}]
    set kind [expr {[$path_end is_path_delay] ? "delay" : [$path_end check_role]}]

    set slack [::mbd::ps [$path_end slack]]
    set arrival [::mbd::ps [$path_end data_arrival_time]]
    set required [::mbd::ps [$path_end data_required_time]]
    set margin [::mbd::ps [$path_end margin]]
    set capture [::mbd::ps [$path_end target_clk_delay]]
    # Capture edge: one period after launch for setup, the launch edge for hold. mbd has no multicycle path,
    # and its clocks meet only on path delays.
    set edge 0.0
    if {$check eq "max" && [$path_end target_clk] ne "NULL"} {
        set edge [::mbd::ps [[$path_end target_clk] period]]
    }

    # Data points from the startpoint pin to the endpoint, with arrivals in ps: a step inside an instance is
    # cell delay, a step between instances is wire delay
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set start_arrival [get_property $first arrival]
    set cell 0.0
    set wire 0.0
    set previous_pin [get_property $first pin]
    set previous_arrival $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set step [expr {$time - $previous_arrival}]
        if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
            && [::mbd::instance_of $pin] eq [::mbd::instance_of $previous_pin]} {
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous_pin $pin
        set previous_arrival $time
    }

    # Clock networks: the launch side from the data path's own pins (root first, up to the pin before the
    # startpoint), the capture side from the target clock path
    set launch_pins {}
    foreach pin [lreverse [$path pins]] {
        if {$pin eq [get_property $first pin]} break
        lappend launch_pins $pin
    }
    set capture_pins {}
    set capture_path [$path_end target_clk_path]
    set clocked [expr {$kind ne "delay" && $capture_path ne "NULL" && $capture_path ne ""}]
    if {$capture_path ne "NULL" && $capture_path ne ""} {
        set capture_pins [lreverse [$capture_path pins]]
    }
    # The last pin the two networks share, where OpenSTA removes the clock pessimism
    set common ""
    foreach a $launch_pins b $capture_pins {
        if {$a eq "" || $b eq "" || $a ne $b} break
        if {![get_property $a is_port]} {
            set common $a
        }
    }

    # A register launches at its clock pin's arrival, taken below; a path delay that ignores the clock
    # latency, or a port, launches at the edge
    set launch_clock ""
    if {[llength $launch_pins] && $kind ne "delay" && ![get_property [lindex $launch_pins end] is_port]} {
        set launch_clock [lindex $launch_pins end]
    }

    return [dict create slack $slack arrival $arrival required $required edge $edge \
        launch_clock $launch_clock start_arrival $start_arrival \
        capture $capture margin $margin cell $cell wire $wire \
        steps [expr {[llength $points] - 1}] kind $kind group $group clocked $clocked common $common \
        start_unit [::mbd::unit_of $start] end_unit [::mbd::unit_of $end] \
        class "[::mbd::kind_of $start]>[::mbd::kind_of $end]" start [get_full_name $start] end [get_full_name $end] \
        launch_pin [expr {[llength $launch_pins] ? [get_full_name [lindex $launch_pins end]] : ""}] \
        launch_side [::mbd::clock_side $launch_pins] capture_side [::mbd::clock_side $capture_pins]]
}

set records {}
if {[info exists ::env(MBD_STAGES_PAIRS)] && $::env(MBD_STAGES_PAIRS) ne ""} {
    # The same path as elsewhere: from the named start register (or port) to the named endpoint
    set handle [open $::env(MBD_STAGES_PAIRS)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        lassign [split $line \t] end_name start_name
        set end [get_pins -quiet $end_name]
        if {[llength $end] != 1} {
            ::mbd::fail 1202 "endpoint $end_name is not in the design"
        }
        set from {}
        if {$start_name ne ""} {
            set start [concat [get_pins -quiet $start_name] [get_ports -quiet $start_name]]
            if {[llength $start] != 1} {
                ::mbd::fail 1203 "startpoint $start_name is not in the design"
            }
            if {![llength [get_ports -quiet $start_name]]} {
                set start [get_cells [::mbd::instance_of $start]]
            }
            set from [list -from $start]
        }
        set found [find_timing_paths -path_delay $check -to $end {*}$from -endpoint_path_count 1 -group_path_count 1]
        if {[llength $found] == 0} {
            ::mbd::fail 1204 "no path from '$start_name' to $end_name"
        }
        lappend records [::mbd::path_record [lindex $found 0] $check]
    }
    close $handle
} else {
    set limit {}
    if {[info exists ::env(MBD_STAGES_SLACK_MAX)] && $::env(MBD_STAGES_SLACK_MAX) ne ""} {
        set limit [list -slack_max $::env(MBD_STAGES_SLACK_MAX)]
    }
    set found [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 {*}$limit]
    foreach path_end $found {
        if {![$path_end is_unconstrained]} {
            lappend records [::mbd::path_record $path_end $check]
        }
    }
}

# Clock arrivals, now that no path is held
set out [open $::env(MBD_STAGES_OUT) w]
foreach record $records {
    dict with record {
        lassign $launch_side launch_leaf launch_leaf_input launch_lift launch_gate
        lassign $capture_side capture_leaf capture_leaf_input capture_lift capture_gate
        # Clock arrivals count from the launch edge at 0: every sink of mbd takes the rising edge
        set launch 0.0
        if {$launch_clock ne ""} {
            set launch [::mbd::clock_arrival $launch_clock $launch_minmax]
        }
        # Launch step: clock pin to output of the start register, or the input delay and driver of a port. The
        # points of a path delay that ignores the clock latency still hold it, so there the step is what the
        # data arrival leaves.
        set launch_step [expr {$start_arrival - $launch}]
        if {$kind eq "delay"} {
            set launch_step [expr {$arrival - $launch - $cell - $wire}]
        }
        set data [expr {$arrival - $launch}]
        set launch_leaf_in [::mbd::clock_arrival $launch_leaf_input $launch_minmax]
        set capture_leaf_in [::mbd::clock_arrival $capture_leaf_input $capture_minmax]
        # OpenSTA removes no pessimism between a path and an output delay's reference pin
        set crpr 0.0
        set common_name ""
        if {$common ne "" && ![string match output* $kind]} {
            set crpr [expr {[::mbd::clock_arrival $common max] - [::mbd::clock_arrival $common min]}]
            set common_name [get_full_name $common]
        }
        # Uncertainty is what is left of the check once the rest is counted (the SDC's value where the parts
        # are right); a path delay end has no clock relation to take apart
        set uncertainty ""
        if {$clocked} {
            if {$check eq "max"} {
                set uncertainty [expr {$edge + $capture + $crpr - $margin - $launch - $data - $slack}]
            } else {
                set uncertainty [expr {$launch + $data - $edge - $capture - $margin + $crpr - $slack}]
            }
            set uncertainty [format %.3f $uncertainty]
        }
        puts $out [join [list $slack $arrival $required [format %.3f $edge] [format %.3f $launch] $capture \
            [format %.3f $crpr] $uncertainty $margin [format %.3f $data] [format %.3f $launch_step] \
            [format %.3f $cell] [format %.3f $wire] $steps $kind $group $start_unit $end_unit $class $start $end \
            $launch_pin $launch_leaf $launch_leaf_in $launch_lift $launch_gate $capture_leaf $capture_leaf_in \
            $capture_lift $capture_gate $common_name] "\t"]
    }
}
close $out
utl::info FLW 1205 "[llength $records] endpoints written, parasitics $parasitics"
