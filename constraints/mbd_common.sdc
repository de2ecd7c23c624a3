# mbd constraints shared by every mode (ps, fF); mbd_mode is func, shift or flow
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir test_pins.sdc]
source [file join $constraints_dir drivers.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir fab_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]
source [file join $constraints_dir crossings.sdc]
