Sheratan-MRU interface
======================

Sheratan-MRU has one core clock domain, eight lane clock domains and a scan clock. The sequencer
writes configuration and starts readouts over a 64-bit stream, the unit reports decisions over a
32-bit stream, and 64 tone-cut lines tell the waveform generator which readout tones to stop. This
note gives what is seen at the ports of the top (``sheratan_mru``) and of the lane partition
(``mru_lane``), in enough detail to verify against.

We count qubits as ``q = lane * TONES + tone``. With the default ``TONES`` = 8, qubit 13 is tone 5
of lane 1. A stride is 32 samples, strides are numbered 1 to 16, and a window is 512 samples.

Top ports
---------

Pins are on the north edge except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz, pin at the northwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assertion
   * - ``lane_rclk[k]``
     - in
     - 8
     -
     - recovered clock of lane k, 531.25 MHz +-100 ppm, south edge under partition k
   * - ``lane_rst_n[k]``
     - in
     - 8
     - async
     - reset of lane k's recovered-clock domain, active low, south edge
   * - ``rx_i[12k+11:12k]``, ``rx_q[12k+11:12k]``
     - in
     - 96, 96
     - ``lane_rclk[k]``
     - sample of lane k, two's complement, south edge
   * - ``rx_marker[k]``, ``rx_valid[k]``
     - in
     - 8, 8
     - ``lane_rclk[k]``
     - alignment marker and valid of lane k, south edge
   * - ``seq_data``, ``seq_valid``
     - in
     - 64, 1
     - ``core_clk``
     - sequencer stream
   * - ``seq_ready``
     - out
     - 1
     - ``core_clk``
     - sequencer stream ready, a register gated by the reset hold
   * - ``res_data``, ``res_valid``
     - out
     - 32, 1
     - ``core_clk``
     - result stream, driven from the output register slice
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - result stream ready, taken straight into the slice's load enable
   * - ``tone_cut[q]``
     - out
     - 64
     - ``core_clk``
     - tone-cut line of qubit q, registered, above the lane that serves q
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every flop and holds the memories off
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - scan chains, tied low in the RTL and stitched in the layout

Both streams follow the usual valid/ready rule. A beat is taken at a rising edge of ``core_clk``
where valid and ready are both high. A sender holds valid and data until the beat is taken.

Sequencer packets
-----------------

A packet is one header beat and up to three data beats. Bit 63 of every beat is the first-beat
flag: it is 1 in a header and 0 in a data beat, so the unit can find the next header after a
core reset that cut a packet in two.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 (first beat)
   * - 62:60
     - packet type
   * - 59:56
     - reserved
   * - 55:48
     - field A
   * - 47:32
     - field B
   * - 31:0
     - first data word

A data beat carries its word in bits 31:0. Reserved bits are ignored: 62:32 of a data beat, and
59:55, 47:41 and 39 of a header, which no packet type uses. Bits that a packet type does not use
are ignored, as reserved bits are. An NCO write to a tone at or above ``TONES``, and a record write
to a qubit at or above 8 x ``TONES``, are ignored.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - packet
     - beats
     - field A
     - field B
     - data words in order
   * - 0
     - readout start
     - 2
     - tag in bits 6:0
     - unused
     - qubit mask bits 31:0, then 63:32
   * - 1
     - weight write
     - 4
     - lane in bits 2:0
     - segment in bits 6:0
     - weight word bits 31:0, 63:32, 95:64, 127:96
   * - 2
     - test record write
     - 3
     - qubit in bits 5:0
     - unused
     - record bits 31:0, 63:32, 91:64
   * - 3
     - NCO write
     - 1
     - lane in bits 2:0
     - tone in bits 2:0, bit 8 selects the start phase (1) or the increment (0)
     - value
   * - 4 to 7
     - reserved
     -
     -
     -
     - the packet is taken and discarded

A header that arrives before the current packet is complete ends that packet, which is discarded,
and starts a new one. Data beats that arrive with no packet open (after a core reset, or after a
discarded packet) are taken and discarded. Mask and values fields that name a qubit at or above
8 x ``TONES`` are ignored.

Weight word
~~~~~~~~~~~

A weight word holds the eight complex weights of one lane for one segment of four samples.
Weight t sits in bits 16t+15:16t, with the real part (signed, 8 bits) in the low byte and the
imaginary part in the high byte. Weight words live in the weight memory of the lane pair
(lane / 2) at address segment x 2 + (lane mod 2). In release 1.5 each weight memory is a pair of
256x64 halves, bits 63:0 in one and bits 127:64 in the other, with the same word, address map and
read latency.

Test record
~~~~~~~~~~~

