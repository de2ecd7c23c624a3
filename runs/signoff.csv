name,figure,value
mbd,bench_cycles,6343
mbd,bench_descriptors_per_kcycle,1000
mbd,bench_export_beats_per_kcycle,1000
mbd,bench_ingest_rows_per_kcycle,1000
mbd,cell_area_um2,6856.86
mbd,core_area_um2,38371.2
mbd,die_area_um2,39246.2
mbd,excepted_endpoints,6937
mbd,exceptions,11
mbd,hold_slack_ns,0.003108
mbd,max_delays_ns,3
mbd,period_ns,1
mbd,power_mw,192.241
mbd,setup_slack_ns,0.014424
mbd,synth_cells,47162
mbd,timed_endpoints,32169
mbd,wire_length_um,454753
