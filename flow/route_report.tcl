# Slack at both corners on global-route parasitics, and the cell shares after repair
source flow/setup.tcl
source flow/cell_shares.tcl

set timing $::mbd::reports/grt_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay min -corner BC -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
puts [exec head -30 $timing]
::mbd::report_cell_shares $::mbd::reports/grt_cells.rpt
