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
     - arming, ready count, rehunt, drop, equal-depth release to every lane, and from release 1.1
       the error cause of each lane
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

Elastic buffer
--------------

The lane side registers each sample at the pins and writes it into the next of 16 entries (I, Q
and marker, 25 bits) when ``rx_valid`` was high. The write and read pointers are 5-bit Gray
counts, each synchronized into the other domain by two flops. The core side reads the head entry
under its copy of the write pointer.

.. list-table:: Core side
   :header-rows: 1

   * - state
     - reads
   * - idle (``ctl_arm`` low, no window)
     - every entry as it becomes visible, discarded
   * - armed, hunting
     - every entry up to the next marker, discarded
   * - armed, holding
     - none; ``sts_marker_ready`` is high once the marker and one more sample are visible
   * - rehunt
     - the held marker, discarded, then hunting again
   * - window
     - one entry every two core cycles, from the cycle after ``ctl_release`` reaches the pin, for
       512 slots or until ``ctl_stop``

A window always lasts 512 read slots. A slot that finds the buffer empty is an underflow. The
write side never overwrites: a sample that finds the buffer full is dropped and flagged as an
overflow. ``ctl_release`` is ignored while the lane is not armed, is down or has an error
pending, and ``ctl_stop`` is ignored outside a window.

Flush handshake
~~~~~~~~~~~~~~~

Each side keeps a flush state in Gray order (run, flush, acknowledge, done), so the other side
never sees a state that was not held. A side enters flush on its own reset, or when it sees the
other side in flush, and holds its pointer at zero there. It moves on to acknowledge once it sees
the other side in flush with a zeroed pointer, to done once it sees the other side acknowledge
with a zeroed pointer, and back to run once the other side has left flush. A side in done that
sees the other side restart its flush returns to acknowledge. Both sides therefore start again
from zero whatever the widths and the order of the two resets.

A lane reset pulls the core side into the flush at the lane clock's next edge, even inside a
window, because the core side must hold its pointer at zero while it sees the lane in flush. The
window ends and ``sts_error`` stays high until the flush completes. An overflow, an underflow or a
stopped lane clock inside a window holds ``sts_error``, and the core side starts the flush when the
window ends. A core reset clears ``sts_error``.

Stopped lane clock
~~~~~~~~~~~~~~~~~~

A heartbeat bit toggles on the lane clock and crosses to the core side with the lane's flush
state. After 15 core cycles without a change the lane is down (``sts_lane_up`` low, ``sts_error``
high), which takes about 17 core cycles from the last lane edge. The core side goes on serving
configuration writes and snapshot requests meanwhile.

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

Error causes
~~~~~~~~~~~~

Release 1.1 adds the error cause of the interface note to every error beat. The change is made in
the top alone and stands as a patch to the 1.0 RTL (``eco/error_cause``), which is applied to a
copy of the tree. It adds:

- a reset synchronizer on the core clock for each ``lane_rst_n[k]``, which stretches a pulse of any
  width to two clock cycles, and two flops (``mru_sync``) that take its asynchronous assertion into
  the clock;
- in ``mru_deskew``, a 4-bit age for each lane, loaded with 11 while its reset is seen and counted
  down to 0, so that a reset counts as recent for 12 cycles;
- in ``mru_deskew``, a 3-bit cause for each lane. A readout start sets it to 1 for each named lane
  that is not up and clears it for the others. A hunt time-out sets 2 on every armed lane, a drop
  at the second count sets 3 on each dropped lane, and the release sets 4 on every released lane.
  The first failure of a released lane sets 5 if its reset is recent, else 4, and nothing changes
  the cause again until the next start;
- in ``mru_result_tx``, the candidate of an error beat takes the lane's cause in bits 7:0 in place
  of the decisions.

The cause needs no copy in the result store, because a readout start is held until every result of
the previous readout has been sent, and each lane has at most one error beat in a readout.

Deskew timing
~~~~~~~~~~~~~

The release cycle R is K = 8 core cycles after the first ``core_clk`` rising edge that follows the
``lane_rclk`` edge at which the partition captures the sample after the marker from its pins, on
the last armed lane to capture it. This holds when that lane's ready ends the wait, that is,
before the 12-cycle count runs out.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - capture register to buffer write (one lane cycle)
     - 1 to 2
   * - write pointer synchronizer
     - 2
   * - ready compare and output register
     - 1
   * - top input register and release decision
     - 2
   * - release pipeline to the lane pins
     - 2
   * - K, in RTL simulation
     - 8

