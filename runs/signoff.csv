name,figure,value
mbd,bench_checks,27377
mbd,bench_cycles,6343
mbd,bench_descriptors_per_kcycle,1000
mbd,bench_directed_checks,1616
mbd,bench_export_beats_per_kcycle,1000
mbd,bench_ingest_rows_per_kcycle,1000
mbd,cell_area_um2,6949.72
mbd,core_area_um2,38371.2
mbd,die_area_um2,39246.2
mbd,excepted_endpoints,6918
mbd,exceptions,11
mbd,hold_slack_ns,0.001299
mbd,max_delays_ns,3
mbd,period_ns,1
mbd,power_mw,193.45
mbd,setup_slack_ns,0.01198
mbd,synth_cells,47284
mbd,timed_endpoints,32185
mbd,wire_length_um,462756
mbd_1100mhz,bench_checks,58368
mbd_1100mhz,bench_cycles,14230
mbd_1100mhz,bench_descriptors_per_kcycle,1000
mbd_1100mhz,bench_directed_checks,2852
mbd_1100mhz,bench_export_beats_per_kcycle,1000
mbd_1100mhz,bench_ingest_rows_per_kcycle,1000
mbd_1100mhz,cell_area_um2,6843.75
mbd_1100mhz,core_area_um2,38371.2
mbd_1100mhz,die_area_um2,39246.2
mbd_1100mhz,excepted_endpoints,7012
mbd_1100mhz,exceptions,11
mbd_1100mhz,hold_slack_ns,-0.004378
mbd_1100mhz,max_delays_ns,3
mbd_1100mhz,period_ns,0.908
mbd_1100mhz,power_mw,209.639
mbd_1100mhz,setup_slack_ns,0.003412
mbd_1100mhz,synth_cells,46854
mbd_1100mhz,timed_endpoints,32306
mbd_1100mhz,wire_length_um,447636
mbd_eco1,bench_checks,60471
mbd_eco1,bench_cycles,14233
mbd_eco1,bench_descriptors_per_kcycle,1000
mbd_eco1,bench_directed_checks,2852
mbd_eco1,bench_export_beats_per_kcycle,1000
mbd_eco1,bench_ingest_rows_per_kcycle,1000
mbd_eco1,cell_area_um2,6985.31
mbd_eco1,core_area_um2,38371.2
mbd_eco1,die_area_um2,39246.2
mbd_eco1,excepted_endpoints,6991
mbd_eco1,exceptions,11
mbd_eco1,hold_slack_ns,0.001906
mbd_eco1,max_delays_ns,3
mbd_eco1,period_ns,1
mbd_eco1,power_mw,193.681
mbd_eco1,setup_slack_ns,0.010329
mbd_eco1,synth_cells,46897
mbd_eco1,timed_endpoints,32318
mbd_eco1,wire_length_um,472062
