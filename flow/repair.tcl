source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(PNR_DIR)/3_place.odb
source flow/libraries.tcl
read_sdc constraints/bhs_slice.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $::env(PNR_DIR)/reports

# scan-enable and scan-mode trees
source flow/scan_tree.tcl

# placed timing before repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# port buffers, so that every port sees one cell of known drive and load
buffer_ports -inputs -outputs

# slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup
# the margin is the step from 128 to 133 MHz, so the timing ECO starts from a closed base
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes

# rebuffer chains
# repair_timing strings single-fanout rebuffer cells along side branches, which then limit
# the very path it works on, so the chains are removed and repaired again without buffering
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]]
  foreach iterm $neighbours {
    set other [$iterm getInst]
    if {$other ne $inst && [string match rebuffer* [$other getName]]} {
      lappend chained [$inst getName]
      break
    }
  }
}
puts "repair: [llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes \
  -sequence unbuffer,sizeup,swap,clone,split

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
proc report_class {name args} {
  global reports
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    error "repair: no constrained path in class $name"
  }
  set slack [sta::format_time [[lindex $ends 0] slack] 3]
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 {*}$args > $reports/4_repair_$name.rpt
  puts "repair: worst slack of $name paths $slack ns"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/4_repair_setup.rpt

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
report_class sram_read -from $macros
report_class router -from [get_cells {ingress.* router.*}] -to [get_cells router.*]
report_class router_to_lanes -from [get_cells router.*] -to [get_cells lanes*]
report_class multiplier -to [get_cells {lanes*.u_fir.product_i* lanes*.u_fir.product_q*}]
report_class adder -to [get_cells {lanes*.u_fir.sum_i* lanes*.u_fir.sum_q*}]
report_class input_ports -from [all_inputs]
report_class output_ports -to [all_outputs]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_repair_electrical.rpt
report_design_area
report_cell_usage -file $reports/4_repair_cells.rpt
puts "repair: [llength [get_cells *]] instances"

write_db $::env(PNR_DIR)/4_repair.odb
