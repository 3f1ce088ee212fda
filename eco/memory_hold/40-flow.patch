diff --git a/flow/scripts/scan_swap.tcl b/flow/scripts/scan_swap.tcl
index 3348e13..9a0255d 100644
--- a/flow/scripts/scan_swap.tcl
+++ b/flow/scripts/scan_swap.tcl
@@ -5,8 +5,11 @@ set block [ord::get_db_block]
 set db [ord::get_db]
 set scan_enable [[$block findBTerm scan_en] getNet]
 
+# The memory hold stays out of the chains too, so that no shifted pattern can
+# enable a memory on leaving scan.
 set flops {}
 foreach inst [$block getInsts] {
+    if {[string match {u_reset_ctrl.memory_hold*} [$inst getName]]} continue
     if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive threshold]} {
         lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$threshold"]
     }
