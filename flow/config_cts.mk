# ORFS settings of the clock tree stage of mbd
export PRE_CTS_TCL = $(MBD_FLOW)/clock.tcl
# Leaves within 30 um: with 60 um a gated leaf of the table spanned 84 um and its edge took 107 ps at SS
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
	-sink_clustering_size 30 -sink_clustering_max_diameter 30

# Timing repair runs in our hook, after the SRAM taps and with port budgets against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MBD_FLOW)/cts_repair.tcl
# Margins for repair on estimated parasitics: the first extracted layout read 25 ps worse in setup and
# 15 ps worse in hold than global route had. A larger hold margin (15 and 25 ps) put delay cells on nets
# shared with setup-critical paths (an HB4xp67 of 127 ps after u_sketch/sum4[1][29], -62 ps at
# u_sketch/estimate[2]), so hold keeps 10 ps.
# Setup: run 008 lost 24.2 ps from the tree stage (+0.06 ps on estimated parasitics) to sign-off (-24.1 ps)
# on its worst functional path, so repair after the tree and at global route aims 25 ps above zero (plan,
# section on timing margins).
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10