.. list-table:: Record of one qubit (92 bits)
   :header-rows: 1

   * - bits
     - field
     - format
   * - 91:76
     - ``scale``
     - signed, 16 bits, a fraction with 22 bits after the binary point
   * - 75:56
     - ``offset``
     - signed, 20 bits, added once for each stride
   * - 55:32
     - ``upper``
     - signed, 24 bits
   * - 31:8
     - ``lower``
     - signed, 24 bits
   * - 7:4
     - ``min_stride``
     - first stride at which a decision may be made, minus 1
   * - 3:0
     - ``max_stride``
     - stride at which the sign decides, minus 1

Record bits 91:46 are stored in the odd record memory of the qubit's pipeline and bits 45:0 in
the even one, both at address (lane mod 4) x 8 + tone.

NCO settings
~~~~~~~~~~~~

Each tone has a 32-bit phase increment and a 32-bit start phase, in units of 2^-32 of a turn for
each sample. These are registers in the lane partitions. A core reset clears them.

Results
-------

One result beat reports one lane's qubits for one stride of one readout.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - field
   * - 31:29
     - lane
   * - 28:24
     - stride, 1 to 16, or 0 for an error given before the release
   * - 23
     - error
   * - 22:16
     - readout tag
   * - 15:8
     - mask: bit t is 1 if tone t's qubit has its result in this beat; bits of tones at or above
       ``TONES`` are 0
   * - 7:0
     - values: bit t is the decision of tone t, and 0 for a tone outside the mask or at or above
       ``TONES``; in an error beat, the error cause

Every qubit named by a readout start gets exactly one result, either a decision or an error, in
exactly one beat. A lane sends no beat for a stride in which none of its qubits got a result.
Decisions and errors never share a beat. All beats of one readout leave before any beat of the
next. Within a readout, beats leave in order of stride. The order of lanes within one stride is
free, and a stalled ``res_ready`` delays beats but loses, repeats or merges none.

Error causes
~~~~~~~~~~~~

From release 1.1, bits 7:0 of an error beat give the cause of the error as an unsigned code.
Release 1.0 gives 0 there. A lane sends at most one error beat in a readout, because each cause
ends the lane's part in it, so every qubit of the beat has the same cause.

.. list-table:: Error cause
   :header-rows: 1

   * - code
     - cause
     - stride
   * - 1
     - the lane was not up when the readout start was taken
     - 0
   * - 2
     - the hunt timed out: no lane was released within 8,192 core cycles of arming
     - 0
   * - 3
     - the lane missed the second deskew count and was dropped
     - 0
   * - 4
     - the lane reported an error after its release (overflow, underflow or a stopped lane clock)
     - next stride end
   * - 5
     - the lane went down after its release, because ``lane_rst_n[k]`` was asserted
     - next stride end

Codes 0 and 6 to 255 never appear in an error beat. Codes 1 to 3 are decided by the deskew
control, which gives each armed lane exactly one outcome, so they cannot meet. A released lane
whose errors have no other cause reports 4.

The lane shows an error and a loss at its status pins in the same cycle, whatever the cause, so
the top also takes each ``lane_rst_n[k]`` into the core clock through a synchronizer of its own,
which stretches a pulse of any width. For a released lane, the code is fixed in the core cycle in
which the top first sees the lane fail (``sts_error`` high or ``sts_lane_up`` low). It is 5 if the
top's synchronizer has shown lane k's reset in any of the 12 core cycles up to and including that
cycle, and 4 otherwise. A lane reset shows at the top's synchronizer by the third core edge after
``lane_rst_n[k]`` falls (the reset may take up to its 470 ps bound to reach the synchronizer).
While the lane clock runs, it shows at the lane's status pins 3 to 7 cycles after it falls, so a
failure that such a reset causes always reports 5. The rule has these consequences:

- An error that shows at the lane's status pins before ``lane_rst_n[k]`` falls reports 4, and
  one within a core cycle of the fall may report either code.
- A lane reset that falls within about 12 core cycles before a failure with another cause (a
  stopped lane clock, say) reports 5.
- A lane reset that ended and recovered earlier in the readout, during the hunt for example,
  does not count.
- Nothing that happens after the failure changes the code. A stalled result stream delays the
  beat but keeps its code, and a core reset clears the codes along with the result store.
- A lane reset acts on the lane only at its clock's edges. If the lane clock stops as the reset
  falls, the lane fails through its clock watch, about 17 cycles after the last lane edge, and
  reports 5 only if the top's synchronizer showed the reset in the 12 cycles up to then, else 4,
  in the stride that this failure gives.

The errors of a released lane go to stride s when the top sees the failure by cycle R+64s+8, with R
the release cycle at the lane pins (see Partition timing). With the lane clock running, a lane
reset that falls by R+64s meets that. One that falls from R+64s to R+64s+4 can give stride s or
s+1, depending on the phase of the lane clock, and a later one gives s+1.

