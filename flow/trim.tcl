# Clock trim of the routed mbd database: the earliest SRAM clusters come later until the skew is inside its
# limit. The tree stage builds the SRAM lead and the flop leaves on placement parasitics, and the routed and
# repaired layout can set the latest flop higher than that estimate (the MBD design plan, section on clocks
# and resets). This stage reads the ECO's layout extracted, and changes only the Vt flavor of buffers, which
# keeps every cell's footprint, pins and wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_3_routed.sdc
source flow/setup.tcl
source flow/clock_targets.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [::mbd::block]

set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {corner name} {WC slow BC fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_trim_$name.spef
}

proc ::mbd::trim_late {pin} {
    return [get_property [sta::find_pin [$pin getName]] arrival_max_rise]
}

proc ::mbd::trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set trim_margin 2.0

# The skew counts from the earliest SRAM clock pin. Where the latest flop stands more than the skew limit
# less 2 ps above it, the SRAM cluster of the earliest pin comes later: a buffer of its own chain with one
# load changes from SLVT to LVT, which keeps its footprint, pins and wires, so the timing read after the
# swap is the layout's. A swap stays only while setup out of and hold into
# the cluster's SRAMs keep 2 ps and the SRAM lead stays in its window.
proc ::mbd::trim_sram_pins {} {
    set pins {}
    foreach inst [[::mbd::block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk rclk wclk} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc ::mbd::trim_flop_times {} {
    set times {}
    foreach inst [[::mbd::block] getInsts] {
        if {![::mbd::is_flop $inst]} continue
        set pin [$inst findITerm CLK]
        if {[::mbd::clock_port $pin] ne "clk_core"} continue
        set late [::mbd::trim_late $pin]
        if {![string is double -strict $late]} continue
        lappend times $late
    }
    return $times
}

proc ::mbd::trim_sram_slack {srams side corner} {
    set clocks {}
    set inputs {}
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name in {clk rclk wclk}} {
                lappend clocks [sta::find_pin [$iterm getName]]
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [sta::find_pin [$iterm getName]]
            }
        }
    }
    if {$side eq "setup_out"} {
        set paths [find_timing_paths -from $clocks -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $inputs -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    }
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set flop_times [::mbd::trim_flop_times]
set flop_latest [tcl::mathfunc::max {*}$flop_times]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
    set earliest ""
    set early_time 1e9
    set sram_times {}
    foreach pin [::mbd::trim_sram_pins] {
        set late [::mbd::trim_late $pin]
        lappend sram_times $late
        if {$late < $early_time} {
            set early_time $late
            set earliest $pin
        }
    }
    set skew [expr {$flop_latest - $early_time}]
    utl::info FLW 1126 [format "trim: latest flop %.1f ps, earliest SRAM pin %.1f ps (%s), skew %.1f ps" \
        $flop_latest $early_time [::mbd::name [$earliest getInst]] $skew]
    if {$skew <= $::mbd::skew_max - $trim_margin} break
    # The cluster: the SRAMs on the earliest pin's net; the buffer: the first SLVT one with a single load
    # up its chain
    set cluster_net [$earliest getNet]
    set srams {}
    foreach iterm [$cluster_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend srams [$iterm getInst]
        }
    }
    set buffer ""
    set net $cluster_net
    for {set depth 0} {$depth < 8 && $buffer eq ""} {incr depth} {
        set driver [::mbd::trim_driver $net]
        if {$driver eq "" || ![::mbd::is_buffer $driver]} break
        set out [[$driver findITerm Y] getNet]
        if {$depth > 0 && [llength [$out getITerms]] == 2 && [string match *_SL [[$driver getMaster] getName]] \
            && [lsearch -exact $swapped [$driver getName]] < 0} {
            set buffer $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$buffer eq ""} {
        utl::info FLW 1127 "trim: no buffer of one load left to swap above [::mbd::name [$earliest getInst]]"
        break
    }
    set old_master [$buffer getMaster]
    set new_master [[ord::get_db] findMaster [regsub {_SL$} [$old_master getName] {_L}]]
    $buffer swapMaster $new_master
    set setup_out [::mbd::trim_sram_slack $srams setup_out WC]
    set hold_fast [::mbd::trim_sram_slack $srams hold_in BC]
    set hold_slow [::mbd::trim_sram_slack $srams hold_in WC]
    set sram_times {}
    foreach pin [::mbd::trim_sram_pins] {
        lappend sram_times [::mbd::trim_late $pin]
    }
    set lead [expr {$flop_mean - [tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    if {min($setup_out, $hold_fast, $hold_slow) < $trim_margin || $lead < $::mbd::sram_lead_min} {
        $buffer swapMaster $old_master
        utl::info FLW 1128 [format "trim: %s stays SLVT: setup out of its SRAMs %.1f ps, hold into them %.1f and %.1f ps, lead %.1f ps" \
            [::mbd::name $buffer] $setup_out $hold_fast $hold_slow $lead]
        break
    }
    lappend swapped [$buffer getName]
    utl::info FLW 1129 [format "trim: %s to %s: setup out of its SRAMs %.1f ps, hold into them %.1f and %.1f ps, lead %.1f ps" \
        [::mbd::name $buffer] [$new_master getName] $setup_out $hold_fast $hold_slow $lead]
}

utl::info FLW 1120 "trim: [llength $swapped] buffers of SRAM clusters changed to LVT"
check_placement
write_db $::env(RESULTS_DIR)/5_5_trim.odb
