Runs
====

Each row is one run of the flow or of sign-off. Flow figures come from our stage report
(``flow/scripts/stage_report.tcl``): setup at the slow corner (SS), hold at the worse of SS and FF,
with the routed database's own extraction read for each corner. Sign-off rows give sign-off's own
figures, over both modes and all three corners. Area is the standard-cell area without fill and
taps, and at the top the memories and partitions add 50,109 um2 of macros (54,008 um2 from top-5
on). DRC counts the router's markers on flow rows and sign-off's DRC markers beyond a stock
block's on sign-off rows. Flat rows time the top with the routed partitions in one netlist.

All runs use the RTL and constraints of commit e5aae0e. The flow's clock-tree, routing, ECO and
view scripts of these runs came after that commit (marked e5aae0e+).

.. list-table::
   :header-rows: 1
   :widths: 10 9 16 7 6 7 7 6 8 8 16

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - commit
     - record
   * - lane-1
     - ``mru_lane``
     - GDS
     - 23.7
     - 0
     - 7.4
     - 0
     - 0
     - 3,628
     - e5aae0e+
     - ``lane_first_route.rst``
   * - lane-so1
     - ``mru_lane``
     - sign-off of lane-1: FAIL
     - 30.6
     - 0
     - -28.1
     - 0
     - 0
     - 3,628
     - e5aae0e+
     - ``lane_shift_hold.rst``
   * - lane-eco-a, b
     - ``mru_lane``
     - ECO, nothing changed
     -
     -
     -
     -
     -
     -
     - e5aae0e+
     - ``lane_shift_hold.rst``
   * - lane-eco-c
     - ``mru_lane``
     - GDS, shift repair alone
     - -7.9
     - -7.9
     - 10.8
     - 0
     - 0
     - 3,638
     - e5aae0e+
     - ``lane_shift_hold.rst``
   * - lane-2
     - ``mru_lane``
     - GDS, views
     - 23.7
     - 0
     - 10.8
     - 0
     - 0
     - 3,652
     - e5aae0e+
     - ``lane_shift_hold.rst``
   * - lane-so2
     - ``mru_lane``
     - sign-off of lane-2: FAIL
     - 30.6
     - 0
     - 10.6
     - 0
     - 0
     - 3,652
     - e5aae0e+
     - ``lane_shift_hold.rst``
   * - lane-so3
     - ``mru_lane``
     - sign-off of lane-2, recorded: FAIL
     - 30.6
     - 0
     - 10.6
     - 0
     - 0
     - 3,652
     - e5aae0e+
     - this page
   * - lane-3
     - ``mru_lane``
     - GDS, views, core resized
     - 20.5
     - 0
     - 10.1
     - 0
     - 0
     - 3,621
     - e5aae0e+
     - ``lane_utilization.rst``
   * - lane-so4
     - ``mru_lane``
     - sign-off of lane-3, recorded: FAIL
     - 25.7
     - 0
     - 9.8
     - 0
     - 0
     - 3,621
     - e5aae0e+
     - this page
   * - lane-so5
     - ``mru_lane``
     - sign-off of lane-3, recorded: PASS
     - 25.7
     - 0
     - 9.8
     - 0
     - 0
     - 3,621
     - e5aae0e+
     - this page
   * - top-1
     - ``sheratan_mru``
     - clock tree
     - 1.6
     - 0
     - 10.1
     -
     -
     - 3,080
     - e5aae0e+
     - ``top_clock_root.rst``
   * - top-2
     - ``sheratan_mru``
     - clock tree
     - 34.4
     - 0
     - 10.1
     -
     -
     - 3,066
     - e5aae0e+
     - ``top_clock_root.rst``
   * - top-3
     - ``sheratan_mru``
     - GDS
     - 24.4
     - 0
     - 11.0
     - 0
     - 0
     - 3,456
     - e5aae0e+
     - ``top_clock_root.rst``
   * - top-so1
     - ``sheratan_mru``
     - sign-off of top-3: FAIL
     - 33.2
     - 0
     - 10.7
     - 0
     - 0
     - 3,456
     - e5aae0e+
     - ``top_ir.rst``
   * - top-4
     - ``sheratan_mru``
     - GDS, denser grid
     - 29.8
     - 0
     - 10.6
     - 0
     - 0
     - 3,459
     - e5aae0e+
     - ``top_ir.rst``
   * - top-ir4
     - ``sheratan_mru``
     - sign-off of top-4, ``--only ir``: FAIL
     -
     -
     -
     -
     -
     - 3,459
     - e5aae0e+
     - ``top_ir.rst``
   * - flat-4
     - both, flat
     - timing of top-4 and lane-2
     - 23.4
     -
     - -1.5
     -
     -
     -
     - e5aae0e+
     - ``top_clock_root.rst``
   * - top-so2
     - ``sheratan_mru``
     - sign-off of top-4, stopped
     -
     -
     -
     -
     -
     - 3,459
     - e5aae0e+
     - this page
   * - top-5
     - ``sheratan_mru``
     - GDS, on lane-3
     - 33.8
     - 0
     - 9.5
     - 0
     - 0
     - 3,459
     - e5aae0e+
     - ``lane_utilization.rst``
   * - flat-5
     - both, flat
     - timing of top-5 and lane-3
     - 13.0
     -
     - 10.1
     -
     -
     -
     - e5aae0e+
     - ``top_clock_root.rst``
   * - top-so3
     - ``sheratan_mru``
     - sign-off of top-5, recorded: FAIL
     - 40.5
     - 0
     - 8.5
     - 0
     - 0
     - 3,459
     - e5aae0e+
     - ``top_ir.rst``

Sign-off runs without a record of their own:

- lane-so3 passed 26 checks and failed only ``faults``, whose command had no make rule yet. It
  wrote the partition's first row of ``signoff.csv``.
- lane-so4 passed 25 checks. ``bench`` failed because the design file gives ``scan_clk`` no
  period while the bench runs it at 10 ns, and ``faults`` stays open: the fault's copy of the
  project lacks ``build/mru_lane/place.def``, which its command reads. Its slack (25.7 ps setup,
  9.8 ps hold), clocks (189 ps latency, 51 ps skew, 34 ps port skew), DRC, LVS, crossings and IR
  drop (0.22% at the feed points) passed, and it renewed the partition's row of ``signoff.csv``.
- lane-so5 repeated lane-so4 after the design files gave ``scan_clk`` its period and the fault
  entry named the files it needs: SIGNOFF PASS, 28 checks passed, in both modes. It renewed the
  partition's row of ``signoff.csv``.
- top-so2 was stopped when the partition's core was resized, since its database was then out of
  date.
- top-so3 passed 24 checks, slack (40.5 ps setup, 8.5 ps hold), clocks (400 ps latency of the
  top's own registers, 12 ps skew, 5 ps port skew), DRC and LVS among them, and wrote the top's
  row of ``signoff.csv``. It failed ir (``top_ir.rst``) and levels, and bench, structure and
  mutants on design and bench files that were corrected while it ran. The RTL was then frozen with
  a change in ``mru_result_tx``, so the top's layout must be rebuilt from a new synthesis.

Open items are in ``signoff/pending``. The layout pictures ``mru_lane.png`` and
``sheratan_mru.png`` are drawn from the final DEF of lane-3 and top-5 (``make picture-mru_lane``,
``make picture-sheratan_mru``).
