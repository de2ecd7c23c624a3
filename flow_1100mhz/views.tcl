# One view session of the grade: release 1.0's, with the grade's mode files
source flow_1100mhz/views_setup.tcl
source flow/views.tcl
