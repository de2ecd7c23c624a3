# Repair of the grade's routed database on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc
source flow/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [::mbd::block]

# Constraints against the built tree, and the routed database's parasitics
set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {corner name} {WC slow BC fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$name.spef
}

proc ::mbd::repair_report {file stage} {
    set channel [open $file a]
    puts $channel "== $stage"
    close $channel
    report_worst_slack -max -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -corner BC -group_path_count 5 -endpoint_path_count 1 -format end >> $file
}
file mkdir $::mbd::reports
set timing $::mbd::reports/repair_timing.rpt
file delete $timing
::mbd::repair_report $timing "extracted, before the repair"

# Cells and the pins of every net, to find what the repair changes
remove_fillers
proc ::mbd::cell_key {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc ::mbd::net_key {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [::mbd::cell_key $inst]
}
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [::mbd::net_key $net]
    }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
::mbd::buffer_scan_ports

# Repairs. Buffer removal and pin swaps are off, since both would leave kept wires on pins that changed.
# The margins cover the nets routed again, which are estimated here and extracted only after routing: in a
# trial at 15% slew margin, a 33-load net routed 5% longer around a new cell ended 2% over the limit at FF.
set setup_margin 10
set hold_margin 5
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 15 -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -verbose
set_dont_use $delay_cells

# Only new and resized cells move in legalisation
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets with other pins than before, or on a new, resized or moved cell
set touched {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [::mbd::cell_key $inst]} continue
    lappend moved $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [::mbd::net_key $net]} {
        dict set touched $name $net
    }
}
set changed [dict size $touched]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
utl::info FLW 1301 "repair: [llength $moved] cells new, resized or moved, $changed nets changed"

::mbd::repair_report $timing "after the repair, changed nets estimated"
puts [exec cat $timing]

# Every signal net is routed again, the changed ones on their new guides and the rest on the first global
# route's. Routing only the changed nets among held wires stopped in trials (plan section on the repair).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $::env(RESULTS_DIR)/5_4_repair.odb
