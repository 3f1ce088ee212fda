Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
each looking for one class of failure: ordinary operation, limits and mode changes, and budgets.
A second review of the plan added cases D1 to D6. Each row gives the failing case, its severity,
the fix that the specification now carries, and the run or check that covers it. Run names are
the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One armed lane never sends a marker. The first ready lane fills one entry every two core
       cycles and overflows about 24 cycles after it is ready, long before a 64-cycle timeout
       drops the dead lane, so every good lane reports errors.
     - serious
     - Occupancy budget derived in the specification. The release waits at most 12 cycles after
       the first ready seen at the top. The ready-to-release depth is fixed. Only lanes that are
       up are armed.
     - ``bad_lanes`` (dead lane, late lane), assertion in the buffer that the write side never
       holds more than 14 entries
   * - 2
     - A registered ``res_ready`` breaks the stream: a beat is taken twice, or lost, when ready
       changes between two edges.
     - serious
     - Output register slice loaded on ``!res_valid || res_ready``, with ``res_ready`` straight
       from the pin.
     - ``result_stall`` (random ``res_ready``), port timing of ``res_ready`` in sign-off
   * - 3
     - Merged result beats. A second readout of the same qubits overwrites an unreported result,
       and decisions of two strides, or errors and decisions, share one beat.
     - serious
     - Per-qubit result store, one beat per lane and stride, oldest stride first, errors never
       with decisions. A readout start waits for the store to empty (see D1).
     - ``result_stall`` (decoder held for several strides across two readouts)
   * - 4
     - Core clock insertion over its limit: 320 + 250 ps nominal is 598.5 ps with the 5% late
       derate, against 595 ps.
     - serious
     - 290 ps at the top, scan mux included, and 240 ps in a partition, so 567 ps derated.
       Latency and skew measured with the sign-off derates.
     - own clock script at both levels and across the hierarchy, sign-off ``clocks``
   * - 5
     - A fixed-count flush ends before the far side's zeroed pointer returns, so a one-cycle core
       reset leaves a false overflow or phantom entries.
     - serious
     - The flush ends on a handshake: each side leaves it only after seeing the other side's
       zeroed pointer.
     - ``core_reset`` and ``lane_reset`` with one-cycle pulses in mid-traffic, then a readout
   * - 6
     - The first readout start after a core reset reaches lanes that are still flushing, and a
       pulsed arm is lost, so every qubit times out.
     - serious
     - ``seq_ready`` waits for the lanes' flush (bounded, see D4). ``ctl_arm`` is a level held
       until release or drop.
     - ``core_reset`` and ``lane_reset`` (start offered in the first cycle after each reset),
       ``make check-reset-sheratan_mru``
   * - 7
     - The latency table was one cycle short, because lanes 3 and 7 finish together.
     - minor
     - Pipeline 1 runs one cycle ahead, so the last beat goes at 45.
     - ``workload`` figure ``decision_latency_cycles``
   * - 8
     - ``TONES`` = 7 leaves a tone without a mixer when the mixer count is ``TONES``/2.
     - minor
     - ceil(``TONES``/2) mixers, the last one's second cycle idle at 7.
     - synthesis at the chosen ``TONES``; 7 is not the release value and is not run
   * - 9
     - The Gray-bus bound was written with an option that the timer does not take, so the SDC
       would not read and the bound would never apply.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, in both modes.
     - early sign-off in CI on each level, ``make gray-bus-report``
   * - 10
     - The kit's memory model ORs a write into the old word, and in scan the memory enables
       follow shifting flops, so scan would scramble the weights.
     - serious
     - Wrappers with their own model (a write replaces the word) and chip enables forced off
       in scan.
     - ``weight_rewrite`` (rewrite read back; scan sessions leave the words unchanged),
       ``make check-scan-sheratan_mru``
   * - 11
     - Scan flops' data arcs are timed in ``shift`` too, so hold repair between the lane and core
       scan trees would add delay to the Gray buses.
     - serious
     - The ``shift`` constraints carry the same crossing exceptions as ``func``.
     - sign-off timing in ``shift``, ``make gray-bus-report`` after hold repair
   * - 12
     - Gated registers get no clock while their tone is idle, so their synchronous reset never
       acts.
     - minor
     - Clock-gate enables forced on during reset.
     - ``make check-reset-mru_lane`` (running sums and snapshots known after reset)
   * - 13
     - 4-bit stride limits cannot name stride 16, and offset x stride is one short if strides
       count from 0.
     - minor
     - Strides are numbered 1 to 16, and records hold the limits as stride - 1.
     - ``stride_limits`` (minimum stride 1, maximum stride 16)
   * - 14
     - A partition's IR check fed over whole M5 straps misses the drop along them, which the top
       does not count either.
     - minor
     - The partition is fed where the top's via stacks land on its M5 straps.
     - sign-off ``ir`` at both levels with those sources
   * - 15
     - A 100 ppm offset is 0.19 ps of lane period, below a 1 ps resolution, so the bench offsets
       would be zero.
     - minor
     - Femtosecond time precision in the bench.
     - ``workload`` prints each lane's measured period
   * - D1
     - Results left from one readout go out under the next readout's tag. The decoder stalls,
       a result of qubit 0 stays in the store, and a start naming only qubit 1 is taken.
     - serious
     - A readout start waits until the result store holds no unsent result, whichever qubits it
       names.
     - ``result_stall``
   * - D2
     - Arming between the lanes' markers drops healthy lanes: the early lane has passed its
       marker and hunts for the next, the late one holds the current one.
     - serious
     - At the end of the ready count every armed lane drops its held marker and hunts again. A
       lane is dropped only if it also misses the next group.
     - ``arm_between_markers``
   * - D3
     - The likelihood format had no binary point, so any snapshot above about 0.1% of full scale
       passed the highest threshold.
     - serious
     - The scale is a fraction with 22 fractional bits, L is 26 bits signed, rounding toward
       minus infinity.
     - reference model, ``threshold_edges`` (thresholds one LSB either side of L), ``workload``
   * - D4
     - One dead lane keeps ``seq_ready`` low forever after a core reset, so the seven good lanes
       cannot work.
     - serious
     - ``seq_ready`` waits at most 256 cycles for the flushes. An unflushed lane is down, and a
       start that names its qubits gives them stride-0 errors.
     - ``stopped_lane_clock``
   * - D5
     - A core reset inside a packet loses the framing: the held mask beat is decoded as a header.
     - serious
     - Bit 63 of every beat flags a header. After a reset, beats are discarded up to the next
       header.
     - ``core_reset`` (reset inside a packet)
   * - D6
     - Leaving scan can write a random word into a memory, because the flops that drive its enable
       hold the last shifted pattern until the reset reaches them.
     - serious
     - The enables are also held off by the core reset synchronizer, which is outside the chains
       and asserts at once. The core reset must be asserted before ``scan_mode`` falls.
     - ``make check-scan-sheratan_mru`` with a final pattern that sets the enables and writes;
       ``weight_rewrite`` (writes offered in scan are lost, stored words kept)
   * - D7
     - In ``shift`` the partitions' lane trees took ``scan_clk`` through a chain of small repair
       buffers, so it reached the far partition's shift registers 1.27 ns after the clock pin, far
       later than its core registers and the scan ports' reference. Flat timing in ``shift`` missed
       hold by 720 ps at SS.
     - serious
     - A trunk of strong buffers above the partitions drives their ``scan_clk`` pins, with delay
       buffers on the near taps. The lane data and resets have no hold relation in ``shift``.
     - ``make flat-timing`` (``shift``, SS and FF); ``make check-scan-sheratan_mru`` with the lane
       data and lane resets changing while the chains shift
   * - D8
     - The static drop at the top read 4.4% on VDD and 5.4% on VSS against 2%, with the worst at
       the record memories, because M7 to M9 were sparse and every layer from M5 up has about the
       same sheet resistance.
     - serious
     - M7 straps twice as close, M8 and M9 straps of each rail every 5.4 um under 16 um bump pads
       that cover three straps, and a grid of M5 and M6 straps of their own over the record
       memories.
     - ``signoff`` ir at the top
   * - D9
     - The core clock skew across the hierarchy read 98.9 ps at SS against 100 ps, and moved by
       10 ps between layouts. The tree fed each pair of partitions from its own leaf, the far pair
       25 ps after the near ones, and balanced the top's registers about 40 ps ahead of the
       partitions' latest registers.
     - serious
     - Delay pads bring every partition pin to the latest one and the top's registers to that pin
       plus 200 ps, after the tree; each pad's master is trimmed again on the routed database.
     - ``make flat-timing`` (skew at SS and FF); ``runs/clock_skew.rst``
   * - D10
     - The partition's timing views in ``shift`` related every scan arc to ``scan_clk``, since one
       clock sat on both its clock pins, while the core chains run from ``core_clk``. The top's
       shift hold repair then padded a scan input against a hold miss that did not exist, and cost
       45 ps of functional setup.
     - serious
     - The partition's shift constraints name the clock at ``core_clk`` apart (``scan_core_clk``),
       and the top's sign-off reads the shift views through corners of the shift mode.
     - ``signoff`` slack at the top in ``shift``; ``make flat-timing`` (``func`` and ``shift``)

