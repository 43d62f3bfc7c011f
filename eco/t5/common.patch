--- a/eco/common.tcl
+++ b/eco/common.tcl
@@ -266,7 +266,7 @@
       $db_inst setDoNotTouch $held
       puts "eco: [get_full_name $inst] $cell to $choice"
       incr resized
-    } elseif {[[[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]] isDoNotTouch]} {
+    } elseif {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
       puts "eco: [get_full_name $inst] $cell drives a held scan-tree net and has no stronger size"
     } else {
       # no stronger cell of the family, so a buffer beside the driver takes over its wire