In silicon the synchronizer adds up to one cycle more. The testbench uses K to place R, because R
is not seen at the ports.

Latency to the last decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture fixes the bound at 48 core cycles from a stride's last sample accumulated (cycle
R+64s+7) to the last qubit's ``tone_cut`` and result beat. The design takes 42 and 44 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - last sample accumulated
     - R+64s+7
   * - snapshot registers loaded
     - R+64s+8
   * - first snapshot request, pipeline 1 (pipeline 0 one cycle later)
     - R+64s+9
   * - last of 32 snapshots at the lane pins, pipeline 0
     - R+64s+43
   * - transport register, then gather mux with the record already read
     - R+64s+45
   * - multiply, then multiply with the offset term, then decision register
     - R+64s+48
   * - last ``tone_cut`` high (42 cycles)
     - R+64s+49
   * - result candidate register, then the output slice: last beat valid (44 cycles)
     - R+64s+51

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

Skew across the hierarchy is taken between any two register or memory clock pins on ``core_clk``,
at the top and in every partition. It is the late arrival at one, less the early arrival at the
other, both with the sign-off derates, less the difference between late and early arrival at the
last tree cell that the two share. That last term is the pessimism that static timing removes on
any path between the two, because the shared cells cannot be slow and fast at once.

In ``shift`` the top's root mux puts ``scan_clk`` on the core tree, so it reaches each partition's
``core_clk`` pin with the functional balance. Each partition's lane tree takes ``scan_clk`` through
the partition's own ``scan_clk`` pin instead. The top drives those eight pins from a trunk of
strong buffers in the channel above the partitions, with delay buffers on the near taps, so that
every partition sees ``scan_clk`` at its ``scan_clk`` pin within about 60 ps of the others and
near the time its core tree gets it.

``lane_rclk`` clocks only the capture registers, the buffer storage, the write pointer and its
synchronizers, so each partition's lane tree is small.

Scan is full, with SDFH flops. Each clock domain has its own chains, so no chain crosses a tree.
A chain holds at most 1,000 flops, every chain of a level is within 5% of the level's mean chain
length, and no chain ends on a synchronizer's first stage. The partition has one lane-clock chain
(455 flops, all the lane-clock flops but the two reset synchronizer flops) and seven core-clock
chains of 479 or 480, so the lane chain is 4.5% under the mean of 476.5. The top's own flops form
four core-clock chains of 889 or 890, and the partitions' 64 chains pass through the top's ports. In ``shift`` every flop runs on ``scan_clk``.

Clock gates sit on each tone's NCO accumulator, mixer slot registers and integrator. A tone's gate
is open while its qubit is armed and has no result.

Clock gating in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps 1.1's function and timing at every port and clocks each register group only in
the cycles in which it takes a new value. Each group has its own ``mru_clock_gate`` on
``core_clk``, in the module that holds the group, with its test enable on ``scan_en``. No gate
stands behind another. Every gate of a group with a synchronous reset is also open while the core
reset is asserted, as the tone gates of 1.0 are. A tone's groups open only while the tone is on
(its qubit armed and undecided), and then in their load cycles below. Cycles are counted from R,
the cycle in which ``ctl_release`` is high at the partition pins (interface note, Partition
timing). The lane's control reads sample n from the buffer in R+1+2n and delays that read slot
through a shift register, whose taps give every load cycle below. No gate is timed from a
free-running divider.

.. list-table::
   :header-rows: 1

   * - register group
     - flops a lane
     - load cycles (even tone / odd tone)
   * - NCO start phase and increment
     - 512
     - a configuration write to the tone
   * - NCO phase accumulator
     - 256
     - outside a window every cycle; in a window R+2+2n
   * - mixer input sample (one gate a mixer)
     - 96
     - R+3+2n, whatever the tones
   * - mixer slot
     - 224
     - R+5+2n / R+6+2n
   * - integrator products
     - 352
     - R+6+2n / R+7+2n
   * - integrator difference
     - 184
     - R+7+2n / R+8+2n
   * - running sum
     - 256
     - R+1 (clear), then R+8+2n / R+9+2n
   * - snapshot
     - 256
     - R+64s+8 at the end of stride s
   * - next weight (one gate an integrator)
     - 128
     - the cycle after ``wgt_load``, whatever the tone
   * - current weight
     - 128
     - R+8m+5, taking segment m (m = 0 to 127)
   * - readout word ``snap_data``
     - 32
     - while a snapshot readout runs

