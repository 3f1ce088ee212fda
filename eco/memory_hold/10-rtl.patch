diff --git a/rtl/mru_reset_ctrl.v b/rtl/mru_reset_ctrl.v
index 2a7ab34..465c40e 100644
--- a/rtl/mru_reset_ctrl.v
+++ b/rtl/mru_reset_ctrl.v
@@ -4,13 +4,16 @@ module mru_reset_ctrl #(
 ) (
     input  wire             clk,
     input  wire             core_rst_n,
-    output wire             sync_rst_n,     // memory enable hold, straight from the synchronizer
+    input  wire             scan_mode,
+    output wire             memory_hold_n,  // memory enable hold, on the core clock
     output wire             port_hold_n,    // low from core_rst_n falling until the units leave reset
     output wire [UNITS-1:0] unit_rst_n,
     output wire [7:0]       lane_rst_n
 );
 
     // SYNCHRONIZER
+    wire sync_rst_n;
+
     mru_reset_sync u_reset_sync (
         .clk       (clk),
         .rst_n_in  (core_rst_n),
@@ -46,4 +49,18 @@ module mru_reset_ctrl #(
     // flops, so the hold stays low along every stage until the units leave reset.
     assign port_hold_n = sync_rst_n & common_stage & port_stage & port_out;
 
+    // MEMORY HOLD
+    // The memory enables and their clock gates' enables change only at core clock edges, so that
+    // a core reset that falls at any instant lets an access in flight complete or never start.
+    // This register takes the synchronizer's asynchronous assertion and has the rest of the cycle
+    // to settle. It is kept out of the scan chains, and every scan clock edge clears it, so the
+    // memories stay held off from leaving scan until the core reset has been released.
+    reg memory_hold;
+
+    always @(posedge clk) begin
+        memory_hold <= sync_rst_n & ~scan_mode;
+    end
+
+    assign memory_hold_n = memory_hold;
+
 endmodule
diff --git a/rtl/mru_sram_256x128.v b/rtl/mru_sram_256x128.v
index dfd1906..8ce4cc0 100644
--- a/rtl/mru_sram_256x128.v
+++ b/rtl/mru_sram_256x128.v
@@ -11,8 +11,8 @@ module mru_sram_256x128 (
     output wire [127:0] rdata
 );
 
-    // The enable is held off in scan and while the core reset synchronizer is low, so that
-    // shifted patterns never write the array (see the specification, resets and scan).
+    // The enable is held off in scan and while the memory hold of the reset control is low, so
+    // that shifted patterns never write the array (see the specification, resets and scan).
     wire chip_enable = ce & ~scan_mode & reset_hold_n;
 
     // The macro's clock pin draws its energy on every edge, enabled or not, so its clock
diff --git a/rtl/sheratan_mru.v b/rtl/sheratan_mru.v
index 1df4c8e..d49e604 100644
--- a/rtl/sheratan_mru.v
+++ b/rtl/sheratan_mru.v
@@ -52,7 +52,7 @@ module sheratan_mru #(
     );
 
     // RESET
-    wire                   sync_rst_n;
+    wire                   memory_hold_n;
     wire                   port_hold_n;
     wire [RESET_UNITS-1:0] unit_rst_n;
     wire [7:0]             lane_core_rst_n;
@@ -60,12 +60,13 @@ module sheratan_mru #(
     mru_reset_ctrl #(
         .UNITS (RESET_UNITS)
     ) u_reset_ctrl (
-        .clk         (clk),
-        .core_rst_n  (core_rst_n),
-        .sync_rst_n  (sync_rst_n),
-        .port_hold_n (port_hold_n),
-        .unit_rst_n  (unit_rst_n),
-        .lane_rst_n  (lane_core_rst_n)
+        .clk           (clk),
+        .core_rst_n    (core_rst_n),
+        .scan_mode     (scan_mode),
+        .memory_hold_n (memory_hold_n),
+        .port_hold_n   (port_hold_n),
+        .unit_rst_n    (unit_rst_n),
+        .lane_rst_n    (lane_core_rst_n)
     );
 
     // PORT HOLD IN RESET
@@ -236,7 +237,7 @@ module sheratan_mru #(
         .rst_n         (unit_rst_n[RESET_FETCH]),
         .scan_mode     (scan_mode),
         .scan_en       (scan_en),
-        .reset_hold_n  (sync_rst_n),
+        .reset_hold_n  (memory_hold_n),
         .arm_pulse     (arm_pulse),
         .release_pulse (release_pulse),
         .window_open   (window_open),
@@ -253,7 +254,7 @@ module sheratan_mru #(
         .rst_n         (unit_rst_n[RESET_FETCH+1]),
         .scan_mode     (scan_mode),
         .scan_en       (scan_en),
-        .reset_hold_n  (sync_rst_n),
+        .reset_hold_n  (memory_hold_n),
         .arm_pulse     (arm_pulse),
         .release_pulse (release_pulse),
         .window_open   (window_open),
@@ -270,7 +271,7 @@ module sheratan_mru #(
         .rst_n         (unit_rst_n[RESET_FETCH+2]),
         .scan_mode     (scan_mode),
         .scan_en       (scan_en),
-        .reset_hold_n  (sync_rst_n),
+        .reset_hold_n  (memory_hold_n),
         .arm_pulse     (arm_pulse),
         .release_pulse (release_pulse),
         .window_open   (window_open),
@@ -287,7 +288,7 @@ module sheratan_mru #(
         .rst_n         (unit_rst_n[RESET_FETCH+3]),
         .scan_mode     (scan_mode),
         .scan_en       (scan_en),
-        .reset_hold_n  (sync_rst_n),
+        .reset_hold_n  (memory_hold_n),
         .arm_pulse     (arm_pulse),
         .release_pulse (release_pulse),
         .window_open   (window_open),
@@ -387,7 +388,7 @@ module sheratan_mru #(
         .rst_n             (unit_rst_n[RESET_LIKELIHOOD]),
         .scan_mode         (scan_mode),
         .scan_en           (scan_en),
-        .reset_hold_n      (sync_rst_n),
+        .reset_hold_n      (memory_hold_n),
         .record_write      (record_write[0]),
         .record_write_addr (record_addr),
         .record_write_data (record_data),
@@ -457,7 +458,7 @@ module sheratan_mru #(
         .rst_n             (unit_rst_n[RESET_LIKELIHOOD+1]),
         .scan_mode         (scan_mode),
         .scan_en           (scan_en),
-        .reset_hold_n      (sync_rst_n),
+        .reset_hold_n      (memory_hold_n),
         .record_write      (record_write[1]),
         .record_write_addr (record_addr),
         .record_write_data (record_data),
