--- a/eco/common.tcl
+++ b/eco/common.tcl
@@ -48,6 +48,12 @@
     file delete $spef.$corner
   }
   file delete $database
+  # the port budgets count from the register nearest the mean clock arrival, which sign-off
+  # picks on the extracted wires, so the constraints are read again once the wires are in;
+  # read before them, the 133 MHz round saw the configuration inputs 0.15 ns better than
+  # sign-off did and left them 0.053 ns short
+  read_sdc constraints/bhs_slice.func.sdc
+  set_propagated_clock [all_clocks]
   foreach corner $corners {
     puts "eco: $label, corner $corner"
     report_checks -path_delay max -scenes $corner -format slack_only -digits 3
@@ -259,18 +265,18 @@
     }
     if {$choice ne ""} {
       # a scan-tree buffer is sized like any other driver, and stays held against other repairs
-      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
+      set db_inst [sta::sta_to_db_inst $inst]
       set held [$db_inst isDoNotTouch]
       $db_inst setDoNotTouch 0
       replace_cell $inst [lindex [get_lib_cells */$choice] 0]
       $db_inst setDoNotTouch $held
       puts "eco: [get_full_name $inst] $cell to $choice"
       incr resized
-    } elseif {[[[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]] isDoNotTouch]} {
+    } elseif {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
       puts "eco: [get_full_name $inst] $cell drives a held scan-tree net and has no stronger size"
     } else {
       # no stronger cell of the family, so a buffer beside the driver takes over its wire
-      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
+      set db_inst [sta::sta_to_db_inst $inst]
       lassign [$db_inst getLocation] x y
       insert_buffer -buffer_cell [lindex [get_lib_cells */$::eco_wire_buffer] 0] -net [get_nets -of_objects $pin] \
         -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
