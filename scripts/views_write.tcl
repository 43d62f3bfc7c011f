source scripts/views_common.tcl
set database $::env(VIEWS_DB)
set cell $::env(VIEWS_CELL)
require $database

set_thread_count $::env(THREADS)
read_db $database

# abstract
write_abstract_lef $::env(VIEWS_LEF)
written $::env(VIEWS_LEF) "MACRO $cell"

# netlists
write_verilog $::env(VIEWS_NETLIST)
written $::env(VIEWS_NETLIST) "module $cell"
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
written $::env(VIEWS_PG_NETLIST) "inout VDD"
