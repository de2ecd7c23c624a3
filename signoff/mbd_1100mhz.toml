# Sign-off configuration of mbd at the 1.1 GHz grade: release 1.1's function, implemented again
include = ["signoff/mbd_1100mhz.limits.toml", "signoff/mbd_common.toml"]
design = "$work/src/design.json"
patience = 4

[vars]
work = "build/mbd_1100mhz"

[files]
synth = "$work/results/1_synth.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

# The grade's own mode files, whose clk_core runs at 908 ps in the functional mode
[[mode]]
name = "func"
sdc = ["constraints_1100mhz/mbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints_1100mhz/mbd_shift.sdc"]

# Scan ports: 40% of the period in the functional mode, since the tester drives them from flops of its own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# The grade is a new implementation held to release 1.0's boundary, so only the outline and pins are compared
[frozen]
start = "build/mbd/results/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation of release 1.1's function, from synthesis on, that must drop into release 1.0's slot: the netlist, placement, clock tree and wires are all new"
