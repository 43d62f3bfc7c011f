source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(PNR_DIR)/5_cts.odb

# slow and fast corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
  foreach master [list $delay_master {*}$coef_masters $plan_master] {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/bhs_slice.func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set reports $::env(PNR_DIR)/reports

proc report_stage {stage} {
  global corners
  foreach corner $corners {
    puts "route: $stage, corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
}

# global route
# Metal2 carries pin access and Metal3 the west bus, so they keep more of their tracks free
# clock nets stay on Metal4 and Metal5, which have a quarter of the resistance of Metal2 and Metal3
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4 $route_adjustment(Metal4)
set_global_routing_layer_adjustment Metal5 $route_adjustment(Metal5)
pin_access
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# timing on global-route parasitics
# the routed clock shifts some arrivals against the placement estimate, so hold is
# repaired again here, and setup only back to zero
# slew and capacitance first, since the wires are now longer than the placement estimate,
# and again after hold repair, whose buffers land on data pins of the macros
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
source flow/macro_diodes.tcl
place_macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "timing repair"

# antennas
# the scan trees' nets are held against repair, and released here so that diodes can go on them
set held_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
estimate_parasitics -global_routing
report_stage "antenna repair"

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# antennas on the routed wires
# the global-route estimate misses some, so diodes go in again and the router runs again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr round
}
check_antennas -report_file $reports/6_route_antennas.rpt
foreach net $held_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -global_routing
report_stage "detailed route"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/6_route_hold.rpt
report_design_area

write_db $::env(PNR_DIR)/6_route.odb
