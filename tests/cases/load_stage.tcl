# Loads a stage's database from the flow's build, with the slow corner's Liberty when timing is needed
proc load_stage {stage {with_timing 0}} {
    if {$with_timing} {
        set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
        foreach file [lsort [glob $libraries/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]] {
            read_liberty $file
        }
        read_liberty $libraries/fakeram_256x64.lib
        read_liberty $libraries/fakeregfile_128x64.lib
    }
    read_db build/mbd/results/$stage.odb
}
