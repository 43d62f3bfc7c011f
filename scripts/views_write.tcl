source scripts/views_common.tcl
set database $::env(VIEWS_DB)
require $database

set_thread_count $::env(THREADS)
read_db $database

# abstract
write_abstract_lef $::env(VIEWS_LEF)
written $::env(VIEWS_LEF) "MACRO bhs_slice"

# netlists
write_verilog $::env(VIEWS_NETLIST)
written $::env(VIEWS_NETLIST) "module bhs_slice"
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
written $::env(VIEWS_PG_NETLIST) "inout VDD"
