# Sign-off configuration of mbd, flat, one level
include = ["signoff/mbd.limits.toml", "signoff/mbd_modes.toml", "signoff/mbd_common.toml"]
design = "design.json"
patience = 4

# The flow's work folder; a trial run in another folder is judged with -D work=FOLDER
[vars]
work = "build/mbd"

[files]
synth = "$work/results/1_synth.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"
