source scripts/views_common.tcl
set database $::env(VIEWS_DB)
set constraints $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)
require $database
require $constraints

set_thread_count $::env(THREADS)
read_db $database

# every corner is loaded, so that the port budgets refer to the register nearest the mean clock
# arrival at all of them, and the parasitics go in before the constraints that measure it
read_corners $::env(VIEWS_PARASITICS)
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $output
written $output "create_clock -name clk_sample"
