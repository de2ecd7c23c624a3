# Crossings between clk_core and clk_fab, and the asynchronous reset pin
set crossing_bound 1000

# clk_core to clk_fab: the clocks are asynchronous and every crossing ends on a synchronizer, so we
# bound the data path to one clk_core period, which keeps the bits of a bus within a cycle of each other
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fab]
# clk_core to clk_fab: edges of asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# clk_fab to clk_core: asynchronous too, ends on synchronizers, bounded like the other direction
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fab] -to [get_clocks clk_core]
# clk_fab to clk_core: edges of asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# HRESETn reaches its clk_core synchronizer after the AHB budget of 1000 ps outside, so its bound adds that budget
set_max_delay -ignore_clock_latency [expr {1000 + $crossing_bound}] -from [get_ports ahb_hresetn] -to [get_clocks clk_core]

# rst_core_n feeds the reset synchronizers, and in test mode the resets directly. Being asynchronous,
# it gets a zero delay on clk_core only to give its paths a start.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
# rst_core_n: the bound covers the wire to the synchronizers' first stages, and the reset logic in test mode
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_core_n]
# rst_core_n: an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports rst_core_n]
