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
the partitions. ``core_clk`` insertion inside the block is up to 495 ps (late derate, across the
hierarchy, on layout top-10), against the limit of 595 ps.

We constrain two modes, each with its own SDC:

- ``func`` (``sheratan_mru.func.sdc``): ``scan_mode`` and ``scan_en`` at 0, and ``scan_clk`` held
  low. The chip must hold ``scan_clk`` low in this mode, because the clock muxes would otherwise
  let it reach the flops.
- ``shift`` (``sheratan_mru.shift.sdc``): ``scan_mode`` and ``scan_en`` at 1, every flop on
  ``scan_clk``, and ``core_clk`` and every ``lane_rclk`` held low. Every port gets half the scan
  period each way. The lane data and the resets have no hold relation to ``scan_clk``: the tester
  must hold the lane data steady or let them change freely, since no scan flop samples them, and
  the resets only assert in this mode.

Both assume a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, and derate cells
and nets by 5% (the memories by 10%). In ``func`` the block takes the I/O budgets below, as
input or output delays after the clock; the full list is in the SDC.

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
   * - ``rx_i``, ``rx_q``, ``rx_marker``, ``rx_valid`` of lane k (in)
     - ``lane_rclk_k``
     - 850 / 120 ps
   * - ``core_rst_n``, ``lane_rst_n[k]`` (in)
     - asynchronous
     - at most 470 ps to the synchronizer or the partition's pin

The ``core_clk`` and scan budgets are taken from the clock's arrival at a register near the
block's mean insertion (``-reference_pin``), through ``at_mean_arrival``, which both SDC files get
from ``source /opt/signoff/sdc.tcl``. That file belongs to our sign-off installation and is not in
the hand-off, so an integrator without it must replace those lines with a clock reference of their
own.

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

Hand-off views
--------------

``make handoff`` builds both levels into ``build/handoff/LEVEL/``; ``make handoff-sheratan_mru``
or ``make handoff-mru_lane`` builds one. The rules depend on each level's final GDS, so from a
clean checkout they run the whole flow first; when the layout is up to date they only write the
missing views and copy. The timing views are written by ``abstract.tcl`` from the final database
and extraction, one session a corner, into ``build/LEVEL/views/`` (the top's apart from the
partition's, which the top's layout reads).

.. list-table:: ``build/handoff/sheratan_mru/``
   :header-rows: 1

   * - file
     - contents
   * - ``sheratan_mru.gds``
     - final layout, the partitions merged in; the memories are empty cells (below)
   * - ``sheratan_mru.lef``
     - abstract: outline, pins, supply straps, M1 to M9 blocked
   * - ``sheratan_mru_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS 0.63 V, TT 0.70 V, FF 0.77 V, each read with the memories' and the
       partition's view of the same corner
   * - ``sheratan_mru.v``
     - final netlist of the top, with ``mru_lane`` and the memories as instances
   * - ``sheratan_mru.spef``
     - parasitics of the top's own nets
   * - ``sheratan_mru.func.sdc``, ``sheratan_mru.shift.sdc``
     - constraints of both modes, as above

``build/handoff/mru_lane/`` holds the same files for the partition. How we read them:

- For the chip floorplan and block-level timing, the LEF and one Liberty view a corner. The models
  come from ``func`` only, with the block's outputs unloaded, no driver on its inputs and zero
  source latency on its clocks: the chip's own drivers, loads and clock arrival apply. ``scan_clk``,
  ``scan_en`` and ``scan_mode`` carry no arcs.
- For ``shift``, and for timing through the hierarchy, the netlists of both levels with their
  SPEF (the partition's read once for each of ``u_lane_0`` to ``u_lane_7``), the kit's cell and
  memory views, and the SDC of the mode, as ``flow/scripts/flat_timing.tcl`` does.
- For the memories, the kit's ``fakeram_256x128`` and ``fakeram_32x46`` LEF and Liberty files,
  which the hand-off does not copy.

Estimates
---------

- Every figure through the memories: they have a typical Liberty view only, which serves all three
  corners with a 10% derate (early 0.90, late 1.10) in place of the 5% of the rest. The top's slow
  and fast views therefore carry estimated memory timing.
- The memories have no layout, so the GDS keeps them as empty cells. Their power (4.0 mW for each
  256x128 and 1.5 mW for each 32x46) is the specification's figure.
- The bump map, and with it the IR drop figures.
- The partition's timing models: the tool warned, for each corner, that the model leaves out path
  exceptions with ``-through`` or ``-to`` and may be too tight.

Sign-off state
--------------

The README's table of targets gives the sign-off verdict of each level with its run and commit,
and ``signoff/pending`` lists whatever is still open. Only a run that ends in SIGNOFF PASS at both
levels, with the project's own checks passing (``make signoff``), signs the design off. The views
above are written from the layout of the runs that the README names.
