# MBD: the microburst detector of one packet pipe, hardened flat in ASAP7
kind = "block"
kit = "asap7"
# Size: the specification's estimate of about 50,000 cells
cells = 50000

[limits]
ir_drop_pct = 2.0               # on each rail

[routing]
top_layer = "M7"                # M8 and M9 carry power from the top
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0   # every instance is taken as active
macro_mw.fakeregfile_128x64 = 3.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# West edge: occupancy rows from the abutting traffic manager
[[timing.port]]
name = "occ_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# South edge: descriptors from across the pipe
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.550]

# East edge: export stream to the telemetry DMA
[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# North edge: AHB-Lite and the interrupt, on clk_fab
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

# Every port in every mode: a mid-size driver and a neighbor's input with its wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained workload, one row and one descriptor offered every cycle
[[goal]]
figure = "bench_ingest_rows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 250.614 x 156.600 um (1.6:1) at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 39245.0
max = 39247.5
