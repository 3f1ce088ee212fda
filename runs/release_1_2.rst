Release 1.2: the 1.125 GHz speed grade
======================================

Release 1.2 re-implements both levels of release 1.1 with ``core_clk`` at 888 ps and each
``lane_rclk`` at 1.777 ns, in the same outlines, pins, partitions and memories. The RTL of 1.1 is
used unchanged. Everything that the grade changes is a patch under ``grades/1125/``, applied after
``eco/error_cause/`` to a copy of the tree in ``build/grade/1125/tree``, and built there by the
project's own rules (``mk/grade.mk``):

- ``10-constraints.patch``: the periods of both levels' functional constraints, and the
  partition's north budget split at 258/630 ps in place of 291/650 ps.
- ``20-designs.patch``: the design descriptions' clocks, and every testbench run at
  ``+period_ns=0.8889``.
- ``30-flow.patch``: setup repair past the period in the tree's hook, 30 ps in the partition and
  25 ps at the top.

Releases 1.0 and 1.1 are built as before, and ``make release`` compares their figures with
``runs/release_1.csv`` and ``runs/release_1_1.csv``.

Trial at placement
------------------

Synthesis met 888 ps in the partition by its own estimate (22,551 cells, 1 ps to spare). At
placement, before timing repair, the partition stood at -1.0 ps and the top at -37.4 ps. The top's
misses were port paths: ``tone_cut[56..63]`` and four ``scan_out`` ports. The tone-cut lines are
gated by the port hold of the reset controller after their flops, and that net spans the north
band to the pins at the east end::

    u_reset_ctrl.common_stage/QN  62.8   OR4x2  50.6  INVx4  21.0  ... load_slew8605  76.7
    _16359_ (AND2x2)  40.1  output500  21.1  rebuffer6635  42.9  tone_cut[63]  522.4 ps, required 485.0

Sizing and buffering repair such a path, so no RTL change was planned. At global route the first
full flow read +8.9 ps in the partition and +3.8 ps at the top, and both met at the final report.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 at 941 ps (worst slack, ps)
     - first layout at 888 ps (grade-1)
     - fix
     - final at 888 ps (grade-2, ``runs/worst_paths_1125.rst``)
   * - datapath, partition
     - 22.0 (mixers, logic depth)
     - +11.6 alone, -9.5 flat (integrator carry chains)
     - setup repair 30 ps past the period
     - 35.1 alone and flat
   * - datapath, top
     - 19.4 (gather to likelihood multiplier)
     - +9.8 (final report)
     - setup repair 25 ps past the period
     - 46.3
   * - port budget, top
     - 24.9 (``seq_valid``, clock skew)
     - -37.4 at placement (tone cut, before repair)
     - repair at the tree, then the same margin
     - 32.1
   * - gated clock
     - 20.5
     - inside the partition's figure above
     - as the partition's datapath
     - 41.5 flat
   * - hold
     - 9.8 to 10.7
     - 10.9 to 12.2
     - none needed
     - 10.0 to 10.7

Flat timing of the first layouts failed at -9.5 ps on ``u_lane_1/tone_sum[2].u_integrator.sum[31]``
while the partition alone read +20.5 ps on the same path. The two analyses differ by about 10 ps on
each of three cells of the carry chain (``_26186_``, ``_26190_`` and ``_26200_``): the flat session
times the inputs of those gates as switching together, and the partition's session does not. The
setup margin of the repair covers it. It cost 0.3% of cell area in the partition and 0.2% at the
top, and the SLVT share went down in the partition (9.7% to 8.5%).

Before and after
----------------

