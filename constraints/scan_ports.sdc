# Scan ports: chains 0 to 15 on clk_core, chain 16 on clk_fab, 40% of the period outside in every mode
set outside_core [at_mean_arrival clk_core]
set outside_fab [at_mean_arrival clk_fab]
set core_budget [expr {0.4 * $core_period}]
set fab_budget [expr {0.4 * $fab_period}]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside_core -max $core_budget $core_scan_inputs
set_input_delay {*}$outside_core -min 0 $core_scan_inputs
set_output_delay {*}$outside_core -max $core_budget $core_scan_outputs
set_output_delay {*}$outside_core -min 0 $core_scan_outputs

set_input_delay {*}$outside_fab -max $fab_budget [get_ports {scan_in[16]}]
set_input_delay {*}$outside_fab -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside_fab -max $fab_budget [get_ports {scan_out[16]}]
set_output_delay {*}$outside_fab -min 0 [get_ports {scan_out[16]}]

# The scan enable reaches flops and clock gates of both clocks, and is timed against clk_core
if {$mbd_mode ne "func"} {
    set_input_delay {*}$outside_core -max $core_budget [get_ports scan_en]
    set_input_delay {*}$outside_core -min 0 [get_ports scan_en]
}
# The flow runs at the functional clocks with scan_en free, so its setup repair would meet scan_en at 1 GHz:
# in run 008 those paths (into 7,000 SE pins) led every stage's report at -78 ps and took the global-route
# repair's time. scan_en moves only in test, where sign-off's shift mode times it at the 10 ns shift clock
# and the functional mode holds it at 0. So the flow leaves its setup paths out and keeps its hold paths.
if {$mbd_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# test_mode holds still through a test, so the flow gives its paths into the reset logic the whole period
if {$mbd_mode eq "flow"} {
    set_input_delay {*}$outside_core -max 0 [get_ports test_mode]
    set_input_delay {*}$outside_core -min 0 [get_ports test_mode]
}
