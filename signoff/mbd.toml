# Sign-off configuration of mbd, flat, one level
include = "signoff/mbd.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder; a trial run in another folder is judged with -D work=FOLDER
[vars]
work = "build/mbd"

[files]
synth = "$work/results/1_synth.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbd_shift.sdc"]

# Own behavioural models of the kit's memories
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

# Scan ports: 40% of the period in each mode, since the tester drives them from flops of its own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]
