# Placement results: supplies, constraints, slack at the slow corner, density by region, SLVT share
source flow/setup.tcl

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net
}
::mbd::require_constrained "placement"

# Setup repair ahead of the tree. The worst paths here start at drive-1 scan flops on long wires,
# which only resizing mends, so the slack before repair is kept for the record.
file mkdir $::mbd::reports
report_worst_slack -max -digits 1 > $::mbd::reports/place_timing_before_repair.rpt
report_tns -digits 1 >> $::mbd::reports/place_timing_before_repair.rpt
repair_timing -setup -skip_pin_swap
detailed_placement
utl::info FLW 960 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement

# Setup at SS, hold at FF, before the clock tree
file mkdir $::mbd::reports
set timing $::mbd::reports/place_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
foreach group {clk_core clk_fab} {
    report_checks -path_delay max -corner WC -path_group $group -group_path_count 1 -format end >> $timing
}
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -corner WC -path_group clk_core -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::mbd::reports/place_worst10.rpt

# Density of standard cells over the free area of each region, whole and in 10 um bins
lassign [::mbd::core_box] x0 y0 x1 y1
lassign [::mbd::band_geometry] ram_width ram_height band_width band_height
set band_x [::mbd::band_west]
set band_y [expr {$y1 - $band_height}]
set regions [list \
    west_column [list $x0 $y0 $band_x $y1] \
    ring_band [list $band_x $band_y $x1 $y1] \
    south_strip [list $band_x $y0 $x1 $band_y]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

# Cell area by 10 um bin of the core, from cell centres
set bins {}
set slvt 0
set count 0
set macros {}
foreach inst [[::mbd::block] getInsts] {
    set box [$inst getBBox]
    set rect [list [::mbd::um [$box xMin]] [::mbd::um [$box yMin]] [::mbd::um [$box xMax]] [::mbd::um [$box yMax]]]
    lassign $rect a b c d
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [expr {$a - $::mbd::halo_x}] [expr {$b - $::mbd::halo_y}] \
            [expr {$c + $::mbd::halo_x}] [expr {$d + $::mbd::halo_y}]]
        continue
    }
    set key [list [expr {int((($a + $c) / 2 - $x0) / 10.0)}] [expr {int((($b + $d) / 2 - $y0) / 10.0)}]]
    if {![dict exists $bins $key]} {
        dict set bins $key 0.0
    }
    dict set bins $key [expr {[dict get $bins $key] + ($c - $a) * ($d - $b)}]
    incr count
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}

set density [open $::mbd::reports/place_density.rpt w]
puts $density [format "%-12s %10s %10s %8s %9s" region free_um2 cells_um2 density peak_10um]
dict for {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    set free 0.0
    set used 0.0
    set peak 0.0
    for {set i 0} {$x0 + 10.0 * $i < $x1} {incr i} {
        for {set j 0} {$y0 + 10.0 * $j < $y1} {incr j} {
            set area [expr {[dict exists $bins [list $i $j]] ? [dict get $bins [list $i $j]] : 0.0}]
            set bin [list [expr {$x0 + 10.0 * $i}] [expr {$y0 + 10.0 * $j}] \
                [expr {min($x0 + 10.0 * $i + 10.0, $x1)}] [expr {min($y0 + 10.0 * $j + 10.0, $y1)}]]
            set centre_x [expr {([lindex $bin 0] + [lindex $bin 2]) / 2}]
            set centre_y [expr {([lindex $bin 1] + [lindex $bin 3]) / 2}]
            if {$centre_x < $rx0 || $centre_x >= $rx1 || $centre_y < $ry0 || $centre_y >= $ry1} continue
            set bin_free [overlap $bin $bin]
            foreach macro $macros {
                set bin_free [expr {$bin_free - [overlap $bin $macro]}]
            }
            set free [expr {$free + $bin_free}]
            set used [expr {$used + $area}]
            if {$bin_free > 20.0} {
                set peak [expr {max($peak, $area / $bin_free)}]
            }
        }
    }
    puts $density [format "%-12s %10.1f %10.1f %7.1f%% %8.1f%%" $name $free $used [expr {100 * $used / max($free, 1.0)}] [expr {100 * $peak}]]
}
puts $density [format "slvt_pct %.1f of %d cells" [expr {100.0 * $slvt / $count}] $count]
close $density
puts [exec cat $::mbd::reports/place_density.rpt]
puts [exec head -20 $timing]

if {$slvt > 0.25 * $count} {
    ::mbd::fail 980 "SLVT cells are [expr {100 * $slvt / $count}]% of the placed cells, above 25%"
}
