# mbd constraints shared by every mode (ps, fF); mbd_mode is func, shift or flow
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir test_pins.sdc]
source [file join $constraints_dir drivers.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# The neighbours capture our outputs on their own clock, which at FF stands up to 36 ps after our port
# registers' mean arrival (240.9 ps against 204.7 ps in run 008, plan section on clocks). The flow's hold
# repair keeps that margin on the outputs; sign-off times the outputs against our own arrival.
set output_hold [expr {$mbd_mode eq "flow" ? -36 : 0}]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir fab_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]
source [file join $constraints_dir crossings.sdc]
