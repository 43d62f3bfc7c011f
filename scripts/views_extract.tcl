source scripts/views_common.tcl
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_SPEF)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
require $database
require $rules

set_thread_count $::env(THREADS)
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $parasitics
written $parasitics "*D_NET"
