# After the tree: SRAM clock pins and root latency, constraints against the built tree, then repair at both corners
source flow/setup.tcl
source flow/clock_leaves.tcl
source flow/clock_sram.tcl

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
source flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::mbd::require_constrained "the clock tree"

# Hold repair may use the kit's two shorter delay cells, which the platform's *xp* pattern bars. HB3 and HB4
# are left out: at SS they cost a path through a shared net over 100 ps.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack at both corners, clock tree and cell shares
file mkdir $::mbd::reports
set timing $::mbd::reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay min -corner BC -group_path_count 5 -endpoint_path_count 1 -format end >> $timing
report_clock_skew -digits 1 >> $timing
report_clock_latency -digits 1 >> $timing
puts [exec head -40 $timing]
source flow/cell_shares.tcl
::mbd::report_cell_shares $::mbd::reports/cts_cells.rpt
