include = ["signoff/bhs_slice.limits.toml", "signoff/bhs_slice.kit.toml"]
design = "eco/bhs_slice_133.json"
patience = 4

# the round signed off; each round's database is signed off in turn with -D round=N
[vars]
round = "1"

[files]
synth = "build/synth/bhs_slice.v"
odb = "build/eco133/round_$round.odb"
gds = "build/eco133/round_$round.gds"

# the 133 MHz revision starts from the signed-off 128 MHz database, whose netlist, pins,
# outline and top supply layer it keeps
[frozen]
start = "build/pnr/7_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

[[mode]]
name = "func"
sdc = ["constraints/bhs_slice.func.sdc"]
vars = { SAMPLE_PERIOD = "7.519" }

[[mode]]
name = "shift"
sdc = ["constraints/bhs_slice.shift.sdc"]

[[goal]]
figure = "period_ns"
max = 7.519
