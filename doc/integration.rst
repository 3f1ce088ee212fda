Sheratan-MRU integration notes
==============================

``sheratan_mru`` goes into the chip as one hard block with its eight lane partitions and eight
memories inside. The chip supplies its core clock, the eight recovered lane clocks and the scan
clock, drives it from the sequencer and the converter links, and takes its results and tone-cut
lines. Ports, packets and timing at the pins are given in the interface note, and behaviour in the
specification.

Outline and pins
----------------

We read the figures below from the top's abstract LEF (``build/sheratan_mru/views/sheratan_mru.lef``)
and its final DEF. The block is ``CLASS BLOCK``, origin at its lower left corner, with a die of
**603.936 x 209.520 um** (126,536.7 um2), as frozen with the RTL. Its abstract blocks M1 to M9
over the whole outline, so nothing of the chip routes over it.

Every signal pin is an M5 shape of 0.024 x 0.084 um at the north or the south edge; there are no
pins on the east or west edges. The eight partitions stand in one row along the south edge, and
partition k spans x = 12.096 + 73.872 k to 75.780 + 73.872 k um.

.. list-table:: Pin placement (529 signal pins)
   :header-rows: 1

   * - edge
     - pins
     - x (um)
   * - north, west end
     - ``core_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - 4.13, 5.14, 6.14, 7.15
   * - north, above partition k
     - ``tone_cut[8k+7:8k]``, then ``scan_in``, ``scan_out`` of chains 8k to 8k+7
     - within partition k's span (17.1 to 37.1 for k = 0)
   * - north, middle
     - ``seq_data``, ``seq_valid``, ``seq_ready``, ``core_rst_n``, ``scan_in``, ``scan_out`` of
       chains 64 to 67, ``res_ready``, ``res_valid``, ``res_data``
     - 275.8 to 328.1
   * - south, under partition k
     - ``rx_i``, ``rx_q``, ``rx_marker``, ``rx_valid``, ``lane_rclk``, ``lane_rst_n`` of lane k
     - 31.4 to 57.4 for k = 0, repeating every 73.872

Lane k's converter interface therefore leaves the south edge within 26 um, under its own
partition, and each lane's tone-cut lines leave the north edge above it.

Supply
------

One supply, ``VDD`` and ``VSS``, 0.7 V nominal (the views use 0.63 V at SS and 0.77 V at FF). The
pins are the M9 straps of the top's mesh, 1.6 um wide and running the full height of the core
(y = 2.151 to 207.369 um), one of each net every 5.4 um: 111 ``VDD`` straps from x = 6.06 um and
111 ``VSS`` straps from x = 3.36 um (left edges). Below them M8, M7 and M6 straps feed the
memories and the partitions' M5 straps.

The power analysis assumed the bump map that ``flow/scripts/bump_points.tcl`` writes
(``make bump-points``), since the requirements give none. Each net has a bump every 50 um in both
directions, ``VDD`` centred at (25 + 50 i, 25 + 50 j) um and ``VSS`` at (50 + 50 i, 50 + 50 j) um,
48 ``VDD`` and 44 ``VSS`` bumps in all. Each bump is a 16 um pad that lands on every M9 strap of
its net that it covers, two or three straps. A chip bump map sparser than this one needs the
analysis done again.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - pin
     - period
     - uncertainty setup / hold
   * - ``core_clk``
     - ``core_clk``, northwest corner
     - 941 ps (1.0625 GHz)
     - 28 / 8 ps
   * - ``lane_rclk_0`` to ``lane_rclk_7``
     - ``lane_rclk[7:0]``, south edge under each partition
     - 1,882 ps (531.25 MHz, +-100 ppm)
     - 56 / 8 ps
   * - ``scan_clk``
     - ``scan_clk``, north edge, west end
     - 10 ns (100 MHz)
     - 100 / 8 ps

