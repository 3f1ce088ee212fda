Sheratan-MRU specification
==========================

Sheratan-MRU is the mid-circuit readout unit of a superconducting QEC controller. It measures 64
qubits on eight feedlines. Each feedline has a lane partition (``mru_lane``) that takes converter
samples on the lane's recovered clock, moves them into the core clock, mixes each tone down to
baseband and integrates it against a matched-filter kernel. The top (``sheratan_mru``) holds the
kernels and the per-qubit test records in SRAM, collects a snapshot of every integrator at each
32-sample stride, turns it into a log-likelihood, compares it with two thresholds and reports the
decided qubits. The kit is ASAP7 and the core clock is 1.0625 GHz (941 ps). Ports, packets and
partition timing are in the interface note.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``sheratan_mru``
   * - lane partition
     - ``mru_lane``, instances ``u_lane_0`` to ``u_lane_7``
   * - clocks (SDC)
     - ``core_clk``; ``lane_rclk`` in the partition, ``lane_rclk_0`` to ``lane_rclk_7`` at the top;
       ``scan_clk``
   * - modes
     - ``func`` and ``shift``
   * - tones per lane
     - ``TONES``, default 8, range 6 to 8; qubits = 8 x ``TONES``

Data flow
---------

One sample arrives on each lane every lane clock (531.25 MHz), so a sample slot is two core
cycles. After deskew every lane runs in lockstep, and each mixer serves two tones, one in each
cycle of the slot.

Lane partition units, south to north:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``mru_elastic_buffer``
     - capture registers, 16 entries of I, Q and marker, Gray pointers synchronized both ways,
       marker hunt and hold, flush handshake, error flags
   * - ``mru_nco``
     - one 32-bit phase accumulator per tone, reloaded at release
   * - ``mru_sine_table``
     - quarter-wave table, one per mixer, read for cosine and sine
   * - ``mru_mixer``
     - ceil(``TONES``/2) complex mixers, two tones each, rounded to 14 bits
   * - ``mru_integrator``
     - one 32-bit running sum per tone, double-buffered weights, snapshot register
   * - ``mru_lane_ctrl``
     - slot, sample and segment counters, clock gates, NCO configuration, snapshot readout

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``mru_seq_rx``
     - sequencer stream, registered ``seq_ready``, input register, packet framing
   * - ``mru_config``
     - memory writes, NCO writes to the lanes, holding of packets against an open window
   * - ``mru_deskew``
     - arming, ready count, rehunt, drop, equal-depth release to every lane
   * - ``mru_weight_fetch``
     - one 256x128 memory per lane pair, two reads per segment onto the pair's bus
   * - ``mru_gather``, ``mru_likelihood``
     - two pipelines, snapshot request and transport, record read, likelihood and compare
   * - ``mru_decision``
     - per-qubit state, ``tone_cut`` lines, tone clock enables, window close
   * - ``mru_result_tx``
     - per-qubit result store, round-robin over lanes, output register slice
   * - ``mru_reset_ctrl``
     - reset synchronizer and equal-depth reset pipeline

The memories, clock gates, clock muxes and synchronizers sit behind the wrappers
``mru_sram_256x128``, ``mru_sram_32x46``, ``mru_clock_gate``, ``mru_clock_mux``, ``mru_sync`` and
``mru_reset_sync``.

Signal processing
-----------------

Every step below is exact in integer arithmetic, and the reference model follows it bit for bit.
``>>>`` is an arithmetic shift right.

Samples
~~~~~~~

Sample n of a window (n = 0 to 511) is the n-th sample written by the PHY from the marker sample
on. I and Q are 12-bit two's complement.

NCO
~~~

Each tone has a phase ``phase(n) = (start + n * increment) mod 2^32``. The table address is
``p = phase(n)[31:22]``, 10 bits. The quarter-wave table holds 256 entries:

.. code-block:: text

   Q[m] = round(2047 * sin(pi/2 * (m + 0.5) / 256))      m = 0 to 255

   sine(p) = Q[p[7:0]]          if p[9:8] = 0
             Q[255 - p[7:0]]    if p[9:8] = 1
            -Q[p[7:0]]          if p[9:8] = 2
            -Q[255 - p[7:0]]    if p[9:8] = 3

   sin(n) = sine(p)
   cos(n) = sine((p + 256) mod 1024)

Mixer
~~~~~

.. code-block:: text

   mix_i(n) = (i(n) * cos(n) + q(n) * sin(n) + 512) >>> 10     14 bits, signed
   mix_q(n) = (q(n) * cos(n) - i(n) * sin(n) + 512) >>> 10     14 bits, signed

The magnitude of either sum is below 2048 x 1.415 x 2047, so the result never leaves 14 bits.

Integrator
~~~~~~~~~~

With ``w_i`` and ``w_q`` the tone's weight for segment n / 4 (signed 8 bits each):

.. code-block:: text

   acc(-1) = 0
   acc(n)  = acc(n-1) + mix_i(n) * w_i - mix_q(n) * w_q        32 bits, signed
   snapshot(s) = acc(32 s - 1)                                 s = 1 to 16

One sample adds at most 2 x 5,793 x 128, so 512 samples stay below 2^31.

Likelihood and decision
~~~~~~~~~~~~~~~~~~~~~~~

The interface note gives the rule (Results, Decision rule). The scale is a fraction with 22 bits
after the binary point, so a scale of 2^15 - 1 maps a full-window snapshot of 2^30 to about 2^23,
the top of the 24-bit threshold range. Rounding is toward minus infinity, and the 26-bit sum
cannot overflow: the scaled term is below 2^24 and the offset term below 2^23.

Deskew and latency
------------------

