# Functional port paths of mbd at one corner, with the outside clock edge at the neighbours' insertion.
# Run by scripts/port_timing, which sets MBD_PORT_CORNER (SS, FF), MBD_PORT_DB, MBD_PORT_SPEF, MBD_PORT_OUT,
# MBD_PORT_OUTSIDE (ps at SS), MBD_PORT_SS_INSERTION (FF only), MBD_CONSTRAINTS (folder of the mode files) and
# optionally MBD_CHECK_PATCH
source flow/setup.tcl

set corner $::env(MBD_PORT_CORNER)
set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
# The platform's corner takes the earliest release of each library. FF also holds a later SIMPLE_RVT.
set loaded {}
foreach file [lsort [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_*.lib*]] {
    set library [regsub {_nldm_.*} [file tail $file] {}]
    if {$library in $loaded} continue
    lappend loaded $library
    read_liberty $file
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(MBD_PORT_DB)
if {[info exists ::env(MBD_CHECK_PATCH)] && $::env(MBD_CHECK_PATCH) ne ""} {
    source $::env(MBD_CHECK_PATCH)
}
read_spef $::env(MBD_PORT_SPEF)

set ::clock_tree_built 1
source $::env(MBD_CONSTRAINTS)/mbd_func.sdc
set_propagated_clock [all_clocks]

set rows {}

# Insertion of each clock, the latest rising edge at a flop or SRAM clock pin
set insertion [dict create]
foreach inst [[::mbd::block] getInsts] {
    if {[::mbd::is_flop $inst]} {
        set pins [list [$inst findITerm CLK]]
    } elseif {[[$inst getMaster] isBlock]} {
        set pins [lmap name {clk rclk wclk} {set pin [$inst findITerm $name]; if {$pin eq "NULL"} continue; set pin}]
    } else {
        continue
    }
    foreach pin $pins {
        set clock [::mbd::clock_port $pin]
        if {$clock eq ""} continue
        set late [get_property [sta::find_pin [$pin getName]] arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} continue
        if {![dict exists $insertion $clock] || $late > [dict get $insertion $clock]} {
            dict set insertion $clock $late
        }
    }
}
dict for {clock value} $insertion {
    lappend rows [list insertion $clock [format %.1f $value]]
}
if {![dict exists $insertion clk_core]} {
    error "no clk_core sink has a clock arrival"
}

# Outside edge at SS, scaled at FF by our clk_core insertion at FF over SS
set outside $::env(MBD_PORT_OUTSIDE)
if {$corner ne "SS"} {
    set ratio [expr {[dict get $insertion clk_core] / $::env(MBD_PORT_SS_INSERTION)}]
    set outside [expr {$outside * $ratio}]
    lappend rows [list ratio [format %.4f $ratio]]
}
lappend rows [list outside [format %.1f $outside]]

# Port budgets as the SDC set them, from the constraints written back out
set written [file rootname $::env(MBD_PORT_OUT)].sdc
write_sdc -no_timestamp $written
set delays {}
set handle [open $written]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]((?: -(?:rise|fall|min|max|add_delay|clock_fall))*)(?: -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value clock flags port]} {
        error "unparsed port delay in $written: $line"
    }
    # Scan ports are left out, and so is rst_core_n, which is asynchronous and has no reference pin
    if {![string match *-reference_pin* $line] || [regexp {^scan_(in|out)\[} $port]} continue
    lappend delays [list $direction $port $clock [lsearch -all -inline -not $flags -add_delay] $value]
}
close $handle

# Budgets re-issued from the outside edge. Without a reference pin OpenSTA counts a port delay on a propagated
# clock from the ideal edge and adds no network latency, so the outside insertion is added to the value. A delay
# on the same clock edge replaces the one with the reference pin, and the sign-off's sdc.tcl refuses any other
# clock (a virtual one included) on these ports.
set ports [dict create]
foreach delay $delays {
    lassign $delay direction port clock flags value
    if {[dict exists $ports $port] && [lindex [dict get $ports $port] 1] ne $clock} {
        error "$port has port delays on more than one clock"
    }
    dict set ports $port [list $direction $clock]
    set shift [expr {$direction eq "input" ? $outside : -$outside}]
    set_${direction}_delay -clock $clock {*}$flags [expr {$value + $shift}] [get_ports $port]
}

# Worst setup and hold path of each port, with the register at its other end and that register's clock arrival:
# early where it captures for setup or launches for hold, late otherwise
proc worst {direction port side} {
    set ends [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] [get_ports $port] \
                  -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    foreach end $ends {
        if {$slack eq "" || [get_property $end slack] < $slack} {
            set slack [get_property $end slack]
            set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        }
    }
    if {$slack eq ""} {
        return {NA - NA}
    }

    # The path ends are freed by the next timing query, so the register is looked up after them
    if {[get_property $pin is_port]} {
        return [list [format %.2f $slack] port NA]
    }
    set edge [expr {($direction eq "input") == ($side eq "max") ? "min" : "max"}]
    set arrival NA
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if {[get_property $clock_pin is_register_clock]} {
            set arrival [format %.1f [get_property $clock_pin arrival_${edge}_rise]]
        }
    }
    return [list [format %.2f $slack] [get_full_name [$pin instance]] $arrival]
}

# A port without a path and without logic behind it is left unconnected in the netlist (ahb_htrans[0])
set groups [dict create]
dict for {port kind} $ports {
    lassign $kind direction clock
    set setup [worst $direction $port max]
    set hold [worst $direction $port min]
    if {[lindex $setup 0] eq "NA" && [lindex $hold 0] eq "NA"} {
        if {$direction eq "input"} {
            set logic [get_fanout -from [get_ports $port] -flat -endpoints_only]
        } else {
            set logic [get_fanin -to [get_ports $port] -flat -startpoints_only]
        }
        if {[llength [lsearch -all -inline -not [lmap pin $logic {get_full_name $pin}] $port]] == 0} {
            lappend rows [list unconnected $clock $direction $port]
            continue
        }
    }
    lappend rows [list port $clock $direction $port {*}$setup {*}$hold]
    dict lappend groups "$clock $direction" $port
}

# Worst paths of each clock and direction in full
sta::redirect_file_begin [file rootname $::env(MBD_PORT_OUT)]_paths.rpt
dict for {group names} $groups {
    set from_to [expr {[lindex $group 1] eq "input" ? "-from" : "-to"}]
    report_checks $from_to [get_ports $names] -path_delay min_max -format full_clock_expanded -fields {input_pin}
}
sta::redirect_file_end

set out [open $::env(MBD_PORT_OUT) w]
foreach row $rows {
    puts $out [join $row "\t"]
}
close $out