The sums, snapshots, weight swaps and readout keep exactly the cycles of 1.1, because their gates
open on the same conditions that enable their registers. In 1.1 the products and the difference
loaded in every cycle of an open tone, an even tone's slot in R+5+2n and an odd tone's in R+6+2n
and in every cycle outside a window. Now each loads once a sample, in the cycle before the next
stage takes it, so every add still takes the difference of the sample just mixed and every sum
lands in R+8+2n or R+9+2n. The loads that stop reached no port. The difference must not share the products' gate, which
would move each sum one sample later. Two assertions beside the RTL check the cycles that changed:
the products in a slot's load cycle are its own tone's (``slot_parity`` in the mixer), and each add
takes a difference loaded one cycle before from products loaded two cycles before
(``add_source`` in the integrator). The pin registers, the NCO lookup and the mixer's shared
products keep the free clock, since they change every cycle or are read in the cycle after they
load.

Each memory's clock is gated by its chip enable after the scan and reset hold, with the test
enable on ``scan_en``, so the memory is clocked only in cycles with an access. A weight memory is
read in two cycles of each eight-cycle segment, and a record memory in 32 of every 64 cycles while
windows follow each other. In ``shift`` the gate is open and the chip enable is off, as before.
The memory Liberty charges its clock pin on every edge, so this saving rests on the abstract memory
model and is an estimate. A memory's gate stands at the head of a branch of its own, near the
memory, and the clock balance gives the memory pins their own target among the top's registers, so
that the gate's delay does not make the memories the latest sinks of the core clock. The
memories' enables are timed to the gate's clock pin, which is earlier than the memory's.

Compact derivative (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 keeps the function of release 1.4 and builds each weight memory from two 256x64
macros (``fakeram_256x64``) inside the same wrapper, ``mru_sram_256x128``. The low half
(``u_macro_low``) holds bits 63:0 of every word and the high half (``u_macro_high``) bits 127:64.
Both halves share the address, the chip enable, the write enable and the clock of the wrapper's
one clock gate, so every access reads or writes the whole word in one cycle. The word, the
address map and the read latency are those of the 256x128. The record memories do not change.

The kit's Liberty gives the 256x64 the same figures as the 256x128 for each clock edge
(1.345 pJ), each input toggle (0.013 pJ) and leakage (128.9 uW), and half its area (687.97 um2
against 1,375.94 um2). A pair is clocked in the same cycles as one 256x128, so its clock-pin
energy and leakage double, while its 128 data pins switch as before. Its Liberty power is
therefore about twice that of a 256x128, which release 1.4 counted at 0.49 mW for each weight
memory on the workload. The sign-off adds 2.0 mW to each half, the 4.0 mW of a 256x128 halved,
so a pair carries the same added figure as before. As in release 1.3, these figures rest on the
abstract memory model and are estimates.

The derivative's top gets a clock tree of its own on the spare partition, whose tree is RVT and
fixed. The trunk from the clock mux to the partitions' pins stays SLVT, because an RVT trunk
brought the pins alone to 383 to 415 ps at the tree and the partitions add about 265 ps, against
the 595 ps insertion limit. Below the trunk, the top's subtree takes RVT from its leaves up, and
its pads and those of the memory branches are RVT, so that its registers keep about the share of
their SS delay at FF that the partitions' do. The balance does this on the placement estimates
after the tree, as far as the subtree's mean arrival stays under its target (the latest partition
pin plus 265 ps), and the trim on the routed database goes on, level by level and then buffer by
buffer, on the extracted wires. A swap keeps each buffer's size, footprint and pins. The clock
gate of a pair is one cell with two memory clock pins; the balance moves it up a level once and
pads it to the later of the two pins.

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
``scan_en`` holds. In ``shift`` the lane data (``rx_``) and the resets have no hold relation to
``scan_clk``. The lane data reach only data pins that no scan flop samples while ``scan_en`` is 1,
and the resets only assert in ``shift``, asynchronously, as in the functional mode. The scan shift
simulation changes the lane data and the lane resets on every cycle while the chains shift, and
every chain must still read back exactly.

Floorplan
---------