The lanes' markers of one group arrive within four samples of each other. Each armed lane hunts
for its marker, holds it at the buffer head and reports ready. The top waits at most 12 core
cycles after the first ready it sees, which is what the buffer's occupancy budget allows:

.. list-table:: Occupancy of the earliest lane
   :header-rows: 1

   * - step
     - core cycles
     - entries
   * - marker written to ready seen at the top
     - 8
     - 4
   * - four samples of skew and synchronizer jitter
     - 10
     - 5
   * - release reaches the lanes
     - 4
     - 2
   * - held at release
     -
     - about 11
   * - seen by the write side, with its synchronizer lag
     -
     - at most 14 of 16

When the count runs out, every armed lane drops its held marker and hunts for the next group.
This covers a readout start that reaches the lanes between the markers of one group, which would
otherwise leave the early lanes hunting while the late ones hold. A lane that misses the second
count too is dropped. Consecutive markers on a lane must be at least 64 samples apart, so that a
rehunt finds the next group and not the tail of the current one.

Deskew timing
~~~~~~~~~~~~~

The release cycle R is K core cycles after the first ``core_clk`` rising edge that follows the
``lane_rclk`` edge writing the sample after the marker, on the last armed lane to write it. K is
fixed by the synchronizer, the ready and release registers and the count logic:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - write pointer synchronizer in the lane
     - TBD
   * - ready compare and output register
     - TBD
   * - top input register and deskew logic
     - TBD
   * - release pipeline to the lane pins
     - TBD
   * - K
     - TBD

The testbench uses K to place R, because R is not seen at the ports.

Latency to the last decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture fixes the bound at 48 core cycles from a stride's last sample accumulated (cycle
R+64s+7) to the last qubit's ``tone_cut`` and result beat.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - snapshot register loaded
     - 1
   * - snapshot request to the lanes
     - 2
   * - 32 snapshots into each pipeline, one a cycle
     - 32
   * - transport from lane to north band
     - 2
   * - record read, multiply (2), add, compare, decision register
     - 6
   * - ``tone_cut`` register
     - 1
   * - last ``tone_cut``
     - 44
   * - last result beat, pipeline 1 one cycle ahead of pipeline 0
     - 45

Resets and mode changes
-----------------------

- ``core_rst_n`` is synchronized near its pin and sent to every unit and partition through a
  register pipeline of equal depth. A partition registers it again at its pin.
- ``lane_rst_n[k]`` resets lane k's recovered-clock domain alone, through the lane's own
  synchronizer.
- Either reset flushes that lane's buffer on both sides. Each side's flush state crosses to the
  other through a synchronizer, and the other side holds its pointer at zero while it sees it.
  Each side leaves the flush only after it has seen the other side's zeroed pointer, so a pulse of
  any width, even one cycle, leaves both pointers at zero together.
- An error outside a window (overflow, underflow, lane down) starts the same flush from the core
  side, and ``sts_error`` stays high until it completes.
- After a core reset ``seq_ready`` waits for every lane's flush, or at most 256 core cycles after
  the reset pipeline ends. A lane whose clock is stopped stays down, and the other lanes work.
- Every port is quiet in reset: ``seq_ready``, ``res_valid`` and every ``tone_cut`` are low.
- Gated registers see their synchronous reset, because the clock-gate enables are forced on while
  the reset is asserted.

Memories and scan
~~~~~~~~~~~~~~~~~

The memories have no reset, and their chip enables are forced off by ``scan_mode`` and by the core
reset synchronizer's output. The synchronizer flops are the only flops outside the scan chains and
assert asynchronously, so a core reset asserted before ``scan_mode`` falls keeps the enables off
while the reset pipeline clears the logic that drives them. Weights and test records therefore
survive a core reset and a scan session. The NCO settings are registers and must be written again.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - insertion limit
     - skew limit
   * - ``core_clk``
     - northwest corner pin, through the scan mux
     - 941 ps
     - 595 ps to any flop or SRAM
     - 100 ps across the hierarchy
   * - ``lane_rclk``
     - south pin of each partition, through the lane's scan mux
     - 1,882 ps
     - 350 ps
     - 80 ps in each partition
   * - ``scan_clk``
     - test pin, to the top's mux and each lane's mux
     - 10 ns
     -
     -

We budget ``core_clk`` insertion as 290 ps nominal at the top (scan mux and trunk included) and
240 ps inside a partition. The sum, 540 ps, becomes 567 ps with the 5% late derate, which leaves
28 ps under the 595 ps limit. The trunk runs along the north band on M7 and M6 with a double
width and spacing rule. Near branches are delayed to match the far ones.

``lane_rclk`` clocks only the capture registers, the buffer storage, the write pointer and its
synchronizers, so each partition's lane tree is small.

Scan is full, with SDFH flops. Each clock domain has its own chains, so no chain crosses a tree.
A chain holds at most 1,000 flops, chains of one level are balanced within 5%, and no chain ends
on a synchronizer's first stage. In ``shift`` every flop runs on ``scan_clk``.

Clock gates sit on each tone's NCO accumulator, mixer slot registers and integrator. A tone's gate
is open while its qubit is armed and has no result.

Crossings
~~~~~~~~~

The only clock-domain crossings are inside the lanes:

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bound
   * - Gray write pointer, lane to core
     - two-flop synchronizer
     - 470 ps datapath, 120 ps bit-to-bit spread
   * - Gray read pointer, core to lane
     - two-flop synchronizer
     - 470 ps datapath, 120 ps bit-to-bit spread
   * - buffer words
     - read under the synchronized write pointer
     - 470 ps
   * - flush and reset-state flags, both ways
     - two-flop synchronizer
     - 470 ps

The same exceptions apply in ``shift``, because the scan flops' data arcs are timed whatever
``scan_en`` holds.

Floorplan
---------

TBD from the first synthesis.

Verification
------------

TBD.
