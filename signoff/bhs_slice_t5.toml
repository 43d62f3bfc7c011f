include = ["signoff/bhs_slice_t5.limits.toml", "signoff/bhs_slice.kit.toml"]
design = "design_t5.json"
patience = 4

[files]
synth = "build/t5/synth/bhs_slice_t5.v"
odb = "build/t5/pnr/7_final.odb"
gds = "build/t5/pnr/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_slice.shift.sdc"]

# coefficient store at five taps, one per lane
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }
