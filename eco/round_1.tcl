source eco/common.tcl
read_db $::env(ECO_IN)
remove_fillers
read_views
set_routing
set folder [file dirname $::env(ECO_OUT)]

extract "before round 1"
report_paths $folder/round_1_before

# sizing and pin swaps on the failing paths
# the worst paths at 7.519 ns are the delay-line macro's read data into the filter's tap
# registers and the epoch time into the plan store's enables, both behind weak drivers of long
# wires; buffering is left out, since a new net has no extracted wire until it is routed
set before [cell_state]
set nets_before [net_state]
set locked [lock_cells]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_repair_passes \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
upsize_electrical
legalise $before $locked
reroute $before $nets_before

finish_round
extract "after round 1"
report_paths $folder/round_1_after