Release 1.1: error causes
-------------------------

The error cause rule (Error causes in the interface note) was worked through by a reviewer who had
no part in it, before the patch was written, with a probe of the rule added to a copy of the 1.0
testbench. The reviewer worked causes that meet, core and lane resets in mid-readout, and a
stalled result stream. The rule as first written already took each lane reset into the core clock,
because a lane shows ``sts_error`` and a low ``sts_lane_up`` in the same cycle whatever the cause,
which the probe confirmed. The rows below are what the review found. Everything else it worked
held, among it a core reset with error beats in the store, a lane reset at the release cycle, a
lane down at the start next to lanes that time out, and a lane reset during a stall, which left
the waiting beat's code unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D11
     - The rule counted any lane reset since the readout start. A one-cycle lane reset during the
       hunt ended and the lane recovered and was released, and its clock stopped early in stride
       4. The underflow then reported a lane loss (5), where the same stop without the reset gave
       an error (4).
     - serious
     - A lane reset counts only if the top's synchronizer showed it within the 12 core cycles up
       to the failure. A reset reaches the failure 3 to 7 cycles after it falls.
     - ``error_cause`` (reset during the hunt, later stopped clock, code 4; reset in the window,
       code 5)
   * - D12
     - The rule said that an error followed by a lane reset in the same stride reports 4. A reset
       that fell up to one cycle after the error reached the lane's pins still gave 5, and the
       bench cannot see the cycle of an underflow.
     - minor
     - The rule gives 4 for an error that shows at the lane's pins before the reset falls, and
       either code within a cycle of it. The bench keeps the two at least 20 cycles apart.
     - ``error_cause`` (error, then a lane reset 20 cycles later, code 4)
   * - D13
     - "Next stride end" had no cut-off. A reset at R+321 gave stride 5 and one at R+323 gave
       stride 6, where the 1.0 bench expected 5.
     - minor
     - The interface note gives the cut-off as the top sees it, and the band of 4 cycles in which
       the stride depends on the lane clock's phase. The model allows either stride there.
     - ``lane_reset``, ``error_cause``

