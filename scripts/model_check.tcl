# One session of scripts/model_check at one corner: the flat final database, or the wrapper on mbd's views.
# scripts/model_check sets MBD_CHECK_STEP (flat, wrapper), MBD_CHECK_CORNER, MBD_CHECK_WORK and the inputs.
source flow/views_setup.tcl

set corner $::env(MBD_CHECK_CORNER)
set work $::env(MBD_CHECK_WORK)

# Worst setup and hold slack of the paths from each input and to each output, or none
proc port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set out [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports} {
            puts $out [join [list $name $direction clock none none] "\t"]
            continue
        }
        set slacks {}
        foreach delay {max min} {
            set ends [find_timing_paths [expr {$direction eq "output" ? "-to" : "-from"}] $port -path_delay $delay \
                -sort_by_slack -group_path_count 1]
            lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        }
        puts $out [join [list $name $direction port {*}$slacks] "\t"]
    }
    close $out
}

# Clock arrival at each reference register of the constraints as written, late and early
proc reference_arrivals {sdc file} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set out [open $file w]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        set name
    }]]
    foreach name $names {
        set pin [get_pins $name]
        puts $out [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
    }
    close $out
}

switch $::env(MBD_CHECK_STEP) {
    flat {
        foreach file [::mbd::corner_libraries $corner] {
            read_liberty $file
        }
        read_db $::env(MBD_CHECK_DB)
        read_spef $::env(MBD_CHECK_SPEF)
        ::mbd::read_view_constraints func
        write_sdc -no_timestamp $work/flat_$corner.sdc

        # With the SDC's derates, then without them, as the model was written
        reference_arrivals $work/flat_$corner.sdc $work/references_${corner}_derated.tsv
        port_slacks $work/flat_${corner}_derated.tsv
        unset_timing_derate
        reference_arrivals $work/flat_$corner.sdc $work/references_$corner.tsv
        port_slacks $work/flat_$corner.tsv
    }
    wrapper {
        read_lef $::mbd::platform/lef/asap7_tech_1x_201209.lef
        read_lef $::env(MBD_CHECK_LEF)
        read_liberty $::env(MBD_CHECK_LIB)
        read_verilog $work/wrapper.v
        link_design mbd_wrapper

        # mbd must come from the abstract and the model, with every port of the wrapper on one of its pins
        set inst [[::mbd::block] findInst u_mbd]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mbd" || ![[$inst getMaster] isBlock]} {
            ::mbd::fail 987 "u_mbd is no instance of the abstract's block mbd"
        }
        if {[llength [get_lib_cells */mbd]] != 1} {
            ::mbd::fail 987 "the model holds no cell mbd"
        }
        foreach bterm [[::mbd::block] getBTerms] {
            if {[llength [[$bterm getNet] getITerms]] != 1} {
                ::mbd::fail 988 "wrapper port [$bterm getName] reaches no pin of mbd"
            }
        }

        read_sdc $::env(MBD_CHECK_SDC)
        port_slacks $::env(MBD_CHECK_OUT)
    }
    default {
        ::mbd::fail 986 "unknown model check step $::env(MBD_CHECK_STEP)"
    }
}
