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
repair_clock_slew
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_repair_passes \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
upsize_electrical
legalise $before $locked
reroute $before $nets_before

# the round's own wires
# a net routed again can come out longer than before: on the first pass one register output
# ended 2 fF over its limit, and on the second one setup endpoint 3 ps short; so the round
# reads slack, slew and capacitance on its own extraction at both corners, and repairs what
# misses its targets before it writes the database
# sign-off's slow-corner setup reads this extraction to 0.1 ps, so the round keeps 10 ps in hand
set eco_setup_target 0.01
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [extract "after rerouting, pass $pass"] setup hold
  if {$setup >= $eco_setup_target && $hold >= $eco_hold_target && [sta::max_slew_violation_count] == 0 \
    && [sta::max_capacitance_violation_count] == 0 && [dict size $::clock_slew_misses] == 0} {
    break
  }
  set before [cell_state]
  set nets_before [net_state]
  set locked [lock_cells]
  global_route -start_incremental
  repair_clock_slew
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_repair_passes \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  upsize_electrical
  legalise $before $locked
  reroute $before $nets_before
}

finish_round
extract "after round 1"
report_paths $folder/round_1_after
