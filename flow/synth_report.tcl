# Synthesized cell count and area, and the share of SLVT cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getType] eq "BLOCK"} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

set reports [expr {[info exists ::env(MBD_WORK)] ? "$::env(MBD_WORK)/reports" : "build/mbd/reports"}]
file mkdir $reports
set report [open $reports/synth_cells.rpt w]
puts $report [format "%-24s %10d" standard_cells $cells]
puts $report [format "%-24s %10.1f" standard_cell_area_um2 $cell_area]
puts $report [format "%-24s %10d" macros $macros]
puts $report [format "%-24s %10.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %10.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
close $report
puts [exec cat $reports/synth_cells.rpt]

if {$slvt > 0.25 * $cells} {
    utl::error FLW 910 "SLVT cells are [expr {100 * $slvt / $cells}]% of the netlist, above 25%"
}
