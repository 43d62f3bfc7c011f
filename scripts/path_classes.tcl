# worst setup path of each class on a placed database, at the period that SAMPLE_PERIOD gives
source flow/settings.tcl
read_db $::env(PATH_CLASSES_DB)
source flow/libraries.tcl
read_sdc constraints/bhs_slice.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set report $::env(PATH_CLASSES_REPORT)
file delete $report

proc report_class {name args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    error "path_classes: no constrained path in class $name"
  }
  set path [lindex $ends 0]
  puts [format "path_classes: %-13s %7s ns  to %s" $name [sta::format_time [$path slack] 3] \
    [get_full_name [$path pin]]]
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 {*}$args >> $::report
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set products [get_cells {lanes*.lane.u_fir.product_i* lanes*.lane.u_fir.product_q*}]
set sums [get_cells {lanes*.lane.u_fir.sum_i* lanes*.lane.u_fir.sum_q*}]
set control [get_cells {dwell.* configuration.* time_sync.* plan_store.*}]

report_class sram_read -from $macros
report_class multiplier -to $products
report_class sum -from $products -to $sums
report_class coefficients -to [get_cells lanes*.lane.u_fir.coef*]
report_class router -to [get_cells {ingress.* router.*}]
report_class control -to $control
report_class input_ports -from [all_inputs]
report_class output_ports -to [all_outputs]
report_worst_slack -max -digits 3
