include = "signoff/bhs_slice.limits.toml"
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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and functional mode holds scan_en and scan_mode low"

[[crossing]]
scheme = "synchroniser"
from = ["time_sync.request_flag"]
reason = "the epoch request flag toggles once per accepted epoch and enters a two-flop synchronizer in the sample domain"

[[crossing]]
scheme = "qualified"
from = ["time_sync.held_time"]
reason = "the held epoch time is loaded at the accepting clk_ref edge and read only after the synchronized flag has changed, four sample edges later"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_ref_n"]
modes = ["func"]
reason = "both resets are outside pins that enter only two-flop synchronizers, in their own domain and, for rst_ref_n, in the sample domain too"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "rst_ref_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives both resets directly"

[[goal]]
figure = "period_ns"
max = 7.519