Sizes follow the synthesized cell area, because the plan's figure of 0.14 um2 a cell is only an
estimate. They will be fixed at RTL freeze.

Partition
~~~~~~~~~

The first synthesis of ``mru_lane`` at ``TONES`` = 8 gave 22,274 cells and 3,123 um2 of cell area
(the plan expected 30,000 cells). ``TONES`` is already at the top of its range, so the partition
stays about a quarter under the plan's cell count, and nothing is added to make up the difference.

Starting utilization counts the scan flops. The scan swap after the floorplan replaces every flop
by its SDFH twin and adds 9% of cell area (3,123 to 3,401 um2), so the core is sized at 55% of the
synthesized area and starts at 60.1%. At 1.5:1 (height to width) the partition's die is 63.68 x
94.45 um.

The data flow runs south to north. The lane pins (``lane_rclk``, ``lane_rst_n``, ``rx_``) sit on
the south side over the buffer, and every other pin on the north side, grouped by interface, over
the integrators and snapshot registers. The partition routes M1 to M5 and has its supply pins on
M5.

Top
~~~

The eight partitions stand in one row on the south core edge, all R0, with plain channels of
about 10 um (the 0.432 um placement step rounds the planned 10 um). The die is 603.9 x 209.5 um:

- width: 8 x 63.68 um of partitions and seven channels, plus the core margins;
- height: 94.45 um for the row, about 100 um for the north band, where the 256x128 memories
  (16.72 x 84 um) stand upright, plus the margins.

Weight memory k stands over the channel between lanes 2k and 2k+1, turned so that its pins (all
on one long edge, M4) face its fetch logic. The record memories sit beside the likelihood pipeline
of their half, about a quarter of the width in from each side. The sequencer and result pins are
at the middle of the north edge, each lane's ``tone_cut`` lines above the lane that serves them,
and ``core_clk`` at the northwest corner. The top routes M1 to M7. M8 and M9 carry a power mesh
fed from bumps on M9, joined to the partitions' M5 straps by stacked vias.

Top of the compact derivative (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the partition row as it is, so the width stays 603.936 um, and only the band
above the row shrinks. Its height follows from what the band holds:

- the weight memory pairs, 42 um tall, flush with the north core edge as far as the 2.16 um step
  allows (1.2 um below it, inside their keep-out), with the grid's 2 um keep-out below them;
- the top's logic, 3,718 um2 of cells at release 1.4, which filled 5.4% of 1.4's band (the core
  less the partitions and memories, channels included) and fills 8.9% of the derivative's
  41,800 um2;
- room under each pair for the partitions' north pins, which are fixed since the partition is
  reused: 20.2 um between the partitions' north edge (96.61 um) and the pairs' keep-out
  (116.8 um), against 24.5 um under the 256x128s of release 1.4.

A die area of at most 100,000 um2 allows 165.58 um of height. On the 2.16 um step of eight rows,
which keeps the partitions' rows and the memories' M4 pins on the top's grid, the core is 159.84
um high and the die 603.936 x 164.160 um (99,142 um2, 21.6% under the product's 126,537 um2). The
memories need no more height than that, and the logic's band needs less, so we take the whole
allowance for the routing under the pairs.

Each pair is centred on the channel where its 256x128 stood. The halves face each other across a
gap of 12.22 um (12 um rounded to the 0.432 um step), the low half west and mirrored. The gap
carries the pair's 267 nets (each half's 128 data pins, the shared address, enables and gated
clock) south: on M3, M5 and M7 it holds 339, 254 and 191 tracks, so those nets need about a third
of them even if none left over the halves, which block only M1 to M4. The pair's clock
gate stands in the top row of the gap, beside both clock pins at the north end of the pin edges.
Only the gate and its pads may stand in a gap. The pair covers 17.7 um of each of its two lanes'
north edges, whose M5 pins leave straight north into the band and cross over the pair on M5 where
they must.

The grid is that of release 1.4 with the weight memories' macro grid on the 256x64. Its straps
reach the shorter band from the same M8 and M9 mesh, and the bumps stand on the same 50 um grid,
so we expect the top's static drop to stay under 2% (a half at 2 mW has the power density of a
256x128 at 4 mW).

RTL freeze
----------

