# floorplan
# outline from the scan netlist at 53% utilization and 1.5:1, core to the site and row grid
set die_width 2253.60
set die_height 1512.00

# placement repair
# the coefficient read path has about 2 ns of setup slack, so its read data take a buffer at
# the pin wherever a load lies farther than this
set macro_output_masters $coef_masters
set macro_output_reach 60.0
set macro_output_buffer sg13g2_buf_4

# clock tree
# a trunk stage of 200 um took 0.12 ns in a sg13g2_buf_16 with almost nothing of it in the
# double-width wire, so the trunk steps 400 um and reaches the hub with three buffers for five
set trunk_step 400.0
set rebuilt_gated_trees {plan_store.data_gate.gate dwell.plan_gate.gate lanes*.u_queue_gate.gate}
