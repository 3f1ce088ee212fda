--- a/rtl/mru_deskew.v
+++ b/rtl/mru_deskew.v
@@ -9,6 +9,7 @@
     input  wire [7:0]         sts_marker_ready,
     input  wire [7:0]         sts_lane_up,
     input  wire [7:0]         sts_error,
+    input  wire [7:0]         lane_reset_seen, // lane reset, synchronized to the core clock
     output wire [7:0]         lane_up,
 
     // WINDOW
@@ -20,6 +21,7 @@
     output reg  [7:0]         error_lanes,     // pending qubits of these lanes get stride 0 errors
     output reg  [7:0]         lane_fail,       // released lane went down or reported an error
     output wire [7:0]         window_lanes,    // armed or released in this window
+    output wire [23:0]        lane_cause,      // error cause of each lane, 3 bits a lane
 
     // LANE CONTROL
     output wire [7:0]         ctl_arm,
@@ -42,6 +44,17 @@
     // cycles before R, so no ready is taken in the first four cycles of a hunt.
     localparam [12:0] ARM_SETTLE  = 13'd4;
 
+    // ERROR CAUSES
+    localparam [2:0] CAUSE_NOT_UP    = 3'd1;
+    localparam [2:0] CAUSE_TIMEOUT   = 3'd2;
+    localparam [2:0] CAUSE_DROPPED   = 3'd3;
+    localparam [2:0] CAUSE_ERROR     = 3'd4;
+    localparam [2:0] CAUSE_LANE_DOWN = 3'd5;
+
+    // A lane reset takes 3 to 7 cycles to show as a failure, so a reset seen within the last
+    // 12 cycles names the failure a loss.
+    localparam [3:0] RESET_RECENT = 4'd11;
+
     // STATUS INPUT REGISTERS
     reg [7:0] ready_reg;
     reg [7:0] up_reg;
@@ -203,6 +216,57 @@
 
     assign window_lanes = arm | released;
 
