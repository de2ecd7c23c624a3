# One session of scripts/views, which sets MBD_VIEWS_STEP, MBD_VIEWS_DB, MBD_VIEWS_OUT and MBD_VIEWS_WORK
source flow/views_setup.tcl

set step $::env(MBD_VIEWS_STEP)
set out $::env(MBD_VIEWS_OUT)
set work $::env(MBD_VIEWS_WORK)

switch -glob $step {
    extract_* {
        # The platform's extraction rules hold a single model (index 0), so SS and FF are the same extraction,
        # each run in a session of its own
        set corner [string range $step 8 end]
        read_db $::env(MBD_VIEWS_DB)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::mbd::platform/rcx_patterns.rules
        write_spef $out/mbd_$corner.spef
    }
    model_* {
        # Only this corner's libraries are loaded, since with several corners loaded the fast model gets the
        # slow corner's clock-to-output
        set corner [string range $step 6 end]
        foreach file [::mbd::corner_libraries $corner] {
            read_liberty $file
        }
        read_db $::env(MBD_VIEWS_DB)
        read_spef $out/mbd_$corner.spef
        # The output loads are left out too. The arcs' base delay kept a load that was set before the first
        # timing, and their tables add the top's load to it, so the 4 fF counted twice (11 ps at SS).
        ::mbd::read_view_constraints func {set_driving_cell set_load}
        write_timing_model -library_name mbd_func_$corner -cell_name mbd $out/mbd_func_$corner.lib

        # write_timing_model analyses the late side only, so each output gets one clock-to-output arc, the late
        # one, and the model read hold at the top 5.5 to 23.5 ps optimistic in run 010. The early and late
        # arrival at each output, without derates as in the model's arcs, go to scripts/views, which writes
        # the early model from the late one.
        unset_timing_derate
        set table [open $work/arrivals_$corner.tsv w]
        foreach port [get_ports *] {
            if {[get_property $port direction] ne "output"} continue
            foreach rf {rise fall} {
                # An output without a timed path has no arc in the model either: it is written as none
                set times {}
                foreach side {min max} {
                    set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                    lappend times [expr {[llength $ends] ? [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] : "none"}]
                }
                puts $table [join [list [get_full_name $port] $rf {*}$times] "\t"]
            }
        }
        close $table
    }
    sdc_* {
        # Both corners are loaded, so that each clock's reference register is the one nearest the mean at both
        set mode [string range $step 4 end]
        define_corners SS FF
        foreach corner {SS FF} {
            foreach file [::mbd::corner_libraries $corner] {
                read_liberty -corner $corner $file
            }
        }
        read_db $::env(MBD_VIEWS_DB)
        foreach corner {SS FF} {
            read_spef -corner $corner $out/mbd_$corner.spef
        }
        ::mbd::read_view_constraints $mode
        write_sdc -no_timestamp $out/mbd_$mode.sdc
    }
    abstract {
        read_db $::env(MBD_VIEWS_DB)
        set block [::mbd::block]

        # Abstracts: every used layer blocked, and the detailed shapes, from which scripts/views takes M8
        write_abstract_lef -bloat_occupied_layers $work/mbd_blocked.lef
        write_abstract_lef $work/mbd_shapes.lef

        # Netlists: the logic without fill, taps and decaps, and every cell with its supply pins
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL"} {
                        incr signals
                    }
                }
                if {$signals == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out/mbd.v
        write_verilog -include_pwr_gnd $out/mbd_pg.v

        # Outline and pins of the database, which scripts/views holds the abstract to
        set facts [open $work/facts.tsv w]
        set die [$block getDieArea]
        puts $facts [join [list die [::mbd::um [$die xMin]] [::mbd::um [$die yMin]] \
            [::mbd::um [$die xMax]] [::mbd::um [$die yMax]]] "\t"]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $facts [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                        [[$box getTechLayer] getName] [::mbd::um [$box xMin]] [::mbd::um [$box yMin]] \
                        [::mbd::um [$box xMax]] [::mbd::um [$box yMax]]] "\t"]
                }
            }
        }
        close $facts
    }
    default {
        ::mbd::fail 986 "unknown view step $step"
    }
}
