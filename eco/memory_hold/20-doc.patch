diff --git a/doc/interface.rst b/doc/interface.rst
index 52a8f2d..f54ed89 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -272,7 +272,8 @@ ends the lane's part in it, so every qubit of the beat has the same cause.
      - the lane was not up when the readout start was taken
      - 0
    * - 2
-     - the hunt timed out: no lane was released within 16,384 core cycles of arming
+     - the hunt timed out: no deskew count was running 16,384 core cycles after arming, or the
+       count running then ended in a rehunt
      - 0
    * - 3
      - the lane missed the second deskew count and was dropped
@@ -362,8 +363,10 @@ Deskew follows these rules:
   holds and hunts for the next one, and the count restarts at the next first ready.
 - If a lane misses the second count too, it is dropped: its qubits get error results with stride 0,
   and the other lanes are released.
-- If no armed lane is ready within 16,384 core cycles of arming, the window closes with error
-  results (stride 0) for every armed qubit.
+- If no deskew count is running when 16,384 core cycles have passed since arming, or a count
+  running then ends in a rehunt, the window closes with error results (stride 0) for every armed
+  qubit. Arming counts from the third ``core_clk`` edge after the edge that takes the start's last
+  beat.
 - A lane that reports an error, or goes down, during the window gives every one of its qubits
   without a result an error result at the next stride end. The other lanes go on.
   Its error takes the place of a decision that it would have made at that stride end.
@@ -396,6 +399,10 @@ Requests that meet
      - results wait in the store; nothing is lost, repeated or merged
    * - core reset inside a packet
      - the rest of the packet is discarded, up to the next beat with bit 63 set
+   * - core reset just after the last beat of a weight or record write
+     - the write lands whole or not at all, and it has always landed if ``core_rst_n`` falls 2 or
+       more core cycles after the edge that takes its last beat (the word is written at the third
+       edge after it)
    * - lane reset, in a window
      - that lane's qubits without a result get error results at the next stride end
    * - lane reset, outside a window
@@ -425,7 +432,8 @@ Resets
   starts again, without a lane reset; for a clock that stopped inside a window, after that window
   closes.
 - Either reset, of any width, leaves both buffer pointers at zero together.
-- The memories have no reset. Weights and test records survive a core reset. NCO settings do not.
+- The memories have no reset. Weights and test records survive a core reset, which leaves every
+  stored word whole whenever it falls. NCO settings do not.
 
 Scan
 ----
@@ -435,7 +443,8 @@ off: a memory write or read attempted while ``scan_mode`` is high does nothing,
 words are unchanged. With ``scan_en`` low the unit otherwise works as usual on ``scan_clk``: beats
 are taken, and ``seq_ready`` rises within 40 clock cycles of a core reset's release. To leave scan, ``core_rst_n`` must be asserted before ``scan_mode`` falls and held for at
 least 16 ``core_clk`` cycles after it. The memory enables are held off by the core reset
-synchronizer, which is not in a chain, so the weights and test records survive a scan session.
+synchronizer through a register that every scan clock edge clears, and neither is in a chain, so
+the weights and test records survive a scan session.
 The NCO settings must be written again.
 
 Partition ports
diff --git a/doc/spec.rst b/doc/spec.rst
index 97edc1f..ef58f97 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -340,11 +340,17 @@ Resets and mode changes
 Memories and scan
 ~~~~~~~~~~~~~~~~~
 
-The memories have no reset, and their chip enables are forced off by ``scan_mode`` and by the core
-reset synchronizer's output. The synchronizer flops are the only flops outside the scan chains and
-assert asynchronously, so a core reset asserted before ``scan_mode`` falls keeps the enables off
-while the reset pipeline clears the logic that drives them. Weights and test records therefore
-survive a core reset and a scan session. The NCO settings are registers and must be written again.
+The memories have no reset, and their chip enables are forced off by ``scan_mode`` and by the reset
+control's memory hold, a register that takes the core reset synchronizer's output on every core
+clock edge. The synchronizer asserts asynchronously, but the memory enables and their clock gates'
+enables change only at core clock edges, so a core reset that falls at any instant lets an access
+in flight complete or never start. A write lands at the third edge after the edge that takes its
+last beat, and a core reset that falls after the second such edge no longer stops it. The hold
+register also takes ``scan_mode``, so every scan clock edge clears it. It and the synchronizer
+flops are the only flops outside the scan chains, so a core reset asserted before ``scan_mode``
+falls keeps the enables off while the reset pipeline clears the logic that drives them. Weights and
+test records therefore survive a core reset and a scan session. The NCO settings are registers and
+must be written again.
 
 Clocks and test
 ---------------
