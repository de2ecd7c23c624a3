# ORFS settings of routing and finishing of mbd
export POST_GLOBAL_ROUTE_TCL = $(MBD_FLOW)/route_report.tcl

# The final report's drop analysis needs a resistance on M8 and M9, and its timing each corner's parasitics
export PRE_FINAL_REPORT_TCL = $(MBD_FLOW)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(MBD_FLOW)/final_report.tcl
