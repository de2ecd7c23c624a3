# Rows cut around the macros' halos, then end caps and taps every 25 um
source flow/setup.tcl

# A sliver of row between back-to-back macros holds only end caps, and no strap reaches its
# rails, so rows under 5 um are removed before the caps go in
set tap $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::mbd::halo_x -halo_width_y $::mbd::halo_y -row_min_width 5

# Rows left without a tap
set taps {}
foreach inst [[::mbd::block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
set bare 0
set rows [[::mbd::block] getRows]
foreach row $rows {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr bare
        utl::warn FLW 951 [format "row %s (%.2f um wide at y %.2f) has no tap" [$row getName] \
            [::mbd::um [expr {[$box xMax] - [$box xMin]}]] [::mbd::um [$box yMin]]]
    }
}
utl::info FLW 950 "[llength $rows] rows, $bare without a tap"
