--- a/constraints/sheratan_mru.func.sdc
+++ b/constraints/sheratan_mru.func.sdc
@@ -51,16 +51,17 @@
 # The core reset has no hold relation to any clock.
 set_false_path -hold -from [get_ports core_rst_n]
 
-# A lane reset is asynchronous and runs straight to its partition's pin,
-# behind which the partition bounds its own part. The partition's timing
-# model shows that pin as a setup check on lane_rclk, so the reset starts
-# from a zero delay on the lane's own clock and the bound below replaces
-# the check.
+# A lane reset is asynchronous and runs to its partition's pin, behind which
+# the partition bounds its own part, and to the top's own lane reset
+# synchronizer on the core clock. The partition's timing model shows that
+# pin as a setup check on lane_rclk, so the reset starts from a zero delay
+# on the lane's own clock and the bound below replaces the check on both
+# paths.
 for {set lane 0} {$lane < 8} {incr lane} {
     set lane_reset [get_ports "lane_rst_n\[$lane\]"]
     set_input_delay -clock lane_rclk_$lane 0 $lane_reset
-    # Lane reset: bounded like the other asynchronous inputs, whatever the phase of the lane clock.
-    set_max_delay 470 -ignore_clock_latency -from $lane_reset -to [get_pins u_lane_$lane/lane_rst_n]
+    # Lane reset: bounded like the other asynchronous inputs, whatever the phase of either clock.
+    set_max_delay 470 -ignore_clock_latency -from $lane_reset
 }
 # Lane resets have no hold relation to any clock.
 set_false_path -hold -from [get_ports {lane_rst_n[*]}]
