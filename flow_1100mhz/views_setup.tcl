# Libraries and constraints of the grade's hand-off view sessions
source flow/views_setup.tcl

# Release 1.0's procedure, reading the grade's mode files in place of constraints/mbd_MODE.sdc
proc ::mbd::read_view_constraints {mode {skipped set_driving_cell}} {
    set ::clock_tree_built 1
    foreach command $skipped {
        rename ::$command ::mbd::sta_$command
        proc ::$command {args} {}
    }
    try {
        uplevel #0 [list source constraints_1100mhz/mbd_$mode.sdc]
    } finally {
        foreach command $skipped {
            rename ::$command {}
            rename ::mbd::sta_$command ::$command
        }
    }
    set_propagated_clock [all_clocks]
}
