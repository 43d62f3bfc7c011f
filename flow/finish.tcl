source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(PNR_DIR)/6_eco.odb
set reports $::env(PNR_DIR)/reports

# filler cells
# plain fill only, because the kit's decap cells break M1.b beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# final views
# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(PNR_DIR)/7_final.odb
write_def $::env(PNR_DIR)/7_final.def
write_verilog $::env(PNR_DIR)/7_final.v

# layout picture with macros, cells, supply and clock wires
save_image -width 800 -display_option {Nets/Signal false} $::env(PNR_DIR)/7_final.png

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

# extracted timing
# the kit ships one set of extraction rules, so both corners take the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(PNR_DIR)/7_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(PNR_DIR)/7_final.spef
}
foreach corner $corners {
  puts "finish: corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_design_area
