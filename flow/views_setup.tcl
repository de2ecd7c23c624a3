# Libraries and constraints of the hand-off view sessions, shared with scripts/model_check
source flow/setup.tcl

namespace eval ::mbd {
    variable platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}

# The flow's libraries at one corner, with the SRAM models, which have a single view for every corner
proc ::mbd::corner_libraries {corner} {
    set directory $::mbd::platform/lib/NLDM
    set files {}
    foreach vt {L R SL} {
        foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
            lappend files $directory/asap7sc7p5t_$name
        }
    }
    lappend files $directory/fakeram_256x64.lib $directory/fakeregfile_128x64.lib
    foreach file $files {
        if {![file exists $file]} {
            ::mbd::fail 985 "library $file does not exist"
        }
    }
    return $files
}

# A mode's constraints without the commands in skipped, by default the port drivers. write_timing_model counts
# a driving cell on the clock port into every arc of the model, and at the top real cells drive the ports anyway.
proc ::mbd::read_view_constraints {mode {skipped set_driving_cell}} {
    set ::clock_tree_built 1
    foreach command $skipped {
        rename ::$command ::mbd::sta_$command
        proc ::$command {args} {}
    }
    try {
        uplevel #0 [list source constraints/mbd_$mode.sdc]
    } finally {
        foreach command $skipped {
            rename ::$command {}
            rename ::mbd::sta_$command ::$command
        }
    }
    set_propagated_clock [all_clocks]
}