Release 1.2: the 1.125 GHz speed grade
--------------------------------------

The speed grade runs the core clock at 888 ps and each lane clock at 1.777 ns with the same RTL,
outlines, pins and bars. It was reviewed by a reviewer who had no part in it, with the
requirements, the plan, this specification and the grade's constraints. The grade keeps the 2:1
ratio of lane to core clock and every counter counts core cycles, so each cycle rule was worked
again with the 470 ps bounds and the insertion limit, which stay fixed in picoseconds and grow from
0.50 to 0.53 of a core cycle. What held: the 12-cycle release wait (a spread of 9.6 cycles between
readies at four samples of skew, 10.6 with a late synchronizer, against 11), the buffer's
occupancy (at most 14 of 16 entries in the in-specification runs of a copy of the RTL with 470 ps
on both Gray buses and a late synchronizer on each side, the same figure as at 941 ps and exactly
the assertion's limit at both clocks), the hunt time-out (7.1 marker periods), the stopped-clock
detection (a heartbeat edge every 4.0 core cycles against a threshold of 15, so the 262-cycle
limit stands), the flush handshake (about 29 cycles against 32 and 40), the decision latency
(44 cycles, 39.1 ns) and the port budgets, which the grade's layouts close. The rows below are
what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D14
     - A lane reset that falls 400 ps before a core edge may take its 470 ps bound to reach the
       top's synchronizer, which then shows it at the third edge, 2.45 cycles after the fall at
       888 ps, where the interface note said within 2 cycles. A reset that falls just after a
       lane edge reaches the lane's status pins about 6.2 cycles later, where the note said 3 to
       5. Both hold at 941 ps too. The rule itself holds, since the failure is seen at most 7.2
       cycles after the fall, inside the 12-cycle window.
     - minor
     - The interface note gives the third core edge and 3 to 7 cycles.
     - this review; no zero-delay run can show the phase
   * - D15
     - The grade's copy of the tree keeps the 1.0625 GHz clock figures in its documents, while
       its hand-off constraints read 888 and 1777 ps. At 562.5 MHz the eight lanes carry 4.5 GS/s,
       not 4.25, and 100 ppm is 0.178 ps of lane period.
     - minor
     - The integration notes have a section of the grade with its clocks, throughput and
       hand-off table. The grade's hand-off is read with that section, not with the copy's
       documents.
     - the integration notes, Release 1.2 section


Release 1.3: power recovery
---------------------------

The power recovery gates each register group of a tone on its own load cycle, the NCO settings
and the readout word on their writes, and each memory's clock on its chip enable (Clock gating in
release 1.3, in the specification). The plan was reviewed before its RTL patch, by a reviewer who
worked concrete cycles and figures through it with the released RTL. Rows 16 to 19 are that
review's. The plan's own subsection was then reviewed again in the same way, with the 1.1 RTL and a
lane simulation of it that was not kept, and rows D16 to D20 are what it found. What held: every
load cycle of the table against the 1.1 RTL (the first and last sample, the last advance in
R+1024 outside the window, weight swaps up to R+1021, snapshots up to R+1032, an early stop, a tone
decided in mid-window, back-to-back windows, NCO writes between windows, a core reset in
mid-window), the slot parity, every reset of a gated group, and the memory models, which ignore a
cycle with the chip enable low and hold their read data.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - One tone clock that opens once a sample loses control pulses. An even tone's ``clear``
       (R+1) and ``weight_swap`` (R+8m+5) and an odd tone's ``snapshot_load`` (R+64s+8) fall in
       closed cycles, and an even tone's mixer slot loads only in odd cycles.
     - serious
     - A gate for each register group, opened by the group's own condition or the reset, with
       the phase counted from R through the read slot's shift register.
     - the locked testbench on the patched RTL (every run, threshold_edges with its one-LSB
       cases among them) and on both final netlists; assertions ``slot_parity`` and
       ``add_source``
   * - 17
     - Moving the difference register onto the products' once-a-sample gate shifts each sum one
       sample later, and moving ``add`` and ``snapshot_load`` two cycles later makes tone 0's
       snapshot read at R+64s+10 see the previous stride.
     - serious
     - The difference has its own gate one cycle after the products'. Sums stay at R+8+2n and
       R+9+2n and snapshots at R+64s+8, and the interface note is unchanged.
     - the locked testbench; assertion ``add_source``
   * - 18
     - A gate in front of each memory clock pin adds 19 ps or more (an x1 gate driving 25 fF gives
       about 180 ps and 360 ps of slew) at sinks that are already the latest (about 491 ps),
       with 3.8 ps left under the 85 ps the margin allows. The balance scripts pad only the
       partition pins and the top's mean.
     - serious
     - Each memory's gate heads a branch of its own, sized for the macro's clock pin, and the
       balance and trim scripts give the memory pins their own target. The enables' setup at the
       gate and the memory inputs' hold are timed by the sign-off command.
     - own skew across the hierarchy (15 ps of margin), insertion to every memory clock pin,
       sign-off slack at the top
   * - 19
     - The unit goal (99.3 mW, 17.55 mW off) cannot be met from the logic alone. About 10 mW must
       come from the memory model's clock-pin energy, which the Liberty charges on every edge
       (22.87 mW in all, at most 14.30 mW recoverable with reads in 2 of 8 and 32 of 64 cycles).
     - serious
     - The goal stands on the sign-off figure. The record, the configuration and the README give
       the memory clocks' saving apart, as an estimate, beside the logic's own saving.
     - sign-off power at both levels; the breakdown table of the record
   * - D16
     - The plan's table gave the current weight's load as R+8m+5 for segment m+1. A gate built from
       that row for segments 1 to 127 never opens in R+1021, and samples 508 to 511 would use
       segment 126's weight.
     - minor
     - The row reads R+8m+5, taking segment m (m = 0 to 127). The RTL's gate opens on
       ``weight_swap`` itself.
     - the locked testbench (full 512-sample windows)
   * - D17
     - The plan named the weight memory among the registers that keep the free clock, and gated
       every memory in the next paragraph.
     - minor
     - The weight memory is taken out of that list.
     - this review
   * - D18
     - The plan said the mixer slot loaded in every cycle of an open tone in 1.1. The even slot
       loaded in R+5+2n only, the odd slot also in every cycle outside a window, and the read
       cycle R+1+2n is the lane's own, not the interface note's.
     - minor
     - The text gives the 1.1 cycles and names the read slot's shift register.
     - this review
   * - D19
     - The partition's worst 1.1 path (weight_current to real_product, 20.5 ps at SS) and the
       paths from the slot to the products and from the mixer input to its products now cross
       from one gated branch to another, with no common clock path to credit.
     - minor
     - The branches are left to the tree builder, and the paths are reported at the first
       layout and at sign-off.
     - sign-off slack of the partition; runs/worst_paths_lp.rst
   * - D20
     - The memory gates' enables come from long paths (``window_open`` from the decision unit to
       all four weight memories and the record memories, ``sync_rst_n`` from the northwest
       corner) and are now checked at the gate's clock pin, earlier than the memory's. 1.1 had
       132.0 ps of memory setup slack.
     - minor
     - The enables are reported at the first top layout. Should one miss, the read strobes can be
       registered a cycle ahead.
     - sign-off slack of the top

