--- a/eco/round_1.tcl
+++ b/eco/round_1.tcl
@@ -23,6 +23,24 @@
 legalise $before $locked
 reroute $before $nets_before
 
+# electrical limits on the round's own wires
+# a net routed again can come out longer than before, and on the first pass one register
+# output ended 2 fF over its limit, so the round reads slew and capacitance on its own
+# extraction at both corners, and sizes up what it made before it writes the database
+for {set pass 1} {$pass <= 2} {incr pass} {
+  extract "after rerouting, pass $pass"
+  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
+    break
+  }
+  set before [cell_state]
+  set nets_before [net_state]
+  set locked [lock_cells]
+  global_route -start_incremental
+  upsize_electrical
+  legalise $before $locked
+  reroute $before $nets_before
+}
+
 finish_round
 extract "after round 1"
 report_paths $folder/round_1_after
