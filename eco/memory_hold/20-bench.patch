diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 05:29:06.385222186 +0000
+++ b/model/gen_cases.py	2026-12-25 05:29:06.400967555 +0000
@@ -38,6 +38,10 @@
 OP_SCAN_ENTER = 0x12
 OP_SCAN_EXIT = 0x13
 
+# A late scan entry waits one more core cycle, so that scan_mode rises inside the memory cycle of
+# the write packet taken just before it.
+LATE_ENTRY = 1
+
 READY_HIGH, READY_LOW, READY_RANDOM = 0, 1, 2
 
 # READOUT FLAGS
@@ -351,6 +355,21 @@
         self.op(OP_SCAN_EXIT, data=edges)
         self.unit.core_reset()
 
+    def scan_entry_write(self, beats):
+        """A write packet taken on the core clock, with scan entered before its memory cycle.
+
+        scan_mode rises after the write enable and before the memory's clock edge, and the
+        session then leaves scan under a core reset. The memories are held off from the moment
+        scan_mode rises, so the model drops the packet.
+        """
+        self.parse()
+        assert not self.open_readouts, "%s: a scan session must follow the last readout" % self.name
+        for beat in beats:
+            self.op(OP_SEQ, data=beat)
+        self.op(OP_SCAN_ENTER, data=LATE_ENTRY)
+        self.op(OP_SCAN_EXIT)
+        self.unit.core_reset()
+
     def end(self):
         self.parse()
         self.op(OP_END)
@@ -477,9 +496,9 @@
     return result
 
 
-def sensitive_segment(scenario, index, lane, every_epoch=False):
-    """First segment of `lane` whose inverted weights change the beats of readout `index`."""
-    for segment in range(SEGMENTS):
+def sensitive_segment(scenario, index, lane, every_epoch=False, after=-1):
+    """First segment of `lane` past `after` whose inverted weights change the beats of readout `index`."""
+    for segment in range(after + 1, SEGMENTS):
         def rewrite(unit):
             unit.weights[lane][segment] = negated_word(unit.weights[lane][segment])
         if changed(scenario, index, rewrite, every_epoch):
@@ -487,6 +506,14 @@
     raise AssertionError("%s: no weight word changes readout %d" % (scenario.name, index))
 
 
+def sensitive_qubit(scenario, index, qubits, record):
+    """First of `qubits` whose record, replaced by `record`, changes every epoch's beats of readout `index`."""
+    for qubit in qubits:
+        if changed(scenario, index, lambda unit: unit.records.__setitem__(qubit, record), every_epoch=True):
+            return qubit
+    raise AssertionError("%s: no record changes readout %d" % (scenario.name, index))
+
+
 # LANE SETTINGS
 
 STEADY = [Lane(40, 0.1, 0), Lane(-50, 0.6, 1), Lane(10, 0.3, 2), Lane(-20, 0.9, 0),
@@ -851,12 +878,27 @@
         segment = sensitive_segment(sc, first, lane, every_epoch=True)
         targets.append((lane, segment))
         sc.scan_session(model.weight_write(lane, segment, negated_word(sc.unit.weights[lane][segment])), edges)
+
+    # Nor may a write taken just before scan entry, whose memory cycle comes after scan_mode has
+    # risen: a weight write on one lane of every pair, then a record write on each pipeline.
+    late = []
+    for lane in (1, 2, 5, 6):
+        segment = sensitive_segment(sc, first, lane, every_epoch=True, after=targets[lane][1])
+        late.append((lane, segment))
+        sc.scan_entry_write(model.weight_write(lane, segment, negated_word(sc.unit.weights[lane][segment])))
+    forced = Record(0, 0, -8388608, 0, 0, 15)
+    qubits = [sensitive_qubit(sc, first, range(start, start + 4 * TONES), forced) for start in (0, 4 * TONES)]
+    for qubit in qubits:
+        sc.scan_entry_write(model.record_write(qubit, forced))
+
     sc.write_nco()
     check = sc.readout()
     sc.wait_done(check)
-    for lane, segment in targets:
+    for lane, segment in targets + late:
         assert changed(sc, check, lambda unit: unit.weights[lane].__setitem__(
             segment, negated_word(unit.weights[lane][segment])), every_epoch=True)
+    for qubit in qubits:
+        assert changed(sc, check, lambda unit: unit.records.__setitem__(qubit, forced), every_epoch=True)
     sc.end()
     return sc
 
diff -ruN -x __pycache__ a/tb/mru_tb.sv b/tb/mru_tb.sv
--- a/tb/mru_tb.sv	2026-12-25 05:29:06.388951250 +0000
+++ b/tb/mru_tb.sv	2026-12-25 05:29:06.405262379 +0000
@@ -956,11 +956,16 @@
     // scan_mode changes while core_clk is low, so the clock mux makes no short pulse.
     // In scan every flop, the lanes' included, runs on scan_clk, so a core reset in scan must see
     // seq_ready within the bound that holds with every lane clock running.
-    task automatic scan_enter();
+    // scan_mode rises after core edge 1 + delay, counting from the edge that takes the last beat.
+    // A delay of 1 leaves a write packet's memory cycle, at edge 3, to the first scan clock edge,
+    // with its chip and write enables already high from edge 2.
+    task automatic scan_enter(int delay);
         int waited;
         while (seq_queue.size() != 0)
             wait_cycle();
         wait_cycle();
+        repeat (delay)
+            wait_cycle();
         scan_phase = 1'b1;
         seq_valid = 1'b0;
         offered = 1'b0;
@@ -1104,7 +1109,7 @@
                 OP_LANE_OFFSET: lane_offset[a] = int'(data);
                 OP_SEQ_READY_WINDOW: seq_ready_window(longint'(data[63:32]), longint'(data[31:0]));
                 OP_SEQ_GAPS: seq_gaps = a[0];
-                OP_SCAN_ENTER: scan_enter();
+                OP_SCAN_ENTER: scan_enter(int'(data));
                 OP_SCAN_EXIT: scan_exit(int'(data));
                 OP_END: finish_when_idle();
                 default: begin
diff -ruN -x __pycache__ a/tests/cases/weight_rewrite/script.hex b/tests/cases/weight_rewrite/script.hex
--- a/tests/cases/weight_rewrite/script.hex	2026-12-25 05:29:06.392281567 +0000
+++ b/tests/cases/weight_rewrite/script.hex	2026-12-25 05:29:06.408981875 +0000
@@ -4482,6 +4482,40 @@
 0100000000000000817f817f
 01000000000000007f7f7f7f
 130000000000000000000007
+01000000900100047f7f817f
+010000000000000081818181
+010000000000000081817f7f
+01000000000000007f7f8181
+120000000000000000000001
+130000000000000000000000
+01000000900200047f7f7f7f
+01000000000000007f7f8181
+0100000000000000817f817f
+01000000000000007f7f7f7f
+120000000000000000000001
+130000000000000000000000
+010000009005000181818181
+0100000000000000817f8181
+0100000000000000817f7f7f
+0100000000000000817f7f7f
+120000000000000000000001
+130000000000000000000000
+0100000090060003817f7f7f
+01000000000000008181817f
+01000000000000007f81817f
+010000000000000081817f7f
+120000000000000000000001
+130000000000000000000000
+01000000a00000000000000f
+010000000000000000800000
+010000000000000000000000
+120000000000000000000001
+130000000000000000000000
+01000000a02000000000000f
+010000000000000000800000
+010000000000000000000000
+120000000000000000000001
+130000000000000000000000
 01000000b00000009221136c
 01000000b0000100794f9d54
 01000000b0000001af32f054
