# Hold-buffer area and SLVT share of the standard cells, with fill, decap and taps left out
namespace eval ::mbd {
    # repair_timing names the buffers it adds for hold after this pattern
    variable hold_pattern {^hold\d+$}
    variable hold_area_max_pct 10.0
    variable slvt_max_pct 25.0
}

proc ::mbd::cell_shares {} {
    set shares [dict create cells 0 cell_area 0.0 slvt 0 hold 0 hold_area 0.0]
    foreach inst [[::mbd::block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {[::mbd::um [$master getWidth]] * [::mbd::um [$master getHeight]]}]
        dict incr shares cells
        dict set shares cell_area [expr {[dict get $shares cell_area] + $area}]
        if {[string match *_SL [$master getName]]} {
            dict incr shares slvt
        }
        if {[regexp $::mbd::hold_pattern [$inst getName]]} {
            dict incr shares hold
            dict set shares hold_area [expr {[dict get $shares hold_area] + $area}]
        }
    }
    dict set shares hold_pct [expr {100.0 * [dict get $shares hold_area] / max([dict get $shares cell_area], 1e-9)}]
    dict set shares slvt_pct [expr {100.0 * [dict get $shares slvt] / max([dict get $shares cells], 1)}]
    return $shares
}

proc ::mbd::report_cell_shares {file} {
    set shares [::mbd::cell_shares]
    set report [open $file w]
    puts $report [format "%-24s %10d" standard_cells [dict get $shares cells]]
    puts $report [format "%-24s %10.1f" standard_cell_area_um2 [dict get $shares cell_area]]
    puts $report [format "%-24s %10d" hold_buffers [dict get $shares hold]]
    puts $report [format "%-24s %10.1f" hold_buffer_area_um2 [dict get $shares hold_area]]
    puts $report [format "%-24s %10.2f" hold_buffer_area_pct [dict get $shares hold_pct]]
    puts $report [format "%-24s %10d" slvt_cells [dict get $shares slvt]]
    puts $report [format "%-24s %10.2f" slvt_pct [dict get $shares slvt_pct]]
    close $report
    puts [exec cat $file]
    return $shares
}
