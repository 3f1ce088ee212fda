diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 22:39:21.597954849 +0000
+++ b/model/gen_cases.py	2026-12-24 03:46:36.010600950 +0000
@@ -43,7 +43,7 @@
 # READOUT FLAGS
 CUT = 1                   # a core reset ends the readout, so only a prefix of its beats is sent
 TIMEOUT = 2               # no armed lane finds a marker, so the errors wait for the hunt limit
-HUNT_LIMIT = 8192         # core cycles from arming to the timeout errors
+HUNT_LIMIT = 16384        # core cycles from arming to the timeout errors
 
 # FAILURES AFTER THE RELEASE
 # Core cycles from an event at the lane pins to the top seeing the lane fail, and to the top's
@@ -932,7 +932,7 @@
     sc.wait_done(stalled)
     sc.res_ready(READY_HIGH)
 
-    # With only the dead lane armed, the window ends after 8,192 cycles with errors
+    # With only the dead lane armed, the window ends after 16,384 cycles with errors
     sc.wait_done(sc.readout(mask=0xFF << 24, status={3: "timeout"}, flags=TIMEOUT))
 
     # Lane 2 is down at the start while two dead lanes time out, with the decoder stalled
diff -ruN -x __pycache__ a/tb/mru_tb.sv b/tb/mru_tb.sv
--- a/tb/mru_tb.sv	2026-12-23 22:39:21.608445851 +0000
+++ b/tb/mru_tb.sv	2026-12-24 03:47:05.982588440 +0000
@@ -18,7 +18,8 @@
     localparam int RESET_OUTPUT_CYCLES = 0;     // sample points after core_rst_n falls before the outputs must be low
     localparam int READY_LIMIT = 262;           // core cycles from the end of a core reset to seq_ready
     localparam int READY_LIMIT_RUNNING = 40;    // the same, with every lane clock running
-    localparam int HUNT_LIMIT = 8192;           // core cycles from arming to errors when no lane is ready
+    localparam int HUNT_LIMIT = 16384;          // core cycles from arming to errors when no lane is ready
+    localparam int TIMEOUT_LATENCY = 16;        // core cycles from start + HUNT_LIMIT to the last time-out error
     localparam int BUFFER_ENTRIES_MAX = 14;     // entries a lane may hold at release, at legal skew
     localparam int LATENCY_LIMIT = 48;          // core cycles from a stride's last sample to its last result
     localparam real DRIVE_DELAY_LANE = 0.4;     // ns after lane_rclk, inside the 120 ps to 850 ps window
@@ -33,8 +34,8 @@
     localparam int MAX_GROUPS = 512;
     localparam int SCRIPT_LINES = 8192;
     localparam int EXPECT_LINES = 8192;
-    localparam longint WATCHDOG_CYCLES = 60000;
-    localparam int DONE_TIMEOUT = 12000;
+    localparam longint WATCHDOG_CYCLES = 80000;
+    localparam int DONE_TIMEOUT = 20000;
 
     // SCRIPT OPERATIONS
     localparam int OP_SEQ = 8'h01;
@@ -178,6 +179,8 @@
     bit alive [MAX_READOUTS][MAX_ALTERNATIVES][EPOCHS];
     bit matched [MAX_READOUTS][MAX_ALTERNATIVES][EPOCHS][MAX_BEATS];
     int last_stride [MAX_READOUTS];
+    longint timeout_stall = 0;          // cycles with res_ready low since the open readout's hunt limit
+    bit timeout_overdue = 1'b0;
     longint last_beat_cycle [MAX_READOUTS][STRIDES+1];
     longint rise_cycle [QUBITS];
     int rises [QUBITS];
@@ -489,6 +492,8 @@
 
         start_cycle[r] = cycle;
         started = r + 1;
+        timeout_stall = 0;
+        timeout_overdue = 1'b0;
         for (int q = 0; q < QUBITS; q++) begin
             if (readout_mask[r][q]) begin
                 fall_due[q] = tone_cut[q];
@@ -845,6 +850,7 @@
             check_tone_cut_falls_only();
         if (seq_taken)
             take_sequencer_beat();
+        watch_timeout();
         if (res_taken)
             take_result(res_data);
         if (!res_ready)
@@ -852,6 +858,28 @@
         tone_cut_last = tone_cut;
     endfunction
 
+    // TIME-OUT BOUND
+    // Every time-out error must be sent by start + HUNT_LIMIT + TIMEOUT_LATENCY, plus each cycle
+    // from start + HUNT_LIMIT on with res_ready low, because a stalled decoder delays the beats
+    // (error_cause holds it about 400 cycles past the limit). The 16 cycles are the sequencer input
+    // register and framing to arming (2), the time-out to the lane's error result (2), the result
+    // store, candidate register and output slice (3), one beat a cycle for up to eight lanes (7),
+    // and 2 spare. A design with a shorter limit fails the check in take_result, and one that never
+    // times out fails here.
+    function automatic void watch_timeout();
+        int r;
+        r = started - 1;
+        if (r < 0 || !readout_timeout[r] || done[r] || timeout_overdue)
+            return;
+        if (!res_ready && cycle >= start_cycle[r] + HUNT_LIMIT)
+            timeout_stall++;
+        if (cycle > start_cycle[r] + HUNT_LIMIT + TIMEOUT_LATENCY + timeout_stall) begin
+            timeout_overdue = 1'b1;
+            fail($sformatf("readout %0d: time-out errors not all sent %0d cycles after its start, %0d with res_ready low",
+                           r, cycle - start_cycle[r], timeout_stall));
+        end
+    endfunction
+
     function automatic void check_tone_cut_falls_only();
         if ((tone_cut & ~tone_cut_last) != '0 && cycle > reset_fall_cycle + 1)
             fail($sformatf("tone_cut %016h rose during a core reset", tone_cut & ~tone_cut_last));
diff -ruN -x __pycache__ a/tests/cases/error_cause/script.hex b/tests/cases/error_cause/script.hex
--- a/tests/cases/error_cause/script.hex	2026-12-23 22:39:21.611157165 +0000
+++ b/tests/cases/error_cause/script.hex	2026-12-24 03:46:43.927628473 +0000
@@ -4440,7 +4440,7 @@
 01000000804b0000ffff0000
 010100030000000000003c00
 020000000000000000000000
-030000000000000000002190
+030000000000000000004190
 090200000000000000000000
 040000030000000000000000
 090000000000000000000000
