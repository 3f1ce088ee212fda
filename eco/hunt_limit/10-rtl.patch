--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -266,7 +266,7 @@
      - the lane was not up when the readout start was taken
      - 0
    * - 2
-     - the hunt timed out: no lane was released within 8,192 core cycles of arming
+     - the hunt timed out: no lane was released within 16,384 core cycles of arming
      - 0
    * - 3
      - the lane missed the second deskew count and was dropped
@@ -350,7 +350,7 @@
   holds and hunts for the next one, and the count restarts at the next first ready.
 - If a lane misses the second count too, it is dropped: its qubits get error results with stride 0,
   and the other lanes are released.
-- If no armed lane is ready within 8,192 core cycles of arming, the window closes with error
+- If no armed lane is ready within 16,384 core cycles of arming, the window closes with error
   results (stride 0) for every armed qubit.
 - A lane that reports an error, or goes down, during the window gives every one of its qubits
   without a result an error result at the next stride end. The other lanes go on.
--- a/rtl/mru_deskew.v
+++ b/rtl/mru_deskew.v
@@ -36,13 +36,13 @@
     localparam STATE_BLANK = 3'd3;
     localparam STATE_RUN   = 3'd4;
 
-    localparam [12:0] HUNT_LIMIT  = 13'd8191;
+    localparam [13:0] HUNT_LIMIT  = 14'd16383;
     localparam [3:0]  COUNT_LAST  = 4'd11;
     localparam [2:0]  BLANK_LAST  = 3'd7;
 
     // Segment 0 reaches the lanes up to four cycles after the arm pulse and must be there two
     // cycles before R, so no ready is taken in the first four cycles of a hunt.
-    localparam [12:0] ARM_SETTLE  = 13'd4;
+    localparam [13:0] ARM_SETTLE  = 14'd4;
 
     // ERROR CAUSES
     localparam [2:0] CAUSE_NOT_UP    = 3'd1;
@@ -88,7 +88,7 @@
     reg [7:0]  arm;
     reg [7:0]  released;
     reg        second_count;
-    reg [12:0] hunt_timer;
+    reg [13:0] hunt_timer;
     reg [3:0]  ready_count;
     reg [2:0]  blank_count;
     reg [7:0]  rehunt_center;
@@ -107,7 +107,7 @@
             arm            <= 8'd0;
             released       <= 8'd0;
             second_count   <= 1'b0;
-            hunt_timer     <= 13'd0;
+            hunt_timer     <= 14'd0;
             ready_count    <= 4'd0;
             blank_count    <= 3'd0;
             rehunt_center  <= 8'd0;
@@ -126,7 +126,7 @@
             error_lanes    <= 8'd0;
 
             if (hunt_timer != HUNT_LIMIT)
-                hunt_timer <= hunt_timer + 13'd1;
+                hunt_timer <= hunt_timer + 14'd1;
 
             case (state)
                 STATE_IDLE: begin
@@ -135,7 +135,7 @@
                         lane_fail    <= 8'd0;
                         released     <= 8'd0;
                         arm          <= named & up_reg;
-                        hunt_timer   <= 13'd0;
+                        hunt_timer   <= 14'd0;
                         second_count <= 1'b0;
                         arm_pulse    <= |(named & up_reg);
                         if (|(named & up_reg))
