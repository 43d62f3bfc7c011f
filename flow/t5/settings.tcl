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
# the dwell unit's plan tree stays the tree builder's: built by halves on this placement it
# spread its own registers over 0.58 ns at the tree stage, with two registers 400 to 550 um
# from the rest, one leaf at 171.8 ps of clock slew after routing, and the block's skew at
# 0.809 ns
set rebuilt_gated_trees {plan_store.data_gate.gate lanes*.u_queue_gate.gate}
# leaves of the register tree: a sg13g2_buf_8 in place of the builder's sg13g2_buf_16
set tree_leaf_buffer sg13g2_buf_8
# a rebuilt leaf spans at most 300 um: a leaf of 546 um reached 171.8 ps of clock slew
set halves_leaf_span 300.0
# the ingress and router registers' goal: 0.05 ns ahead of the register mean, where release 1.3's
# tree had them, since the port registers' mean has to meet release 1.3's within 50 ps; at 0.04 ns
# behind, the placement estimate put the port registers 0.048 ns later than release 1.3's
set tapped_gate_offset -0.05
# the SRAM clock buffers stand beside the nearest leaf, as in release 1.3
set macro_clock_clear_path 0
set leaf_clear_path 0
# routed-database ECO: up to four rounds; on commit aaefd25 the second round's rerouting left the
# epoch time into the plan store's bank register at -0.029 ns after the first had met +0.128 ns,
# and the stage stopped there
set eco_rounds 4
