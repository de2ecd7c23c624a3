# ORFS settings of the clock tree stage of mbd
export PRE_CTS_TCL = $(MBD_FLOW)/clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
	-sink_clustering_size 30 -sink_clustering_max_diameter 60

# Timing repair runs in our hook, after the SRAM taps and with port budgets against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MBD_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
