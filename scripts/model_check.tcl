# One session of scripts/model_check at one corner: the flat final database, or the wrapper on mbd's views.
# scripts/model_check sets MBD_CHECK_STEP (flat, wrapper), MBD_CHECK_CORNER, MBD_CHECK_WORK, MBD_VIEWS_SETUP and the inputs.
source $::env(MBD_VIEWS_SETUP)

set corner $::env(MBD_CHECK_CORNER)
set work $::env(MBD_CHECK_WORK)

# Inputs whose flat bound is a set_max_delay -ignore_clock_latency: the reset pins (constraints section on
# crossings). The bound leaves out the capturing register's clock arrival, which a boundary model's setup arc
# counts, so the flat setup slack of these ports is written as the model counts it: each path end's slack plus
# the early clock arrival at its register.
proc latency_free_ports {sdc} {
    set channel [open $sdc]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline {set_max_delay -ignore_clock_latency[^\n]*-from \[get_ports \{([^\}]+)\}\]} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

proc setup_as_model {port} {
    # A bounded end with no clock (a gate input where case analysis stops the path) has no arc in a model and
    # is left out; the others get the clock arrival at their check, which the bound ignores
    set worst ""
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[$end is_path_delay]} {
            if {[$end target_clk_path] eq "NULL"} continue
            set slack [expr {$slack + [sta::time_sta_ui [$end target_clk_delay]]}]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

# Worst setup and hold slack of the paths from each input and to each output, or none
proc port_slacks {file {latency_free {}}} {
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
        if {$name in $latency_free} {
            lappend slacks [setup_as_model $port]
            set ends [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1]
            lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
            puts $out [join [list $name $direction port {*}$slacks] "\t"]
            continue
        }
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
        set latency_free [latency_free_ports $work/flat_$corner.sdc]
        set channel [open $work/latency_free_$corner.txt w]
        puts $channel [join $latency_free "\n"]
        close $channel
        reference_arrivals $work/flat_$corner.sdc $work/references_${corner}_derated.tsv
        port_slacks $work/flat_${corner}_derated.tsv $latency_free
        unset_timing_derate
        reference_arrivals $work/flat_$corner.sdc $work/references_$corner.tsv
        port_slacks $work/flat_$corner.tsv $latency_free
    }
    wrapper {
        read_lef $::mbd::platform/lef/asap7_tech_1x_201209.lef
        read_lef $::env(MBD_CHECK_LEF)
        # The late model times setup and the early one hold (scripts/views writes the early one)
        read_liberty -max $::env(MBD_CHECK_LIB)
        read_liberty -min $::env(MBD_CHECK_EARLY_LIB)
        read_verilog $work/wrapper.v
        link_design mbd_wrapper

        # mbd must come from the abstract and the model, with every port of the wrapper on one of its pins
        set inst [[::mbd::block] findInst u_mbd]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mbd" || ![[$inst getMaster] isBlock]} {
            ::mbd::fail 987 "u_mbd is no instance of the abstract's block mbd"
        }
        if {[llength [get_lib_cells */mbd]] != 2} {
            ::mbd::fail 987 "the late and early models do not each hold one cell mbd"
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