The lane clocks are unrelated to the core clock and to each other; the only crossings are inside
the partitions, in each lane's elastic buffer. The figures below are clock arrivals from the pin,
with the 5% late derate at SS and the early derate at FF, on the layouts of the README's release
(flat-15 and release-1 for the whole hierarchy, the top's own timing for the partition pins,
release-1 inside the partition).

.. list-table:: Clock insertion
   :header-rows: 1

   * - clock
     - point
     - SS, late (ps)
     - FF, early (ps)
   * - ``core_clk``
     - each partition's ``core_clk`` pin
     - 280.5 to 285.2
     - 167.5 to 178.4
   * - ``core_clk``
     - the partition's registers, from its pin
     - 189 mean
     - 101 mean
   * - ``core_clk``
     - the top's own registers
     - 472.6 to 492.9
     - 276.3 to 288.8
   * - ``core_clk``
     - every register and memory of the block
     - 460.8 to 498.7 (limit 595)
     - 247.7 to 289.1
   * - ``lane_rclk_k``
     - partition k's ``lane_rclk`` pin
     - 3.3
     - 1.4
   * - ``lane_rclk_k``
     - the partition's registers, from its pin
     - 117 mean
     - 66 mean
   * - ``scan_clk`` (shift)
     - each partition's ``scan_clk`` pin, from the scan trunk
     - 257.5 to 340.9
     - 156.7 to 212.9
   * - ``scan_clk`` (shift)
     - each partition's ``core_clk`` pin, through the core tree
     - 285.5 to 290.2
     - 168.7 to 179.7
   * - ``scan_clk`` (shift)
     - the top's own registers
     - 477.6 to 498.0
     - 277.5 to 290.3

The skew of ``core_clk`` across the hierarchy, with the pessimism of the common path removed, is
81.2 ps at SS and 67.4 ps at FF against 100 ps (``runs/clock_skew.rst``). The partitions' pins are
held to within 3 ps of each other at SS by delay pads that are trimmed on the routed database; at
FF the unpadded far pair (lanes 6 and 7) comes 10 ps after the others.

We constrain two modes, each with its own SDC:

- ``func``: ``scan_mode`` and ``scan_en`` at 0, and ``scan_clk`` held low. The chip must hold
  ``scan_clk`` low in this mode, because the clock muxes would otherwise let it reach the flops.
- ``shift``: ``scan_mode`` and ``scan_en`` at 1, every flop on ``scan_clk``, and ``core_clk`` and
  every ``lane_rclk`` held low. Every port gets half the scan period each way. The lane data and
  the resets are asynchronous held inputs here, bounded at 470 ps like the resets in ``func`` and
  with no hold relation to ``scan_clk``: no scan flop samples the lane data in shift, and the resets
  only assert.

Both assume a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, and derate cells
and nets by 5% (the memories by 10%). In ``func`` the block takes the I/O budgets below, as input
or output delays after the clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, max / min
   * - ``seq_data``, ``seq_valid`` (in), ``seq_ready`` (out)
     - ``core_clk``
     - 470 / 0 ps
   * - ``res_ready`` (in), ``res_data``, ``res_valid`` (out)
     - ``core_clk``
     - 520 / 0 ps
   * - ``tone_cut`` (out)
     - ``core_clk``
     - 375 / 0 ps
   * - ``scan_in``, ``scan_out`` of chains 64 to 67 and of every chain 8k+1 to 8k+7
     - ``core_clk``
     - 470 / 0 ps
   * - ``scan_in[8k]``, ``scan_out[8k]``
     - ``lane_rclk_k``
     - 470 / 0 ps
   * - ``rx_i``, ``rx_q``, ``rx_marker``, ``rx_valid`` of lane k (in)
     - ``lane_rclk_k``, at the pin
     - 850 / 120 ps
   * - ``core_rst_n``, ``lane_rst_n[k]`` (in)
     - asynchronous
     - at most 470 ps to the synchronizer or the partition's pin

The ``core_clk`` and scan budgets count from the clock's arrival at a register of the top near the
mean insertion of its tree, as the hand-off constraints below write it out.

Hand-off constraints
--------------------

