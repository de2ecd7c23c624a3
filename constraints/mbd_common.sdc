# mbd constraints shared by every mode (ps, fF); mbd_mode is func, shift or flow
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir test_pins.sdc]
source [file join $constraints_dir drivers.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# The neighbours capture our outputs on their own clock, 238.4 ps at FF in run 010 (350 ps at SS scaled by our
# tree). An output's hold check counts from its reference register's early arrival, 183.4 ps (clk_fab) and 188.2 ps
# (clk_core) at FF in run 010, so the flow needs 55.0 and 50.2 ps more than our own edge; it repairs with 58 ps,
# 3 ps over the larger for the next tree (plan section on clocks). Sign-off times the outputs against our own edge.
set output_hold [expr {$mbd_mode eq "flow" ? -58 : 0}]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir fab_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]
source [file join $constraints_dir crossings.sdc]
