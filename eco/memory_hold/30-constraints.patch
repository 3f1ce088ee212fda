diff --git a/constraints/sheratan_mru.func.sdc b/constraints/sheratan_mru.func.sdc
index 549642c..bfab712 100644
--- a/constraints/sheratan_mru.func.sdc
+++ b/constraints/sheratan_mru.func.sdc
@@ -46,10 +46,14 @@ for {set lane 0} {$lane < 8} {incr lane} {
 }
 
 # RESETS
-# The core reset is asynchronous and reaches only the reset synchronizer.
-set_max_delay 470 -ignore_clock_latency -from [get_ports core_rst_n]
+# The core reset is asynchronous and reaches only the reset synchronizer's
+# clear pins, so the bound ends there. The synchronizer's output reaches the
+# memory enables only through the memory hold register, so they are timed on
+# core_clk.
+set reset_clears [get_pins u_reset_ctrl.u_reset_sync.stage*/RESETN]
+set_max_delay 470 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_clears
 # The core reset has no hold relation to any clock.
-set_false_path -hold -from [get_ports core_rst_n]
+set_false_path -hold -from [get_ports core_rst_n] -to $reset_clears
 
 # A lane reset is asynchronous and runs to its partition's pin, behind which
 # the partition bounds its own part, and to the top's own lane reset