The SDC files of the hand-off read no file of ours. Where our sign-off constraints take a port
budget's clock reference from a procedure of the sign-off installation (``at_mean_arrival``, a
register near the mean arrival as ``-reference_pin``), the hand-off files count the budget from
that register's measured arrival as a number. ``make handoff-sdc`` measures the arrivals on each
level's final layout with its extracted parasitics, the clocks propagated and the derates applied,
one corner a session, and writes every level and mode.

Because the arrivals differ by corner, each file holds the slow, typical and fast figures in a
table headed ``CLOCK ARRIVALS`` and chooses them by the Tcl variable ``handoff_corner``, which must
be ``slow``, ``typical`` or ``fast`` and is ``slow`` when unset:

.. code-block:: tcl

   set handoff_corner fast
   read_sdc sheratan_mru.func.sdc

An input budget adds the late arrival to its ``-max`` delay and the early arrival to its ``-min``
delay. An output budget is a required time, so it takes the early arrival off its ``-max`` delay
and the late one off its ``-min`` delay. With a reference pin the timer also credits an output path
with the reconvergence pessimism of the clock path that its register shares with the reference
register, and a number carries no clock path. Every output budget therefore keeps the credit of the
part that all registers share, from the clock pin to the first branch, and a table headed
``PORT CREDITS`` sets the budget again for each port whose worst path sign-off credited with more,
with that port's own credit at each corner. A port's credit is its worst slack with the credit on
less its worst slack with it off, measured in the same session as the arrivals. Like the arrivals,
the credits belong to the layout that they were measured on.

``make handoff-sdc-check`` times each level, mode and corner once with the sign-off constraints and
once with the hand-off constraints. It fails if the worst setup or hold slack or the worst slack of
any port group differs by more than 1 ps, or, with the credit off, that of any input group or of
any output port less its written credit. On the 1.0 layouts (hsc-1) and the power recovery's
(lp-hsc-1) every compared slack agreed to 0.002 ps (``runs/handoff_sdc.rst``). The eight ``lane_rclk_k`` budgets of the top
count from the clock edge, since those clocks reach no register of the top's own.

Reset and start-up
------------------

From the interface note (Resets, Scan) and the specification (Resets and mode changes):

1. ``core_rst_n`` and ``lane_rst_n[k]`` are active low and asserted asynchronously. No order
   between them is required: the buffer's flush handshake leaves both pointers of a lane at zero
   whatever the widths and the order of the two resets.
2. While ``core_rst_n`` is low, ``seq_ready``, ``res_valid`` and every ``tone_cut`` are low at
   once. Its release goes through a synchronizer and an equal-depth pipeline of 5 core cycles.
3. After the release, ``seq_ready`` rises once every lane has flushed its buffer: within 40 core
   cycles when every lane clock runs, and at most 262 cycles after the release otherwise. A lane
   whose clock is stopped stays down, its qubits get error results, and the other lanes work. A
   beat offered before ``seq_ready`` rises is not taken.
4. A core reset clears every NCO setting to zero, so the sequencer writes the NCO settings again
   after each one. The memories have no reset: weights and test records survive a core reset and
   a scan session, and hold nothing defined after power-up until they are written.
5. ``lane_rst_n[k]`` resets lane k's recovered-clock domain alone; the lane is down until its
   flush completes.
6. ``scan_mode`` is static. To leave scan, assert ``core_rst_n`` before ``scan_mode`` falls and hold
   it for at least 16 ``core_clk`` cycles after.

Scan
----

The block has 68 scan chains on ``scan_in[67:0]`` and ``scan_out[67:0]``, all north-edge pins.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - domain in ``func``
   * - 8k (k = 0 to 7)
     - 455 in partition k
     - ``lane_rclk_k``
   * - 8k+1 to 8k+7
     - 479 or 480 in partition k
     - ``core_clk``
   * - 64 and 65
     - 925 in the top (889 in release 1.0)
     - ``core_clk``
   * - 66 and 67
     - 889 and 890 in the top
     - ``core_clk``