Sign-off figures are the sign-off command's own. 1.1 is run release-1.1 (commit 1c2bf7c); the grade
is runs grade-so-lane and grade-so-top (commit 59b4bbc, layouts grade-2) and grade-checks-2 for the
project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.125 GHz grade
   * - core clock period
     - 941 ps
     - 888 ps
   * - partition setup / hold (SS / FF)
     - +25.7 / +9.8 ps
     - +34.7 / +10.7 ps
   * - top setup / hold, ``func``
     - +23.9 / +10.7 ps
     - +40.8 / +10.0 ps
   * - top setup / hold, ``shift``
     - +357.7 / +10.7 ps
     - +146.8 / +10.3 ps
   * - flat ``func``, setup / hold
     - +17.0 / +10.1 ps
     - +34.7 / +10.6 ps
   * - flat ``shift``, setup / hold
     - +65.9 / +10.1 ps
     - +93.4 / +10.6 ps
   * - core clock skew across the hierarchy, SS / FF
     - 81.2 / 68.5 ps
     - 69.8 / 61.8 ps
   * - latest core clock register (limit 595 ps)
     - 498.7 ps
     - 497.2 ps
   * - lane clock, mean latency in the partition
     - 117 ps
     - 108 ps
   * - Gray buses, worst delay / spread at SS
     - 122.8 / 4.5 ps
     - 123.8 / 6.4 ps (``runs/gray_bus_1125.rst``)
   * - SLVT share, partition / top / unit
     - 9.7% / 3.3% / 8.9%
     - 8.5% / 6.2% / 8.3%
   * - synthesized cells, partition / top
     - 22,274 / 14,653
     - 22,551 / 14,787
   * - placed cells, partition / top
     - 24,699 / 28,325
     - 25,115 / 29,309
   * - utilization, partition / top
     - 64.4% / 47.2%
     - 65.6% / 47.2%
   * - wire length, partition / top
     - 98,203 / 390,014 um
     - 98,602 / 403,941 um
   * - static IR drop, partition / top
     - 0.22% / 1.30%
     - 0.24% / 1.16%
   * - power at TT with the workload, partition / top
     - 7.76 / 116.85 mW
     - 8.35 / 123.78 mW
   * - top scan chains 64 to 67
     - 925, 925, 889, 890
     - 907, 907, 907, 908

The own checks at the grade all passed in grade-checks-2: reset at both levels, scan through all
68 chains, SLVT, flat timing in both modes at SS and FF with the skew and insertion limits, the
hand-off constraint check, the clock-offset run on both final netlists at 888.9 ps (4.000 samples
of skew, lane periods 1777.62 to 1777.98 ps), and the Gray report. The partition's sign-off passed
29 checks and the top's 31, both faults of the partition and the Gray fault of the top caught in
the grade's copy.

Release run
-----------

``make release`` in a fresh clone of commit 9e50ddd with an empty build folder (run release-1.2,
126.2 minutes) ended::

    SIGNOFF PASS mru_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sheratan_mru: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sheratan_mru_error_cause: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS mru_lane_1125: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS sheratan_mru_1125: 32 passed; not applicable: antenna, rebuilt
    grade 1125 checks: PASS
    sign-off verdicts: ['PASS', 'PASS', 'PASS', 'PASS', 'PASS']
    figure comparison: PASS      (1.0 against runs/release_1.csv)
    figure comparison: PASS      (1.1 against runs/release_1_1.csv)

Every run was under ``--release``, and the grade's figures equal those of the table above (setup
+34.7 and +40.8 ps, hold +10.7 and +10.0 ps, flat +34.7 / +10.6 ps). The 1.1 and grade hand-offs
were written (20 files of the grade). The grade runs count one check more than grade-so-lane and
grade-so-top, since ``record``, which a ``--record`` run does not judge, passed here.

Also in this release
--------------------

- ``scripts/eco_plan.py`` no longer compares the ECO's netlist with the patched one; the ECO's GDS
  now stands only after the sign-off command's ``equiv`` passes on the ECO configuration.
- The ECO configuration plants ``error_cause_swapped``; the patched testbench catches it in
  ``lane_reset`` (run eco-faults-1). 1.1's layout and figures do not change.
- Review rows D14 and D15 (``doc/design_review.rst``): the error causes' latencies in the
  interface note were corrected.

What failed on the way
----------------------

- grade-1: flat timing at -9.5 ps in ``func`` at SS, above. Both levels passed their own analyses.
- The first sign-off of the grade's partition (grade-so-lane-0, on grade-1) passed every check but
  ``record``, since the run table had no row for the grade yet.

Not run or not checked
----------------------

- The memories' views are typical only, so every figure through them is an estimate, as in 1.1.
- No testbench run has cell delays, so the grade's bench runs are the 941 ps runs rescaled in
  time; they check the function at the grade, not its timing, which sign-off and flat timing do.
