# Sign-off configuration of mbd, flat, one level
include = "signoff/mbd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mbd/results/1_synth.v"
odb = "build/mbd/results/6_final.odb"
gds = "build/mbd/results/6_final.gds"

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