The RTL is frozen at commit e603415. The outlines below are fixed with it, and the sign-off
configuration of each level holds its die area as a goal. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - derivation
   * - ``mru_lane``
     - 63.684 x 94.446
     - 6,014.7
     - 3,401 um2 of cells with scan flops at 60% starting utilization, 1.5:1
   * - ``sheratan_mru``
     - 603.936 x 209.520
     - 126,536.7
     - eight partitions and seven channels of about 10 um wide, partition row plus a north band
       of about 100 um tall

Verification
------------

The reference model (``model/mru_model.py``) follows this specification bit for bit. Its case
generator writes every stimulus and expected result into ``tests/cases``, and the self-checking
testbench (``tb/mru_tb.sv``) plays them at the top's ports. The bench sees only the ports, so it
places the release with K from the section Deskew timing.

Marker group g carries the data of epoch g mod 4, with one marker every 576 samples, and the model
computes each readout for every epoch. The bench then matches the beats of the epoch whose group
the deskew took. Beats are matched as the interface note allows: lanes within a stride in any
order, strides and readouts in order, nothing lost, repeated or merged.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - eight lanes with independent phase, offsets up to 100 ppm each way and 3.9 samples of skew,
       all 64 qubits, readouts back to back; prints the lane periods and the figures
   * - ``clock_offset``
     - eight lanes at -100, -71, -43, -14, +14, +43, +71 and +100 ppm with independent phases and
       exactly four samples of skew at the first marker group, which only closes over the run;
       prints each lane's period, offset and phase, the largest skew and the decisions compared.
       It also runs on the final netlists of both levels (``make bench-netlist``)
   * - ``core_reset``
     - core reset alone in mid-traffic, long and one cycle, also inside a sequencer packet; a start
       offered in the first cycle after the reset
   * - ``lane_reset``
     - one lane's reset alone in a window, long and one lane cycle; errors for that lane only; a
       start offered in the first cycle after the reset
   * - ``result_stall``
     - ``res_ready`` random every cycle, and held low for several strides across two readouts of
       the same qubits
   * - ``held_packets``
     - configuration and a readout start offered while a window is open
   * - ``bad_lanes``
     - a dead lane and late lanes (5 to 6 samples, and 7.5 samples, which must be dropped)
   * - ``arm_between_markers``
     - a start that reaches the lanes between the markers of one group
   * - ``stride_limits``
     - minimum stride 1 and maximum stride 16, and readouts that name only qubit 31, only 63, or
       both
   * - ``threshold_edges``
     - thresholds one LSB either side of the model's likelihood, with a scale at which one LSB of
       snapshot moves it; repeated after a core reset with no NCO rewrite, so every tone mixes at
       phase 0
   * - ``weight_rewrite``
     - a weight word rewritten and read back through a readout; eight scan sessions, each with a
       core reset in scan and a weight write offered on ``scan_clk``, after which the old weights
       must still be read
   * - ``stopped_lane_clock``
     - lane clocks stopped outside a window (at two phases) and across a core reset, giving
       stride-0 errors while the running lanes release normally; a clock stopped inside a window,
       giving an error at the end of the stride

Release 1.1 patches the bench along with the RTL (``eco/error_cause``). Its model gives every error
beat its cause, and the run ``error_cause`` takes the place of ``bad_lanes``: it keeps the readouts
of ``bad_lanes`` and adds each of the five causes next to lanes that decide normally, causes that
meet (an error and a lane reset 58 cycles apart, a reset during the hunt followed by a stopped
clock), and result streams held low over up to 11 strides while error beats wait. It prints each
error beat with its code. ``lane_reset`` and ``stopped_lane_clock`` expect codes 5, 4 and 1 in the
patched cases. The bench fails on the 1.0 RTL in these three runs.

The workload run prints three figures, which the specification's goals read:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``evals_per_64_cycles``
     - at least 64
   * - ``samples_dropped``
     - 0
   * - ``decision_latency_cycles``
     - at most 48

Every run also checks that ``seq_ready`` rises within 40 core cycles of a core reset while every
lane clock runs (262 otherwise), and that a stride's last result comes at most 48 cycles after its
last sample whenever ``res_ready`` stayed high and every named lane was released.

The bench does not cover ``TONES`` = 7, scan shifting through the chains (the scan shift
simulation does), or a deliberate buffer overflow, which the occupancy assertion in the buffer
would stop. The heartbeat watch of a stopped lane clock is seen only outside a window, because
inside one the buffer's underflow reports the stop first.
