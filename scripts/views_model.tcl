source scripts/views_common.tcl
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_PARASITICS)
set constraints $::env(VIEWS_SDC)
set model $::env(VIEWS_LIB)
set cell $::env(VIEWS_CELL)
require $database
require $constraints

# a model written while other corners are loaded keeps the slow corner's clock-to-output whatever
# scene it names (3.48 ns against 1.56 ns from clk_sample to bf_data[0] at the fast corner)
if {[dict size $parasitics] != 1} {
  puts "views: FAIL a timing model takes one corner, not [dict keys $parasitics]"
  exit 1
}
set corner [lindex [dict keys $parasitics] 0]

set_thread_count $::env(THREADS)
read_db $database

# the parasitics go in before the constraints, because the port budgets pick their reference
# register from the clock arrival at the time the SDC is read
read_corners $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name ${cell}_$corner -cell_name $cell $model
written $model "timing_type : rising_edge"