Decision rule
~~~~~~~~~~~~~

At the end of stride s, for each armed qubit without a result, with the record fields above and
``snapshot`` the 32-bit running sum of its integrator (signed):

.. code-block:: text

   L = ((scale * snapshot) >>> 22) + offset * s        (26 bits, signed, no overflow)

   if s - 1 < min_stride          no decision
   else if L >= upper             decision 1
   else if L <= lower             decision 0
   else if s - 1 >= max_stride    decision 1 if L >= 0, else 0
   else                           no decision

The shift is arithmetic and rounds toward minus infinity. ``upper`` and ``lower`` are sign-extended
to 26 bits. A qubit without a decision at stride 16 takes the sign rule there whatever
``max_stride`` holds.

Tone cut
~~~~~~~~

``tone_cut[q]`` rises in the cycle after qubit q gets its result, a decision or an error, and falls
at the third ``core_clk`` edge after the edge that takes the last beat of a readout start that
names q. A core reset clears every line.

Readout start and window
------------------------

When a readout start is taken, its named qubits become armed, and the window opens. A lane is armed
when it is up and has at least one armed qubit. Armed qubits of a lane that is not up get an error
result with stride 0, whose beat is valid within 16 core cycles of the start's last beat. The lanes
hunt for their next marker, the top releases all armed lanes on the same core cycle, and from there
every lane integrates one sample every two core cycles, the marker sample first. At the end of each
stride the unit evaluates every armed qubit without a result. The window closes when every named
qubit has its result.

Deskew follows these rules:

- The top waits for ready from every armed lane. The first ready seen starts a count of 12 core
  cycles.
- If a lane is still not ready at the end of the count, every armed lane drops the marker that it
  holds and hunts for the next one, and the count restarts at the next first ready.
- If a lane misses the second count too, it is dropped: its qubits get error results with stride 0,
  and the other lanes are released.
- If no armed lane is ready within 8,192 core cycles of arming, the window closes with error
  results (stride 0) for every armed qubit.
- A lane that reports an error, or goes down, during the window gives every one of its qubits
  without a result an error result at the next stride end. The other lanes go on.
  Its error takes the place of a decision that it would have made at that stride end.
- Markers more than four samples apart are outside these rules: the late lane may be released
  with the others or dropped, or, if its marker comes after the first count, released alone with
  the other lanes dropped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration packet while a window is open
     - held at its header (``seq_ready`` low) until the window closes, then written
   * - readout start while a window is open
     - held at its header (``seq_ready`` low) until the window closes
   * - readout start while any result is waiting in the result store
     - held at its header until every result has been sent, whichever qubits it names
   * - any packet after a readout start
     - held at its header until that readout's window has closed and every result has been sent;
       once the last result has been taken, ``seq_ready`` is high within 4 core cycles
   * - weight or record write to a word that a window reads
     - cannot happen: configuration waits for the window to close
   * - two packets on the stream
     - executed in stream order
   * - decoder stalls (``res_ready`` low) for any time
     - results wait in the store; nothing is lost, repeated or merged
   * - core reset inside a packet
     - the rest of the packet is discarded, up to the next beat with bit 63 set
   * - lane reset, in a window
     - that lane's qubits without a result get error results at the next stride end
   * - lane reset, outside a window
     - the lane is down until its buffer flush completes (see Resets for how soon it is up); a
       readout start taken meanwhile gives its qubits error results with stride 0
   * - lane clock stopped
     - the lane stays down until its clock starts again (see Resets); the other lanes work normally
   * - beat offered in the first cycle after a reset ends
     - not taken until ``seq_ready`` rises (see below); then taken normally

Resets
------

- ``core_rst_n`` resets the core domain of the top and of every partition. While it is low,
  ``seq_ready``, ``res_valid`` and every ``tone_cut`` are low. They are gated by a hold signal
  that falls with ``core_rst_n`` itself, so they go low at once and stay low until every unit has
  left reset. The reset synchronizer and pipeline take 5 core cycles. After ``core_rst_n`` is
  released, ``seq_ready`` rises once every lane has finished flushing its buffer, or at most 262
  core cycles later (256 after the reset pipeline ends), whichever is first. A lane that has not
  finished by then is down until it does. With every lane clock running, the flushes end within
  32 core cycles, so ``seq_ready`` rises at most 40 core cycles after ``core_rst_n`` is released.
- A core reset clears every NCO setting to zero (increment and start phase). A tone that is not
  written again after a reset mixes with a constant phase of zero.
- ``lane_rst_n[k]`` resets lane k's recovered-clock domain alone. Both sides of the lane's buffer
  flush, and the lane is down until the flush handshake completes. With its clock running, a lane
  is up again within 32 core cycles after ``lane_rst_n[k]`` rises, or after its stopped clock
  starts again, without a lane reset; for a clock that stopped inside a window, after that window
  closes.
