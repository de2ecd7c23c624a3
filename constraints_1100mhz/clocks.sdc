# Clocks of the 1.1 GHz grade
if {$mbd_mode eq "shift"} {
    set core_period 10000
    set fab_period 10000
} else {
    set core_period 908
    set fab_period 2500
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fab}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the margin
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