+    // ERROR CAUSE OF EACH LANE
+    // The cause of a released lane is fixed in the cycle that its failure is first seen, and
+    // nothing later changes it before the next start.
+    reg  [31:0] reset_age;              // cycles left of a recent lane reset, 4 bits a lane
+    reg  [23:0] cause;
+    reg  [7:0]  reset_recent;
+    integer     slot;
+
+    wire [7:0] fail_seen = released & ~lane_fail & (error_reg | ~up_reg);
+    wire       hunt_timeout = ((state == STATE_HUNT && !any_ready) || state == STATE_BLANK) && timed_out;
+    wire       drop = state == STATE_COUNT && !all_ready && ready_count == COUNT_LAST && second_count;
+
+    always @(*) begin
+        for (slot = 0; slot < 8; slot = slot + 1)
+            reset_recent[slot] = lane_reset_seen[slot] | (reset_age[4*slot +: 4] != 4'd0);
+    end
+
+    integer age_slot;
+
+    always @(posedge clk) begin
+        for (age_slot = 0; age_slot < 8; age_slot = age_slot + 1) begin
+            if (!rst_n)
+                reset_age[4*age_slot +: 4] <= 4'd0;
+            else if (lane_reset_seen[age_slot])
+                reset_age[4*age_slot +: 4] <= RESET_RECENT;
+            else if (reset_age[4*age_slot +: 4] != 4'd0)
+                reset_age[4*age_slot +: 4] <= reset_age[4*age_slot +: 4] - 4'd1;
+        end
+    end
+
+    integer cause_slot;
+
+    always @(posedge clk) begin
+        for (cause_slot = 0; cause_slot < 8; cause_slot = cause_slot + 1) begin
+            if (!rst_n)
+                cause[3*cause_slot +: 3] <= 3'd0;
+            else if (state == STATE_IDLE && start_valid)
+                cause[3*cause_slot +: 3] <= (named[cause_slot] && !up_reg[cause_slot]) ? CAUSE_NOT_UP : 3'd0;
+            else if (hunt_timeout && arm[cause_slot])
+                cause[3*cause_slot +: 3] <= CAUSE_TIMEOUT;
+            else if (drop && arm[cause_slot] && !ready_reg[cause_slot])
+                cause[3*cause_slot +: 3] <= CAUSE_DROPPED;
+            else if (state == STATE_RUN && fail_seen[cause_slot])
+                cause[3*cause_slot +: 3] <= reset_recent[cause_slot] ? CAUSE_LANE_DOWN : CAUSE_ERROR;
+            else if (release_center[cause_slot])
+                cause[3*cause_slot +: 3] <= CAUSE_ERROR;
+        end
+    end
+
+    assign lane_cause = cause;
+
     // RELEASE PIPELINE
     // Every control line takes the same two flops to the lane pins, so that ctl_release reaches
     // every lane in the same cycle and ctl_arm keeps its relation to it.
--- a/rtl/mru_result_tx.v
+++ b/rtl/mru_result_tx.v
@@ -14,6 +14,7 @@
     // STRIDE 0 ERRORS
     input  wire                 error_write,
     input  wire [8*TONES-1:0]   error_mask,
+    input  wire [23:0]          lane_cause,      // error cause of each lane, 3 bits a lane
 
     // PIPELINE 0 RESULTS
     input  wire                 result_valid_0,
@@ -95,6 +96,9 @@
                 lane_values[lane][tone] = lane_mask[lane][tone] & value[lane*TONES + tone]
                                         & ~lane_has_error[lane];
             end
+            // An error beat carries the lane's error cause in place of the decisions.
+            if (lane_has_error[lane])
+                lane_values[lane] = {5'd0, lane_cause[3*lane +: 3]};
         end
     end
 
--- a/rtl/sheratan_mru.v
+++ b/rtl/sheratan_mru.v
@@ -173,12 +173,37 @@
         .cfg_data        (cfg_data)
     );
 
+    // LANE RESETS SEEN BY THE CORE
+    // Each lane reset also reaches the core clock, so that the deskew control can tell a loss
+    // from an error. The reset synchronizer stretches a pulse of any width to two clock cycles,
+    // and the two flops after it take its asynchronous assertion into the clock.
+    wire [7:0] lane_reset_held_n;
+    wire [7:0] lane_reset_seen;
+
+    genvar reset_lane;
+    generate
+        for (reset_lane = 0; reset_lane < 8; reset_lane = reset_lane + 1) begin : lane_reset_watch
+            mru_reset_sync u_reset_sync (
+                .clk       (clk),
+                .rst_n_in  (lane_rst_n[reset_lane]),
+                .rst_n_out (lane_reset_held_n[reset_lane])
+            );
+        end
+    endgenerate
+
+    mru_sync #(.WIDTH(8)) u_lane_reset_seen_sync (
+        .clk (clk),
+        .d   (~lane_reset_held_n),
+        .q   (lane_reset_seen)
+    );
+
     // DESKEW
     wire       arm_pulse;
     wire       release_pulse;
     wire [7:0] error_lanes;
     wire [7:0] lane_fail;
     wire [7:0] window_lanes;
+    wire [23:0] lane_cause;
 
     mru_deskew #(
         .TONES (TONES)
@@ -188,6 +213,7 @@
         .sts_marker_ready (sts_marker_ready),
         .sts_lane_up      (sts_lane_up),
         .sts_error        (sts_error),
+        .lane_reset_seen  (lane_reset_seen),
         .lane_up          (lane_up),
         .start_valid      (start_valid),
         .start_mask       (start_mask),
@@ -197,6 +223,7 @@
         .error_lanes      (error_lanes),
         .lane_fail        (lane_fail),
         .window_lanes     (window_lanes),
+        .lane_cause       (lane_cause),
         .ctl_arm          (ctl_arm),
         .ctl_rehunt       (ctl_rehunt),
         .ctl_release      (ctl_release),
@@ -460,6 +487,7 @@
         .window_open     (window_open),
         .error_write     (error_write),
         .error_mask      (error_mask),
+        .lane_cause      (lane_cause),
         .result_valid_0  (result_valid_0),
         .result_value_0  (result_value_0),
         .result_error_0  (result_error_0),
