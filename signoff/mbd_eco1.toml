# Sign-off configuration of mbd release 1.1: continuous capture, made as an ECO on the released layout
include = ["signoff/mbd_eco1.limits.toml", "signoff/mbd_modes.toml", "signoff/mbd_common.toml"]
design = "$work/src/design.json"
patience = 4

[vars]
work = "build/mbd_eco1"

# Equivalence is against the patched RTL's own synthesis, with the released netlist's register names
# (eco/align_names.py): synthesis groups an array's flops into words differently from run to run
[files]
synth = "$work/synth/results/1_synth_aligned.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

# The released final database is the start: release 1.1 keeps its ports, pins, outline and every placed cell
[frozen]
start = "build/mbd/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.cfg_auto_arm$_SDFFE_PP0P_", "u_regs.last_frame*"]
reason = "netlist, logic and base_layers change with the new registers and their logic; the wires change on the rerouted nets; the clock tree keeps its cells and places, and gains the 33 new registers (CONFIG.AUTO_ARM and LAST_FRAME) as sinks of its leaves"

# Size of the change: 209 cells of logic with 33 flops, a buffer for each of the 39 released nets it reads,
# and the repairs' buffers; at most twice the logic
[[goal]]
figure = "cells_added"
max = 418

[[goal]]
figure = "cells_moved"
max = 0

# At most 3% of the 51,933 signal nets
[[goal]]
figure = "nets_rerouted"
max = 1558
