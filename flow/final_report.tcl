# Final slack with the extracted parasitics read for each corner, and the cell shares
source flow/setup.tcl
source flow/cell_shares.tcl

foreach corner {WC BC} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set timing $::mbd::reports/final_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay min -corner BC -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
report_clock_skew -digits 1 >> $timing
puts [exec head -30 $timing]
::mbd::report_cell_shares $::mbd::reports/final_cells.rpt
