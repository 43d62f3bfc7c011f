include = ["signoff/bhs_slice.limits.toml", "signoff/bhs_slice.kit.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/bhs_slice.v"
odb = "build/pnr/7_final.odb"
gds = "build/pnr/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_slice.shift.sdc"]