- Either reset, of any width, leaves both buffer pointers at zero together.
- The memories have no reset. Weights and test records survive a core reset. NCO settings do not.

Scan
----

``scan_mode`` is static. In scan, every flop is clocked by ``scan_clk`` and the memories are held
off: a memory write or read attempted while ``scan_mode`` is high does nothing, and the stored
words are unchanged. With ``scan_en`` low the unit otherwise works as usual on ``scan_clk``: beats
are taken, and ``seq_ready`` rises within 40 clock cycles of a core reset's release. To leave scan, ``core_rst_n`` must be asserted before ``scan_mode`` falls and held for at
least 16 ``core_clk`` cycles after it. The memory enables are held off by the core reset
synchronizer, which is not in a chain, so the weights and test records survive a scan session.
The NCO settings must be written again.

Partition ports
---------------

Lane pins are on the south side and all others on the north side. Every input is registered
inside the partition and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock from the top's tree (``scan_clk`` in scan)
   * - ``core_rst_n``
     - in
     - 1
     - core reset from the top's pipeline, synchronous, active low
   * - ``lane_rclk``, ``lane_rst_n``
     - in
     - 1, 1
     - lane clock and asynchronous lane reset, south side
   * - ``rx_i``, ``rx_q``, ``rx_marker``, ``rx_valid``
     - in
     - 12, 12, 1, 1
     - samples on ``lane_rclk``, south side
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1, 1, 1
     - scan controls, for the lane clock mux and the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan chains
   * - ``ctl_arm``
     - in
     - 1
     - level: hunt for a marker and hold it at the buffer head
   * - ``ctl_rehunt``
     - in
     - 1
     - pulse while armed: drop the held marker and hunt for the next
   * - ``ctl_release``
     - in
     - 1
     - pulse while armed: start the window
   * - ``ctl_stop``
     - in
     - 1
     - pulse: end the window before its 512 samples
   * - ``ctl_tone_active``
     - in
     - ``TONES``
     - clock enable of each tone's NCO, mixer slot and integrator
   * - ``cfg_write``, ``cfg_phase``, ``cfg_tone``, ``cfg_data``
     - in
     - 1, 1, 3, 32
     - NCO write: start phase if ``cfg_phase`` is 1, else increment
   * - ``wgt_data``, ``wgt_load``
     - in
     - 128, 1
     - weight word of the pair's shared bus, and this lane's load strobe
   * - ``snap_req``
     - in
     - 1
     - pulse: send the snapshots of every tone
   * - ``snap_data``, ``snap_valid``
     - out
     - 32, 1
     - one snapshot a cycle, tone 0 first
   * - ``sts_lane_up``
     - out
     - 1
     - both sides of the buffer are out of flush and no error is pending
   * - ``sts_marker_ready``
     - out
     - 1
     - armed, with the marker at the head and one more sample visible
   * - ``sts_error``
     - out
     - 1
     - overflow, underflow or lane down; held until the flush that clears it completes

Partition timing
~~~~~~~~~~~~~~~~

Cycles below are ``core_clk`` cycles at the partition pins. R is the cycle in which
``ctl_release`` is high. ``ctl_arm`` stays high in cycle R and is low from R+1.

- The integrators take sample n (n = 0 to 511) of the window in cycle R+8+2n for even tones and
  R+9+2n for odd tones. Sample 0 is the marker sample.
- Segment n (samples 4n to 4n+3) uses the weight word for segment n. The top loads segment 0 at
  any time after ``ctl_arm`` rises and at least two cycles before R. It drives ``wgt_load`` for
  segment n+1 (n = 0 to 126) in cycle R+8n+10 for the even lane of the pair and R+8n+11 for the
  odd lane, with ``wgt_data`` in the same cycle.
- At the end of stride s the lane copies every running sum into a snapshot register, which holds
  it until the next stride end. If ``snap_req`` is high in cycle Q, with Q from R+64s+9 to
  R+64s+60, ``snap_valid`` is high in cycles Q+2 to Q+1+``TONES``, with tone 0's snapshot first.
- The NCO phase of sample n is the start phase plus n times the increment (modulo 2^32).
- ``ctl_stop`` ends the window in the cycle after it arrives. The lane also ends it by itself
  after sample 511. Between windows the lane drains its buffer.
- ``sts_marker_ready`` reaches the top with the latency of its output register. The budget for the
  path from ready to release is 12 core cycles after the top sees the first ready.
- An error after the window ends, or outside a window, makes the lane's core side flush the buffer
  through the same handshake as a reset. ``sts_error`` and ``sts_lane_up`` follow it.
