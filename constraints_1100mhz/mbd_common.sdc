# mbd constraints of the 1.1 GHz grade shared by every mode (ps, fF); mbd_mode is func, shift or flow.
# The clocks, and the flow's view of the clk_core inputs, differ from release 1.0's set, whose other files are
# read from its own folder.
set grade_dir [file dirname [info script]]
set release_dir [file join $grade_dir .. constraints]

source [file join $grade_dir clocks.sdc]
source [file join $release_dir test_pins.sdc]
source [file join $release_dir drivers.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Output hold against the neighbours' edge in the flow, as in release 1.0 (plan section on clocks)
set output_hold [expr {$mbd_mode eq "flow" ? -58 : 0}]
if {$mbd_mode eq "flow"} {
    source [file join $grade_dir core_ports_flow.sdc]
} else {
    source [file join $release_dir core_ports.sdc]
}
source [file join $release_dir fab_ports.sdc]
source [file join $release_dir scan_ports.sdc]
source [file join $release_dir crossings.sdc]
