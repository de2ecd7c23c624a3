# ORFS settings of routing and finishing of mbd
export POST_GLOBAL_ROUTE_TCL = $(MBD_FLOW)/route_report.tcl
# Slew repair with 15% in hand, at placement and global route: extraction put 19 pins of weak scan flops
# up to 10% over the 320 ps limit
export SLEW_MARGIN = 15

# The final report's drop analysis needs a resistance on M8 and M9, and its timing each corner's parasitics
export PRE_FINAL_REPORT_TCL = $(MBD_FLOW)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(MBD_FLOW)/final_report.tcl
