# floorplan
# the outline was fixed at RTL freeze from the scan netlist at 53% utilization and 1.5:1, and
# stays as it is whatever the netlist's area does later
set die_width 2140.80
set die_height 1436.40
set core_utilization 0.53
set utilization_tolerance 0.01
# the core origin sits on the track grid in x and on a row boundary in y
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 20.0
set macro_channel 40.0
set plan_channel 100.0
set south_gap 160.0

# macros
set delay_master RM_IHPSG13_2P_256x32_c2_bm_bist
set coef_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set plan_master RM_IHPSG13_1P_256x64_c2_bm_bist

# pins
set west_pin_layer Metal3
set east_pin_layer Metal3
set south_pin_layers {Metal2 Metal4}

# placement
set place_density 0.60

# placement repair
set slew_margin 20
set cap_margin 20
set setup_margin 0.3
set repair_passes 10

# routing and grid
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set forbidden_layers {TopMetal2}

# power grid
set strap_width 6.0
set strap_pitch 75.6
set strap_spacing 31.8
set strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_strap_spacing 18.0
set macro_strap_offset 10.0

# scan
set sample_chains 8
set reference_chains 1
set scan_band 37.8
# scan_en and scan_mode trees, built by place at the liberty fanout limit
set scan_tree_fanout 8
set scan_tree_buffer sg13g2_buf_4
set scan_tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_tree_slew 0.3
set synchronizer_first_stage {first_stage$}

# analysis corners
set corners {slow fast}
set cell_views(slow) slow_1p08V_125C
set cell_views(fast) fast_1p32V_m40C
set sram_views(slow) slow_1p08V_125C
set sram_views(fast) fast_1p32V_m55C
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_step 200.0
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
# the register tree's leaf buffer, or the tree builder's own choice (sg13g2_buf_16 here) if empty
set tree_leaf_buffer ""
set tree_cluster_size 8
set tree_cluster_diameter 60
set tree_buffer_distance 150
set tree_macro_cluster_size 2
set tree_macro_cluster_diameter 100
# an SRAM's clock buffer copies the nearest leaf whose parent has a path to the pins clear of every
# macro; beside the nearest leaf alone, the delay-line macros of lanes 2 and 3 hung on one parent
# above lane 3's macro, whose wire went round it, came 0.29 ns later than in release 1.3, and the
# 133 MHz round could not close their read into the filter
set macro_clock_clear_path 1
# a register-tree leaf whose parent stands across a macro from it moves to the nearest last-level
# branch net with a clear path; lane 3's write-address registers, on a leaf below the delay-line
# macro fed from above it, were the block's latest sinks at 2.916 ns and set the skew at 0.589 ns
set leaf_clear_path 1
# the tree builder matches the register tree to the gates' trees below it
set tree_gate_insertion 1
set balance_buffer sg13g2_buf_4
set balance_step 0.12
set balance_rounds 7
# gated trees whose gate matches here are built again by halves
set rebuilt_gated_trees {dwell.plan_gate.gate lanes*.u_queue_gate.gate}
# a rebuilt tree's leaf spans at most this far (um, half perimeter of its sinks' box); a leaf of
# the dwell tree reached 158.9 ps of clock slew
set halves_leaf_span 300.0
# ingress and router gates hang on the register tree with leaves of their own
set tapped_gate_patterns {ingress.* router.*}
set gated_leaf_buffer sg13g2_buf_4
# the goal of the ingress and router registers against the register mean at this stage, set
# so that the port registers keep release 1.3's mean after routing, to which the neighbours
# balance; the estimate takes clock wires at 2.49 ohm/um while the router puts them on Metal4
# at 0.63, so a tap 979 um away came 0.19 ns early, and the tap is kept within 600 um, where
# a routed trial of this goal met release 1.3's mean within 0.025 ns at every corner
set tapped_gate_offset 0.04
# the root of their own tree looks for a tree net this far away, and counts its wire at
# this rate
set tap_reach 600.0
set tap_wire_delay 0.0002
set hold_margin 0.1
set hold_buffer_percent 20

# routing
set route_clock_layers {Metal4 Metal5}
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.5
set route_adjustment(Metal4) 0.15
set route_adjustment(Metal5) 0.15
set route_congestion_iterations 50
set route_hold_margin 0.05
set antenna_iterations 5
set antenna_margin 10
set antenna_rounds 3
set route_end_iteration 64

# timing ECO on the routed database, judged on extracted wires
# the extraction here read setup 0.09 ns better and hold 0.04 ns worse than sign-off's on the
# first full pass, so a round runs until setup has 0.1 ns and hold 0.02 ns in hand
# the nominal capacitance is scaled at the slow and fast corners as sign-off scales it
set extraction_scale(slow) 1.12
set extraction_scale(fast) 0.88
set eco_wire_buffer sg13g2_buf_4
set eco_rounds 2
set eco_setup_target 0.1
set eco_hold_target 0.02
set eco_setup_margin 0.15
set eco_hold_margin 0.08

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