Release 1.4: spare base and a change in metal
---------------------------------------------

Release 1.4 puts groups of tied-off spare cells into release 1.3's routed levels and makes the
marker hunt limit 16,384 core cycles by rewiring them. The plan was reviewed, with the released
RTL, bench and scripts and the sign-off command's notes, by a reviewer who worked cases through it.
Rows 20 to 24 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Unchained spare scan flops fail the own checks: the scan tracer stops on any SDFH on no
       chain, the floorplan check's chain rule fails, and the netlist bench stops at the tracer
       before the eight-lane run.
     - serious
     - Every spare is named ``spare_*``. The checks exempt only unchained ``spare_*`` flops and
       gates whose clock pin is tied and whose outputs have no load, and print the count. A spare
       flop that a change chains is an ordinary member of its chain.
     - scan, floorplan and netlist-bench checks on the spare base (24 flops and 8 gates a partition,
       59 and 20 at the top); each fails on a clocked ``spare_*`` flop and on an unchained flop of
       another name (``make spare-checks``)
   * - 21
     - The frozen clock tree lists every cell with a clock pin, so each tied spare flop and gate
       reads as added and the spare configurations fail ``frozen``.
     - serious
     - ``except = ["spare_*"]`` with its reason in both spare configurations; in the change's the
       new sink alone is excepted.
     - ``frozen`` in the three configurations, with cells added, removed, resized and moved
   * - 22
     - Holding V4 and above fails with whole-net rerouting: the top's clock leaves run on M4 and
       M5, and an ECO stage that destroys and reroutes every net whose pins change brings the leaf,
       the scan enable, the split chain link and each freed tie net back with new V4 and M5
       shapes, and the router moves neighbours and trunks too.
     - serious
     - The stage adds M1 to M4 branches to existing nets and removes only the wiring that a moved
       pin frees; tie nets are routed on M2 and M3 in the spare base; the new flop joins its leaf
       at an M4 wire and the chain at a link with no wiring above M4; a dry run checks the edit
       first.
     - ``frozen`` with ``layers`` V4 to M9 and ``base_layers`` in the change's configuration;
       the stage's own count of nets changed above M4
   * - 23
     - Resynthesized, the change touches about 77 registers, since ``timed_out`` and ``settled``
       reach them all, against a few spare groups in reach of the deskew control. Written at its
       source it is six to eight gates and one flop.
     - serious
     - The edit is written at named nets of the routed netlist, checked in a dry run, and proved by
       ``equiv`` against the resynthesized RTL. The spare kinds it needs are counted against the
       groups in reach.
     - ``equiv`` and ``rtl`` of the change's configuration; the record's table of edit gates
       against spares
   * - 24
     - The skew across the hierarchy is 84.1 ps at SS and 84.9 ps at FF against 85 ps, so any
       moved clock wire breaks it: a rebuilt tree moved it 15 to 20 ps between builds, an ECO route
       moves clock wires in all eight partitions, and a new sink adds load to its leaf.
     - serious
     - Spares go into 1.3's routed databases with every clock net held during the tie routing, and
       no tree is rebuilt. The new flop takes a leaf at neither end of the skew at either corner.
     - own clock-arrival comparison of the spare base against 1.3 (within 0.041 ps, pending as
       not equal); flat skew at SS and FF on the changed top (84.1 and 84.9 ps)

