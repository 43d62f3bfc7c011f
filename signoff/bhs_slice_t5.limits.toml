# Five-tap derivative of bhs_slice: four 256x48 coefficient tables, its own outline.
# The cell ceiling is twice the estimate of 36,500 cells at five taps.
kind = "block"
kit = "ihp-sg13g2"
cells = 73000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8125

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["clk_sample", "clk_ref"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["ch_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["bf_*"]
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tref_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["clk_sample", "clk_ref"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 11


# outline fixed at the derivative's netlist freeze: 2253.60 x 1512.00 um die, from 53% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 3407450