Every scan flop has an inverting output, so a chain of odd length (455, 479, 889, 925) returns the
complement of what was shifted in. Release 1.1 adds 72 scan flops to the top, 36 on each of chains
64 and 65, which keeps every chain of the top within 2% of their mean. The 16 flops of its new lane
reset synchronizers stay out of the chains, as the core reset synchronizer does. A scan session runs as follows:

1. Set ``scan_mode`` to 1 and keep it there for the whole session. Every flop then runs on
   ``scan_clk``, and the memories are held off: their contents cannot change.
2. Hold ``core_clk`` and every ``lane_rclk`` low.
3. Shift with ``scan_en`` at 1 at up to 100 MHz, and capture with ``scan_en`` at 0.
4. To leave scan, assert ``core_rst_n`` before ``scan_mode`` falls and hold it for at least 16
   ``core_clk`` cycles after. Release the lane resets as after power-up.

The weights and test records survive a scan session and need no reload. The NCO settings must be
written again, since the reset that ends the session clears them. ``make check-scan-LEVEL`` shifts
through every chain of the routed netlists and checks that the memories are unchanged.

Power
-----

The top's sign-off in release-1 measured 116.7 mW at TT for the workload run of the testbench
(every lane busy, all 64 qubits, readouts back to back), and 116.85 mW after the 1.1 ECO
(release-1.1). Of the 1.1 figure, 62.1 mW is the eight partitions at 7.76 mW each (each counted at
its own sign-off run's power), 46.0 mW the eight memories and 8.8 mW the top's own cells. The
sign-off counts each memory at its Liberty's own power on the workload plus the specification's
figure, which the configuration adds to each instance (4.0 mW for a 256x128 and 1.5 mW for a 32x46
macro). The memory Liberty charges 1.345 pJ on each edge of the clock pin whether or not the chip
enable is high, 2.86 mW a macro at 941 ps, so the eight memories count 22.0 mW added, 22.9 mW of
clock pin, 0.05 mW of switching at their pins and 1.0 mW of leakage. The memory figures rest on
that abstract model and are estimates. The static drop is 1.30% (9.1 mV) at the top with the bump
map of Supply, and 0.22% inside a partition fed at the top's via stacks, against shares of 2% and
1% of the 3% budget.

Release 1.1
-----------

Release 1.1 changes the top alone, as an ECO on its routed 1.0 database; the partitions are those
of 1.0. Every error beat now carries the cause of its error in bits 7:0, which 1.0 leaves at 0
(Error causes, in the interface note). Decision beats, the other fields, the tone-cut lines and the
timing of every beat are as in 1.0. For the integrator:

- Each ``lane_rst_n[k]`` also reaches a reset synchronizer of the top on the core clock, placed
  between the partitions' row and the north band. The lane reset budget of 470 ps applies to that
  path as well, and it has no hold relation: the functional constraints of 1.1 bound each lane
  reset from its port with ``set_max_delay -ignore_clock_latency``.
- Chains 64 and 65 are 36 flops longer (Scan).
- The lane reset bound now counts from the port, so it holds in a flat netlist as well, to the
  partition's synchronizer and to the top's.

``make release`` builds the 1.1 hand-off into ``build/eco/error_cause/handoff/``:

.. list-table:: Hand-off of release 1.1
   :header-rows: 1

   * - folder
     - files
     - source
   * - ``sheratan_mru/``
     - GDS, LEF, the six Liberty views, netlist, SPEF, SDC of both modes, as in the table below
     - the ECO's final database and extraction, with the patched constraints
   * - ``mru_lane/``
     - the same files of the partition
     - release 1.0, unchanged

The top's views and constraints are written by the same scripts as for 1.0, one session for each
mode and corner, from ``build/eco/error_cause/results/asap7/sheratan_mru/base/``.

Release 1.2: the 1.125 GHz speed grade
--------------------------------------

Release 1.2 adds a faster grade of the same block. It has the function of release 1.1 (error
causes included), the same outlines, pins, pin order, partitions and memories, so it drops into
the same chip floorplan. Placement and clock trees are its own. Its clocks differ from those given
above:

.. list-table:: Clocks of the 1.125 GHz grade
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 888 ps (1.125 GHz)
     - same insertion limit (595 ps) and skew limit (100 ps)
   * - ``lane_rclk[k]``
     - 1.777 ns (562.5 MHz, +-100 ppm)
     - two core cycles a sample as before, 4.5 GS/s over the eight lanes
   * - ``scan_clk``
     - 10 ns
     - unchanged

Every other budget at the pins is as above: lane data 120 to 850 ps after ``lane_rclk``,
sequencer 470 ps, results 520 ps, tone cut 375 ps, the 470 ps reset bounds. Inside the grade the
partition keeps 258 ps of the period at its north pins and the top gets 630 ps, where 1.0 split
291 and 650 ps. Decision latency stays 44 core cycles, which is 39.1 ns. At the grade's layouts
(runs grade-so-lane, grade-so-top and grade-checks-2) the latest core clock register is 497.2 ps
from the corner pin at SS, the skew across the hierarchy is 69.8 ps at SS and 61.8 ps at FF, and
the lane clock reaches the partition's registers after 108 ps on average. The top's static drop is
1.16% and its power at TT 123.8 mW with the workload (8.35 mW for each partition). The top's four
chains are 907 or 908 flops long.

The grade is built from a patched copy of the tree (``grades/1125/`` after ``eco/error_cause/``) in
``build/grade/1125/``. ``make grade-handoff`` (and ``make release``) writes its hand-off into
``build/grade/1125/build/handoff/``:

.. list-table:: Hand-off of the 1.125 GHz grade
   :header-rows: 1

   * - folder
     - files
     - source
   * - ``sheratan_mru/``
     - GDS (partitions merged), LEF, the six Liberty views, netlist, SPEF, SDC of both modes
     - the grade's top, final database and extraction, with the grade's constraints
   * - ``mru_lane/``
     - GDS, LEF, the six Liberty views at 888 ps, netlist, SPEF, SDC of both modes
     - the grade's partition

The files are those of the table below, written by the same scripts, one session for each mode
and corner. The grade's views must not be mixed with those of 1.0 or 1.1: the partition's timing
differs, and the top's tree is balanced to the grade's partition.

Release 1.3: power recovery
---------------------------

Release 1.3 is the 1.0625 GHz design with less power on the same workload. It has the
function of release 1.1 at every port (error causes included), the same clocks, budgets,
outlines, pins, pin order, partitions and memories, so it drops into the same chip floorplan in
place of 1.1. Placement and clock trees are its own. What changes for the integrator:

- Every register group of a tone, the NCO settings, the readout word, the mixer inputs and the
  next weights sit behind clock gates with their test enable on ``scan_en``, 77 a partition
  (specification, Clock gating in release 1.3). In ``shift`` every gate is open.
- Each memory's clock is gated by its chip enable. In ``shift`` the gate is open and the chip
  enable stays off, as before, so weights and test records still survive scan.
- The partition's core clock insertion is about 270 ps at SS, against 189 ps at 1.0, and the
  top's registers are balanced to it. A chip that reads the partition's views must take the
  release 1.3 views with the release 1.3 top.
- The workload draws 6.08 mW a partition and about 84 mW for the unit at TT (runs lp-so-lane and
  lp-so-top in ``runs/release_1_3.rst``). Of the 32.5 mW saved, about 19 mW is the memories'
  clock pins, which rest on the abstract memory model and are an estimate.

The power recovery is built from a patched copy of the tree (``lowpower/`` after
``eco/error_cause/``) in ``build/lp/``. ``make lp-handoff`` (and ``make release``) writes its
hand-off into ``build/lp/build/handoff/``:

.. list-table:: Hand-off of release 1.3
   :header-rows: 1

   * - folder
     - files
     - source
   * - ``sheratan_mru/``
     - GDS (partitions merged), LEF, the six Liberty views, netlist, SPEF, SDC of both modes
     - the power recovery's top, final database and extraction
   * - ``mru_lane/``
     - GDS, LEF, the six Liberty views, netlist, SPEF, SDC of both modes
     - the power recovery's partition

The files are written by the same scripts as below, one session for each mode and corner, and
must not be mixed with those of 1.0, 1.1 or 1.2. The release views were built by run release-1.3
(``make release`` in a fresh clone of commit 3b06318, ``runs/release_1_3.rst``).

Release 1.4: spare cells and a change in metal
------------------------------------------------

Release 1.4 is release 1.3 with spare cells in the base layers of both levels, so that a late
change can go into the metal masks alone, and with the first such change: the marker hunt limit
of 16,384 core cycles (interface note, Error causes). Function, clocks, budgets, outlines, pins,
pin order, partitions and memories are those of 1.3 otherwise, and placement and clock trees are
1.3's to the cell. Release 1.4.1 repairs it (below) and replaces it as the product.

The spares are groups of one cell of each kind below, tied off and spread by rule over each
level. Every logic cell of a partition has a spare within 15 um, and every logic cell of the
top's own logic (north band and channels) within 30 um. The mix follows the cells that release
1.1's error cause change added: inverters, AND-OR gates, NAND and NOR gates, an XNOR and scan
flops, with buffers for fanout.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - groups
     - cells of each group
     - cells in all
   * - ``mru_lane`` (in each of the eight instances)
     - 24
     - SDFHx1, INVx1, NAND2x1, NOR2x1, XNOR2x1 or XOR2x1, AOI22x1 or OAI22x1, AO22x1, BUFx2,
       BUFx4, an ICGx1 in every third group, and two TIELOx1
     - 224 spares and 48 tie cells, 1.1% of the placed cells
   * - ``sheratan_mru``
     - 59
     - the same
     - 551 spares and 118 tie cells, 2.3% of the top's placed cells

All are RVT and named ``spare_gN_KIND`` (``spare_gN_tie0`` and ``tie1`` for the tie cells). Every
input is on a tie net of its group, routed on M2 and M3 only, and every output is open. The spare
flops and clock gates are on no clock net and on no scan chain, and the scan description above
does not count them. ``doc/spares_mru_lane.csv`` and ``doc/spares_sheratan_mru.csv`` list every
spare with its cell and place (lower left corner, um, in the level's own coordinates), written by
``scripts/spare_table.py`` from the final layouts.

A change in metal alone is made as release 1.4's own change was:

1. Write the function change as patches under ``eco/NAME/`` and prove it on the RTL with the bench.
2. Write the logic edit at named nets of the routed netlist (``eco/hunt_limit/metal_edit.tcl`` is
   the example): the nets and their drivers, old drivers that move to new nets, and each new gate
   with the spare kinds it may take and its pin connections.
3. Call ``metal_change_rules`` (``mk/metal_change.mk``) with the edit, the database it starts
   from, the new flop's clock reference, the new nets' prefix and, for a flop on a chain, its scan
   link; a flop kept off the chains is listed for the scan checks, as release 1.4.1's is. Run the
   dry run (``make -C build/lp/tree hunt-dry-run`` for this change). It checks every named net and
   driver, lists the groups in reach and maps each gate onto the nearest free spare.
4. The stage rewires the spares, cuts back only the wiring that a moved pin frees, and routes each
   new connection as a branch on M1 to M4 to the nearest wire or pin of its net, with every other
   wire held. Wires and vias from V4 up do not change, nor does any cell or filler.
5. Sign off with a ``[frozen]`` table that keeps ``base_layers`` and the layers V4 to M9, and with
   the resynthesized patched RTL as the reference of the equivalence proof.

The hunt limit change uses one spare flop and seven spare gates of two groups near the deskew
control (``runs/release_1_4.rst``). The new flop holds the hunt timer's bit 13 and sits on the
timer's clock leaf. It is stitched into the top's chain 65 after ``u_deskew.hunt_timer[12]``. In
release 1.3 and the spare base the top's chains 64 to 67 hold 907, 907, 907 and 908 flops; chain 65
now holds 908, so it returns what was shifted in, not its complement, and the data of every flop
after the new one is inverted once more.

``make release-1.4-handoff`` (and ``make release``) writes release 1.4's hand-off into
``build/lp/build/handoff_1_4/``: for ``mru_lane`` the spare partition and for ``sheratan_mru`` the
changed top, each with GDS, LEF, the six Liberty views, netlist, SPEF, the SDC of both modes and
its spare table, written by the same scripts as below, one session for each mode and corner. The
spare partition's views replace 1.3's under the changed top; neither must be mixed with the views
of earlier releases.

Release 1.4.1: the memory hold on the core clock
------------------------------------------------

Release 1.4.1 is release 1.4 with one repair, made in metal alone on 1.4's routed top. In 1.4 the
memory enables and the enables of the memories' clock gates took the core reset synchronizer's
output directly, which falls asynchronously with ``core_rst_n``, so a core reset that fell within
a memory's setup window before an access could corrupt the addressed word. A register on the core
clock now holds them off (the specification, Memories and scan), and a core reset that falls at
any instant lets an access complete or never start. The pins, budgets, outlines, partition,
clock trees and chains are release 1.4's. The one new flop sits on the clock leaf of the reset
pipeline's first stage and on no scan chain, and the chip sees no change at its ports beyond the
rule for a write that a core reset meets (interface note, Requests that meet).

``make release-1.4.1-handoff`` (and ``make release``) writes the hand-off into
``build/lp/build/handoff_1_4_1/``: the spare partition as in 1.4, the repaired top with its GDS,
LEF, six Liberty views, netlist, SPEF, the SDC of both modes from the repair's constraints, its
spare table as the spare base placed it and the list of the spares that 1.4's change and this
repair took (``sheratan_mru.spares_used.txt``), and in ``doc/`` the interface note and
specification of the release, as the patches leave them.

Release 1.5: the compact derivative
-----------------------------------

Release 1.5 is release 1.4.1's function in a smaller top. Each weight memory is a pair of 256x64
halves (``fakeram_256x64``, 16.72 x 42 um), ``u_macro_low`` with bits 63:0 and ``u_macro_high``
with bits 127:64 of every word, on one address, enables and gated clock, so words, address map
and read latency are release 1.4's. The four 32x46 record memories stay. The partition is release
1.4's spare partition, views and all, so its pins, timing views and spare table are the same.

The top's die is **603.936 x 164.160 um** (99,142 um2) against the product's 603.936 x 209.520 um.
The partitions keep their places (partition k from x = 12.096 + 73.872 k um, on the south edge),
and every signal pin keeps its x position and edge. Only the north pins move, with the north
edge, 45.36 um down. The M9 straps run from y = 2.151 to 162.009 um at the same x positions, and
the assumed bump map on the same 50 um grid has 36 ``VDD`` and 33 ``VSS`` bumps. The pairs stand
at the north edge over the channels between lanes 2k and 2k+1, each 45.664 um wide with a
12.224 um routing gap between its halves.

The derivative has its own spares, put in after the clock tree (45 groups, 420 spares and 90 tie
cells, every logic cell of the top within 30 um of a group), with tie nets on M2 and M3 only, so
a later change in metal is made as release 1.4's was. ``make compact-handoff`` (and ``make
release``) writes the hand-off into ``build/compact/build/handoff_1_5/``: for ``mru_lane`` the
spare partition and for ``sheratan_mru`` the derivative's top, each with GDS, LEF, the six Liberty
views, netlist, SPEF, the SDC of both modes and its spare table. The derivative's views must not
be mixed with the product's: outline, memories and the top's timing differ.

The core clock's skew across the hierarchy is 89.4 ps at SS and 68.4 ps at FF, within the
specification's 100 ps but over the project's own 85 ps at SS (``signoff/pending``,
``runs/release_1_5.rst``); the latest register sees the clock at 571.4 ps.

Hand-off views
--------------

``make handoff`` builds both levels into ``build/handoff/LEVEL/``; ``make release`` runs the whole
sign-off under the release bars first. The rules depend on each level's final GDS, so from a clean
checkout they run the whole flow; when the layout is up to date they only write what is missing.
The timing views are written by ``flow/scripts/abstract.tcl`` from the final database and
extraction, one session for each mode and corner.

.. list-table:: ``build/handoff/sheratan_mru/`` (``mru_lane`` has the same files)
   :header-rows: 1

   * - file
     - what it is
     - caveats
   * - ``sheratan_mru.gds``
     - final layout, the partitions merged in
     - the memories are empty cells
   * - ``sheratan_mru.lef``
     - abstract: outline, pins, supply straps, M1 to M9 blocked
     -
   * - ``sheratan_mru_func_slow.lib``, ``_func_typical.lib``, ``_func_fast.lib``
     - timing models of ``func`` at SS 0.63 V, TT 0.70 V and FF 0.77 V
     - memory arcs from a typical view, so estimates
   * - ``sheratan_mru_shift_slow.lib``, ``_shift_typical.lib``, ``_shift_fast.lib``
     - timing models of ``shift``, with the scan ports and each chain on the clock pin that clocks it
     - as above
   * - ``sheratan_mru.v``
     - final netlist, with ``mru_lane`` and the memories as instances
     -
   * - ``sheratan_mru.spef``
     - parasitics of the top's own nets, from the router's extraction
     -
   * - ``sheratan_mru.func.sdc``, ``sheratan_mru.shift.sdc``
     - constraints of both modes, stand-alone (Hand-off constraints)
     - arrivals and output credits hold for this layout only

The release views were built by run release-1 (``make release`` in a fresh clone of commit a5eb737,
``runs/release_1.rst``); every figure in these notes is from the same layouts. The models carry no
driver on the inputs, no load on the outputs and zero source latency on the clocks: the chip's own
drivers, loads and clock arrival apply. The top reads each partition's model of the same mode. For
timing through the hierarchy, read both netlists with their SPEF (the partition's once for each of
``u_lane_0`` to ``u_lane_7``) as ``flow/scripts/flat_timing.tcl`` does. The memories' LEF and
Liberty files are the kit's ``fakeram_256x128`` and ``fakeram_32x46``, which the hand-off does not
copy.

Estimates and assumptions
-------------------------

- Every figure through the memories rests on their typical Liberty view, which serves all three
  corners with a 10% derate (early 0.90, late 1.10) in place of the 5% of the rest.
- The memories have no layout, so the GDS keeps them as empty cells, and their power is the
  specification's figure.
- The bump map, and with it the IR drop figures, is our assumption.
- The timing models leave out path exceptions with ``-through`` or ``-to`` (the tool warned at every
  corner), so they may be tighter than the netlist.

Known weaknesses
----------------

- The skew across the hierarchy is now set by the partitions' own tree: their gated integrator
  registers come about 30 ps after their earliest registers, and the derates count on some 300 ps of
  tree that two partitions do not share. The margin is 18.8 ps at SS.
- In release 1.0, the top's reset bound ``set_max_delay -to u_lane_k/lane_rst_n`` names a
  hierarchical pin and matches no path in a flat netlist, so flat timing checks the lane resets only
  as recovery on their lane clock. Each level bounds its own half: the top from the port to the
  partition's pin, the partition from its pin to its synchronizer. Release 1.1 bounds each lane
  reset from the port alone.
- Hold at the partitions' boundary is timed by the models at the top and by flat timing; the
  worst hold paths of every level are scan links straight from Q to SI, at 10 to 15 ps, close to
  the 10 ps margin of hold repair (``runs/worst_paths.rst``).

Sign-off state
--------------

The README's table of targets gives the sign-off verdict of each level with its run and commit,
and ``signoff/pending`` lists whatever is still open. Only a run that ends in SIGNOFF PASS at both
levels and on the ECO's top (``signoff/sheratan_mru_error_cause.toml``), with the project's own
checks passing (``make signoff``), signs the design off.