Release 1.5: the compact derivative
-----------------------------------

Release 1.5 builds each weight memory of release 1.4 from two 256x64 halves and shrinks the top's
north band to their height, over release 1.4's spare partition. The plan was reviewed, with the
requirements, the derivative's locked limits, the released RTL, floorplan, clock and spare scripts,
their run records and the kit's memory views, by a reviewer who worked cases through it. Rows 25
to 27 are that review's. The plan was fixed before design work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - A rebuilt top tree against the project's 85 ps at both corners. Release 1.4 reads 84.1 ps
       at SS and 84.9 ps at FF; its FF pair is a top register late against a partition register,
       because the top's SLVT subtree keeps 67% of its SS delay at FF and the partitions' RVT tree
       56%, while the balance and the trim work at SS alone. The memory branch step would also
       re-parent and pad a gate shared by two halves twice.
     - serious
     - The top's tree and pads are built of the partitions' threshold class as far as the
       insertion limit allows, and the balance is checked at SS and FF. A gate with two memories
       is handled once and padded to its later clock pin.
     - flat skew at SS and FF on the derivative, with both sinks named (``runs/release_1_5.rst``)
   * - 26
     - The pair's orientation and gap do not follow from the plan. The 256x64 has its 139 signal
       pins on one 42 um edge on M4 and blocks M1 to M4, and the grid keeps 2 um round each
       memory. Both halves facing the middle turns one half's pins onto the other's back; pins
       facing outward puts the gate 16.7 um from each clock pin. The wider pair also stands over
       more of each lane's north pins, which cannot move.
     - serious
     - Pins face each other across a gap of about 12 um sized from the M3, M5 and M7 pitches (west
       half mirrored), the gate at the gap's north end beside both clock pins. The band below and
       beside each pair leaves the partitions' north pins their way out.
     - global route overflow near the pairs; the floorplan check's macro rules; the layout picture
   * - 27
     - Spares placed before the clock tree. The scan stitch during placement stops on a scan flop
       that is not a core clock register, a cover planned before the tree and its repairs misses
       cells added later (1.4's top was 27.3 um from a spare against 30), and tie nets routed with
       the design can climb above M3, which a later change holding V4 to M9 cannot free.
     - serious
     - Spares go in after the tree and its repair and before global routing, their tie nets are
       routed first on M2 and M3, and the 30 um rule is measured on the final layout.
     - spare distribution and tie net layers of the derivative's final DEF (``make compact-spares``)

   * - 28
     - A core reset mid-access. The memory enables and, from release 1.3, their clock gates'
       enables take the reset synchronizer's output, which falls asynchronously with
       ``core_rst_n``. A reset 10 to 30 ps before an edge with a weight read in a window, a record
       read or a write's memory cycle breaks the macro's enable setup and the gate's latch setup,
       so the macro can write part of a word or disturb the row it reads. The memories have no
       reset, so the word stays wrong. The reset's bound hides the path, and a zero-delay
       simulation shows a clean cancelled access.
     - critical
     - Release 1.4.1: a register on the core clock in the reset control holds the memories (the
       specification, Memories and scan), kept out of the chains and cleared by every scan clock
       edge. The reset's bound ends at the synchronizer's clear pins, so the enables are timed on
       ``core_clk``.
     - memory and clock gate models that check their Liberty timing, and the memory reset run
       (``make memory-reset``, failing on release 1.4's RTL); the worst paths to every chip enable
       and gate enable in flat timing (``runs/release_1_4_1.rst``)
