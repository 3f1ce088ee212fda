Runs
====

Each row is one run of the flow or of sign-off. Flow figures come from our stage report
(``flow/scripts/stage_report.tcl``): setup at the slow corner (SS), hold at the worse of SS and FF,
with the routed database's own extraction read for each corner. Sign-off rows give sign-off's own
figures, over both modes and all three corners. Area is the standard-cell area without fill and
taps, and at the top the memories and partitions add 50,109 um2 of macros (54,008 um2 from top-5
on). DRC counts the router's markers on flow rows and sign-off's DRC markers beyond a stock
block's on sign-off rows. Flat rows time the top with the routed partitions in one netlist.

Runs up to top-so3 use the RTL and constraints of commit e5aae0e, with clock-tree, routing, ECO
and view scripts that came after it (marked e5aae0e+). Runs from lane-4 and top-6 on use the
frozen RTL (e603415). A commit marked with + had uncommitted flow changes that its record
describes and a later commit holds.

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
   * - lane-4
     - ``mru_lane``
     - GDS, frozen RTL
     - 20.5
     - 0
     - 10.1
     - 0
     - 0
     - 3,617
     - a0a32a1
     -
   * - lane-so6
     - ``mru_lane``
     - sign-off of lane-4: FAIL
     - 25.7
     - 0
     - 9.8
     - 0
     - 0
     - 3,618
     - 856b64c
     -
   * - top-6
     - ``sheratan_mru``
     - GDS, frozen RTL, old grid
     - 34.0 (flow)
     -
     -
     -
     -
     -
     - 17f6243
     - ``top_ir.rst``, ``flat_timing.rst``
   * - top-ir6
     - ``sheratan_mru``
     - ``--only ir`` on top-6: FAIL
     -
     -
     -
     -
     -
     -
     - 17f6243
     - ``top_ir.rst``
   * - top-7
     - ``sheratan_mru``
     - GDS, new grid
     - 37.3 (flow)
     -
     -
     - 0
     - 0
     -
     - 17f6243+
     - ``top_ir.rst``
   * - top-ir7
     - ``sheratan_mru``
     - ``--only ir`` on top-7: 1.15%
     -
     -
     -
     -
     -
     -
     - 17f6243+
     - ``top_ir.rst``
   * - top-8, 9
     - ``sheratan_mru``
     - GDS, scan clock trunk
     - 32.6, 15.5 (flow)
     -
     -
     - 0
     - 0
     -
     - 17f6243+
     - ``flat_timing.rst``
   * - top-10
     - ``sheratan_mru``
     - GDS, trunk with delay pads
     - 52.0
     - 0
     - 10.0
     - 0
     - 0
     - 3,554
     - a0a32a1
     - ``flat_timing.rst``
   * - flat-10
     - both
     - flat timing of lane-4 and top-10: PASS
     - 20.5
     - 0
     - 10.0
     -
     -
     -
     - a0a32a1
     - ``flat_timing.rst``
   * - lane-so7
     - ``mru_lane``
     - sign-off of lane-4, recorded: PASS
     - 25.7
     - 0
     - 9.8
     - 0
     - 0
     - 3,618
     - 3302a76
     -
   * - top-11
     - ``sheratan_mru``
     - GDS, trunk nets renamed
     - 52.0
     - 0
     - 10.0
     - 0
     - 0
     - 3,554
     - 861d1ee
     - ``flat_timing.rst``
   * - top-so5
     - ``sheratan_mru``
     - sign-off of top-11, recorded: PASS
     - 61.6
     - 0
     - 9.9
     - 0
     - 0
     - 3,555
     - 861d1ee
     -
   * - flat-11
     - both
     - flat timing of lane-4 and top-11: PASS
     - 20.5
     - 0
     - 10.0
     -
     -
     -
     - 861d1ee
     - ``flat_timing.rst``
   * - lane-5
     - ``mru_lane``
     - GDS, frozen outline as coordinates
     - 20.5
     - 0
     - 10.1
     - 0
     - 0
     - 3,618
     - bbdd61c
     -
   * - lane-6
     - ``mru_lane``
     - GDS, shift clocks named by pin
     - 20.5
     - 0
     - 10.1
     - 0
     - 0
     - 3,618
     - 607f2e2
     -
   * - lane-so8
     - ``mru_lane``
     - sign-off of lane-6, ``--release``: PASS
     - 25.7
     - 0
     - 9.8
     - 0
     - 0
     - 3,618
     - 607f2e2
     -
   * - top-12
     - ``sheratan_mru``
     - GDS, clock pads on estimates
     -
     -
     -
     - 0
     - 0
     -
     - 607f2e2+
     - ``clock_skew.rst``
   * - flat-12
     - both
     - flat timing of lane-6 and top-12: FAIL
     - -45.0
     -
     - 10.0
     -
     -
     -
     - 607f2e2+
     - ``clock_skew.rst``
   * - top-13
     - ``sheratan_mru``
     - GDS, pads trimmed on the routed database
     - 50.7
     - 0
     - 12.3
     - 0
     - 0
     -
     - 607f2e2+
     - ``clock_skew.rst``
   * - flat-13
     - both
     - flat timing of lane-6 and top-13: PASS
     - 20.5
     - 0
     - 0.8
     -
     -
     -
     - 607f2e2+
     - ``clock_skew.rst``
   * - top-14
     - ``sheratan_mru``
     - GDS, middle pads at the top's root
     - 23.4
     - 0
     - 12.5
     - 0
     - 0
     -
     - 607f2e2+
     - ``clock_skew.rst``
   * - flat-14
     - both
     - flat timing of lane-6 and top-14: FAIL
     - 20.5
     - 0
     - -5.1
     -
     -
     -
     - 607f2e2+
     - ``clock_skew.rst``
   * - top-15
     - ``sheratan_mru``
     - GDS, target 200 ps
     - 18.8
     - 0
     - 13.0
     - 0
     - 0
     - 3,543
     - 3b767a7
     - ``clock_skew.rst``
   * - flat-15
     - both
     - flat timing of lane-6 and top-15 with the hand-off SDC: PASS
     - 19.4
     - 0
     - 10.1
     -
     -
     -
     - ce3c35a
     - ``clock_skew.rst``
   * - top-so6
     - ``sheratan_mru``
     - sign-off of top-15, ``--release``: FAIL (record only)
     - 23.2
     - 0
     - 12.7
     - 0
     - 0
     - 3,543
     - 4d39b82
     -
   * - release-1
     - both
     - ``make release`` in a fresh clone: PASS at both levels, own checks PASS
     - 23.2
     - 0
     - 9.8
     - 0
     - 0
     - 3,543
     - a5eb737
     - ``release_1.rst``
   * - eco-1
     - top ECO
     - ``make eco-layout`` on top-15: routed, filled, GDS; 456 cells added, 26 removed, none moved
     - 17.0
     - 0
     - 11.4
     - 0
     - 0
     - 3,604
     - 5303094
     - ``release_1_1.rst``
   * - eco-so1
     - top ECO
     - sign-off with ``--record``: PASS, 30 checks
     - 23.9
     - 0
     - 10.7
     - 0
     - 0
     - 3,604
     - 5303094
     - ``release_1_1.rst``
   * - release-1.1a
     - all
     - ``make release`` in a fresh clone: 1.0 PASS at both levels, ECO's own checks PASS, ECO's
       sign-off FAIL (no design description)
     - 23.2
     - 0
     - 9.8
     - 0
     - 0
     - 3,604
     - df2e075
     - ``release_1_1.rst``
   * - release-1.1
     - all
     - ``make release`` in a fresh clone: PASS at both levels and on the ECO's top, own checks PASS, 1.0's figures equal release-1's
     - 23.2
     - 0
     - 9.8
     - 0
     - 0
     - 3,604
     - 1c2bf7c
     - ``release_1_1.rst``
   * - grade-1
     - ``mru_lane`` 1.125 GHz
     - GDS and views, 888 ps, 1.0 settings (flow final report)
     - 11.6
     - 0
     - 12.2
     - 0
     - 0
     - 3,701
     - 879aecd
     - ``release_1_2.rst``
   * - grade-1
     - ``sheratan_mru`` 1.125 GHz
     - GDS, 888 ps, 1.0 settings (flow final report); flat timing FAIL at -9.5 ps
     - 9.8
     - 0
     - 10.9
     - 0
     - 0
     - 58,012 with macros
     - 879aecd
     - ``release_1_2.rst``
   * - grade-so-lane-0
     - ``mru_lane`` 1.125 GHz
     - sign-off on grade-1: 29 checks passed, ``record`` failed (no row yet)
     - 16.8
     - 0
     - 12.5
     - 0
     - 0
     - 3,671
     - 879aecd
     - ``release_1_2.rst``
   * - grade-2
     - ``mru_lane`` 1.125 GHz
     - GDS and views, setup repaired 30 ps past the period
     - 33.0
     - 0
     - 10.6
     - 0
     - 0
     - 3,713
     - 59b4bbc
     - ``release_1_2.rst``
   * - grade-2
     - ``sheratan_mru`` 1.125 GHz
     - GDS, setup repaired 25 ps past the period
     - 36.3
     - 0
     - 10.3
     - 0
     - 0
     - 58,113 with macros
     - 59b4bbc
     - ``release_1_2.rst``
   * - grade-so-lane
     - ``mru_lane`` 1.125 GHz
     - sign-off with ``--record`` on grade-2: PASS, 29 checks
     - 34.7
     - 0
     - 10.7
     - 0
     - 0
     - 3,683
     - 59b4bbc
     - ``release_1_2.rst``
   * - grade-so-top
     - ``sheratan_mru`` 1.125 GHz
     - sign-off with ``--record`` on grade-2: PASS, 31 checks
     - 40.8
     - 0
     - 10.0
     - 0
     - 0
     - 3,691
     - 59b4bbc
     - ``release_1_2.rst``
   * - release-1.2
     - all
     - ``make release`` in a fresh clone: PASS at both levels of 1.0, on 1.1's ECO top and at both
       levels of the 1.125 GHz grade, own checks PASS, 1.0's and 1.1's figures equal their releases'
     - 40.8
     - 0
     - 10.0
     - 0
     - 0
     - 3,691
     - 9e50ddd
     - ``release_1_2.rst``

   * - release-1.3
     - all
     - ``make release`` in a fresh clone: PASS at both levels of 1.0, on 1.1's ECO top, at both
       levels of the 1.125 GHz grade and at both levels of the power recovery, own checks PASS,
       1.0's, 1.1's and 1.2's figures equal their releases' (figures: the power recovery's top)
     - 40.0
     - 0
     - 7.4
     - 0
     - 0
     - 3,636
     - 3b06318
     - ``release_1_3.rst``
   * - lane-spares-so-1
     - ``mru_lane`` spare base
     - sign-off with ``--record`` on spares-2: PASS, 29 checks
     - 20.6
     - 0
     - 10.3
     - 0
     - 0
     - 3,716
     - bfed110
     - ``release_1_4.rst``
   * - top-spares-so-1
     - ``sheratan_mru`` spare base
     - sign-off with ``--record`` on spares-2: PASS, 31 checks
     - 40.0
     - 0
     - 7.4
     - 0
     - 0
     - 3,718
     - bfed110
     - ``release_1_4.rst``
   * - hunt-so-1
     - ``sheratan_mru`` hunt limit change
     - sign-off with ``--record`` on hunt-3: PASS, 31 checks
     - 40.0
     - 0
     - 7.4
     - 0
     - 0
     - 3,718
     - 5c8d514
     - ``release_1_4.rst``
   * - lane-spares-so-2
     - ``mru_lane`` spare base
     - sign-off under ``--release`` on spares-2: PASS, 30 checks
     - 20.6
     - 0
     - 10.3
     - 0
     - 0
     - 3,716
     - 00feeca
     - ``release_1_4.rst``
   * - top-spares-so-3
     - ``sheratan_mru`` spare base
     - sign-off under ``--release`` on spares-2: PASS, 32 checks
     - 40.0
     - 0
     - 7.4
     - 0
     - 0
     - 3,718
     - 00feeca
     - ``release_1_4.rst``
   * - hunt-so-2
     - ``sheratan_mru`` hunt limit change
     - sign-off under ``--release`` on hunt-3: PASS, 32 checks
     - 40.0
     - 0
     - 7.4
     - 0
     - 0
     - 3,718
     - 00feeca
     - ``release_1_4.rst``
   * - release-1.4
     - all
     - ``make release`` in a fresh clone: PASS for all ten configurations (1.0, 1.1's ECO top, the
       grade, the power recovery, the spare base and the changed top), own checks PASS but the
       spare base's clock arrival comparison (pending), 1.0's to 1.3's figures equal their
       releases' (figures: the changed top)
     - 40.0
     - 0
     - 7.4
     - 0
     - 0
     - 3,718
     - 546e385
     - ``release_1_4.rst``
   * - compact-b1
     - ``sheratan_mru`` compact derivative
     - GDS, release 1.4's clock tree and pads on the derivative's floorplan; flat skew 87.2 ps SS,
       76.4 ps FF (limit 85)
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - not kept
     - 85b1134+
     - ``release_1_5.rst``
   * - compact-2
     - ``sheratan_mru`` compact derivative
     - GDS, top subtree RVT from the leaves on the estimates; flat skew 99.1 / 66.9 ps
     - 33.8
     - 0
     - not kept
     - 0
     - 0
     - not kept
     - 85b1134+
     - ``release_1_5.rst``
   * - compact-3
     - ``sheratan_mru`` compact derivative
     - GDS, and RVT levels on the extracted wires, ties first on M2 and M3; flat skew 90.1 / 68.4 ps
     - not kept
     - 0
     - not kept
     - 1
     - 0
     - not kept
     - 85b1134+
     - ``release_1_5.rst``
   * - compact-4
     - ``sheratan_mru`` compact derivative
     - GDS, and single buffers of the next level: the released layout; flat skew 89.4 / 68.4 ps,
       latest 571.4 ps
     - 44.5
     - 0
     - +7.4 (flat, FF)
     - 1
     - 0
     - 3,990
     - 85b1134
     - ``release_1_5.rst``
   * - compact-5
     - ``sheratan_mru`` compact derivative
     - GDS, pin targets offset from compact-4's flat timing; flat skew 94.7 / 67.1 ps; not kept
     - 39.8
     - 0
     - not kept
     - 1
     - 0
     - not kept
     - 85b1134+
     - ``release_1_5.rst``
   * - memhold-1
     - ``sheratan_mru`` memory hold repair
     - GDS, metal edit on release 1.4's top (three spares, three branches and three new nets on
       M2 to M4); flat skew 84.1 / 84.9 ps, latest 571.3 ps, as 1.4
     - 40.0
     - 0
     - +9.2 (flat, FF)
     - not run (held routing)
     - 0
     - 3,718
     - 4e52b34
     - ``release_1_4_1.rst``
   * - compact-6
     - ``sheratan_mru`` compact derivative
     - GDS, laid out again with the memory hold; flat skew 86.5 / 69.5 ps, latest 564.0 ps; one
       logic cell 32.7 um from a spare
     - 29.1
     - 0
     - +3.6 (flat, FF)
     - 1
     - 0
     - 3,624
     - 4e52b34
     - ``release_1_4_1.rst``
Sign-off runs without a record of their own:

- spares-1 and spares-2 built release 1.4's spare base in ``build/lp/build`` (``release_1_4.rst``).
  spares-1 (first sites, clock nets held): a sign-off of its partition passed every check but
  ``record`` (no row yet), and the clock arrivals moved up to 0.72 ps from 1.3's (flat_spares,
  against flat_base13, the release 1.3 layouts timed again). spares-2: sites and ties kept 0.22 um
  from the clock wires on M1 to M3, arrivals within 0.041 ps. Two more trials of the keep-out under
  and over the clock wires could not route the ties (158 and 227 violations).
- hunt-1 to hunt-3 made the change on the spare base's top. hunt-1 (the first edit, on spares-1):
  ``frozen`` and ``equiv`` passed (hunt-try-1), and flat setup was -30.6 ps at SS, sign-off -11.9
  ps (hunt-slack-1), on the time-out path through a spare AO22. hunt-2 (the second edit, on
  spares-2): the final report stopped on an open ``net6424`` (two branches to one pin). hunt-3: the
  layouts of hunt-so-1.
- spares-checks-1 ran the spare base's own checks on spares-2 before two fixes (an unquoted make
  argument stopped every check after its first; the clock gate check counted the spare gates);
  spares-checks-2 passed all but the clock arrival comparison (``signoff/pending``).
  hunt-checks-1 passed every check of the change.
- ci-14 ran ``.ci/run`` in a clean clone of e870ddf with an empty HOME: 12 of 12 steps passed in
  9.4 minutes, two steps side by side (the partition's flow 54 s, the top's function step with
  mutants 502 s, the change's lock, design and bench 42 s). A first start on 37cb2d1 failed the
  partition's flow at once: the stock flow's rules ran under the side-by-side job server (fixed in
  e870ddf).
- lane-spares-so-2 ran the spare partition's configuration under ``--release`` at 00feeca on
  spares-2: SIGNOFF PASS, 30 checks, every figure equal to lane-spares-so-1's row.
  top-spares-so-2 started with it, side by side, under ``--release``: 30 checks passed, but
  ``levels`` found no run of the partition's own for its GDS and ``record`` read 35.654 mW against
  84.335, because the partition's run folder was emptied when both started, so the top took none
  of the partitions' power. A top's run must start after its partition's (``make signoff`` runs
  them in that order); top-spares-so-3 ran it again after lane-spares-so-2 and passed, 32 checks.
  hunt-so-2, started after lane-spares-so-2, passed 32 checks under ``--release``.
- spares-3 and hunt-4 rebuilt the spare base and the change from the scripts of 9d85296 (``make -C
  build/lp/tree spares hunt-layout``, 102 s): all three final DEFs are identical to those of
  spares-2 and hunt-3 but for their header comments.
- release-1.4a started ``make release`` on 98801ae in a fresh clone with an empty build folder.
  The three partitions' sign-offs passed, but three top sign-offs (1.0's, the grade's and the power
  recovery's) each started with 24 GB free within six minutes and later peaked together: the
  kernel killed 1.0's top run for lack of memory (``Killed``, exit 137) 16 minutes in. It was
  stopped; 546e385 admits a sign-off by its expected peak beside those still running (at most two
  tops), and release-1.4 started again on that commit.
- release-1.4 ran ``make release`` on 546e385 in a fresh clone beside the locked files with an
  empty build folder, from 09:25 to 12:50 (205 minutes), exit 0. SIGNOFF PASS under ``--release``
  for all ten configurations: ``mru_lane`` 29, ``sheratan_mru`` 31, ``sheratan_mru_error_cause``
  32, ``mru_lane_1125`` 30, ``sheratan_mru_1125`` 32, ``mru_lane_lp`` 30, ``sheratan_mru_lp`` 32,
  ``mru_lane_spares`` 30, ``sheratan_mru_spares`` 32 and ``sheratan_mru_hunt`` 32 checks. The
  figure comparisons of 1.0, 1.1, 1.2 and 1.3 passed. Own checks: 1.0's, the ECO's, the grade's,
  the power recovery's (with the clock gate check, whose fault target failed as it must) and the
  change's passed; the spare base's passed all but the clock arrival comparison (0.0414 ps at SS,
  0.0212 ps at FF, as in ``signoff/pending``). Note that ``make release`` exits 0 on the sign-off
  verdicts alone, so that miss shows only in its log (``spare base checks: FAIL``). Peak memory:
  partitions 11.5 to 12.9 GB, tops 20.8 to 22.5 GB, never less than 15.7 GB free; at most two
  tops ran side by side. ``runs/release_1_4.csv`` was written from its reports, and
  ``make release-1.4-figures`` on the reports of lane-spares-so-2, top-spares-so-3 and hunt-so-2
  found every figure equal.
- skew-ff-1 traced the two ends of the core clock's skew of release-1.3 at SS and FF, and of 1.0,
  from that run's build folder (``clock_skew.rst``).

- eco-trial-1 ran the ECO's configuration without the decks on the first full ECO layout
  (the same cells as eco-1), with the 1.0 functional constraints: 25 checks passed, among them
  frozen, equiv, rtl, slack, bench and gatesim. It failed ``constrained`` (the eight lane resets
  timed for setup against ``lane_rclk`` with hold cut, now that they also reach the top's new
  synchronizer), ``sdc`` (those resets and the lanes' scan ports restated against the core clock),
  ``levels`` (the partition's own run in the build folder predated its GDS) and ``record`` (no row
  yet). eco-sdc-1 repeated ``sdc``, ``constrained`` and ``exceptions`` with
  ``eco/error_cause/30-constraints.patch``, which bounds each lane reset from its port: all passed.
- eco-checks-1 and eco-checks-2 ran ``make eco-checks`` on eco-1: every check passed. The first
  read the 1.0 constraints for the hand-off SDC, which the second corrected (a1e718f).
- ci-11 ran ``.ci/run`` in a clean clone of a1e718f with an empty HOME: 9 of 9 steps passed in 14.1
  minutes, but the ECO's step ran only ``lock``, because the commas of its check list split the
  step's command (fixed in bab6bf5, which also makes the step fail unless every named check ran).
- grade-checks-1 ran ``make grade-checks`` on grade-1: reset, scan, SLVT, the hand-off constraint
  check, the netlist bench and the Gray report passed, and flat timing failed at -9.5 ps in
  ``func`` at SS (``release_1_2.rst``). grade-checks-2 ran it on grade-2: every check passed.
- lp-1 to lp-5 built the power recovery (release 1.3, ``release_1_3.rst``) in ``build/lp``.
  lp-1 (d77423a+): first layouts, partition power 5.76 mW at sign-off (lp-power-1), flat setup
  -8.2 ps with the engine's joint-input delay on and skew across the hierarchy 99.6 ps at SS.
  lpx-1, a scratch copy of the partition, bounded its tree to 15 ps: 16.5 ps of skew for 35 ps
  more insertion. lp-2 (fd50def+): bounded tree, every partition pin padded 16 ps past the
  latest, top registers 265 ps past the pins: skew 85.6 ps with the memories latest (577.8 ps).
  lp-3 (201bf1d): memory gates on branches of their own, skew 78.8 ps at SS and 77.9 ps at FF,
  latest arrival 568.9 ps, flat setup +20.1 ps. lpx-2 kept 20% of the slew limit on the scan
  enable and failed the port buffer rule (a copied lane clock mux on ``lane_rclk``); lpx-3 copied
  no clock gate and passed electrical. lp-4 (7d978ff) and lp-5 (5084ce2, the tone clock for the
  reset checks, the same layouts) are the final settings: flat setup +16.5 ps, hold +9.3 ps, skew
  84.1 ps at SS and 84.9 ps at FF, latest arrival 571.2 ps.
- lp-so-lane-1 on lp-3's partition: 28 checks passed, electrical failed (78 scan enable pins at
  336 ps against 320 ps), record had no row; power 6.08 mW. lp-so-lane-2 on lp-4 and lp-so-lane-3
  on lp-5, both with ``--record``: SIGNOFF PASS, 29 checks, power 6.085 mW, setup +20.6 ps, hold
  +10.3 ps, mutants 96.7% and 80%, coverage 98.8% and 97.0%.
- lp-so-top-1 on lp-4 passed 16 checks (slack, electrical, power, IR, LVS, routing among them)
  and was stopped for the RTL change of lp-5. lp-so-top-2 on lp-5 with ``--record``: 30 checks
  passed, power 84.33 mW against the goal of 99.3 mW, setup +40.0 ps, hold +7.4 ps, IR 1.10%;
  ``gatesim`` failed on ``slot_parity`` before the first reset (random start states of the
  partitions' RTL). lp-gatesim-1 ran ``bench`` and ``gatesim`` of the top again with both
  assertions started after the first reset behind a macro switch: both passed, but the design
  check (CI's function-lp) rejects the switch. lp-gatesim-2: the flag without the switch, which
  synthesis drops (the partition's netlist is unchanged); ``lock``, ``design``, ``bench`` and
  ``gatesim`` at both levels.
- lp-so-lane-4 and lp-so-top-3 at 152a035 on layouts lp-5, under ``--release``: SIGNOFF PASS,
  30 and 32 checks, every figure equal to its recorded row (partition 6.085 mW, top 84.33 mW).
- lp-checks-1 on lp-4: the partition's reset check did not compile (no ``tone_clk``), so the
  checks after it in that make call did not run; the netlist bench and the Gray report passed.
  lp-checks-2 on lp-5: reset, scan (8 and 68 chains), SLVT (8.0%, 5.8%, 7.8% unit), flat timing,
  netlist bench and Gray report (119.2 / 4.3 ps at SS) passed; the hand-off constraint check
  failed by 2.7 ps on the partition at typical, on the pessimistic side (``signoff/pending``).
- hsc-1 and lp-hsc-1 ran ``make handoff-sdc-check`` with each output port's own credit in the
  hand-off SDC (``handoff_sdc.rst``) on the 1.0 layouts and the power recovery's, rebuilt from
  0690ba7: PASS at both levels, every compared slack within 0.002 ps, the partition's typical
  setup 109.870 ps in both runs of lp-hsc-1. ``make handoff-sdc-credit-fault`` failed, as it must,
  on ``scan_out[1]`` 16.9 ps apart.
- flatfix-1 to flatfix-5 timed the layouts of release-1, release-1.1 and release-1.2 again at
  65cfd69 (``flat_arcs.rst``): flatfix-1 the arcs of the integrator carry path in the partition
  alone and in all eight instances, flatfix-2 the hand-off SDCs, flatfix-3 flat timing with the
  released script, flatfix-4 with the joint-input delay off (func setup +19.7, +17.5 and +36.0 ps,
  shift at the grade +102.4 ps, hold and skew unchanged), flatfix-5 the grade's worst-path
  sessions with it off.
- release-1.3a started ``make release`` on 3b06318 in a clone whose parent folder holds no locked
  files, so the partition's ``lock`` check read not applicable (28 checks passed); it was stopped
  there and release-1.3 started again in a clone beside the locked files.
- The CI of the landing at 0690ba7 passed in 1157 s (19.3 minutes), with the power recovery's
  step (lock, design and bench at both levels) beside the others; its step times were not kept.
- ci-13 ran ``.ci/run`` in a clean clone of cb56091 with an empty HOME, beside release-1.2: 10 of 10
  steps passed in 18.1 minutes. Its grade step (lock, design and bench at both grade levels) took
  353 s, of which most went into building the 1.0 layouts for the pictures under ``runs/`` (fixed
  in d775220).
- eco-faults-1 ran the ECO configuration's ``faults`` check: ``error_cause_swapped`` was caught in
  the ``lane_reset`` run.
- ci-12 ran ``.ci/run`` in a clean clone of 1c2bf7c with an empty HOME, beside release-1.1: 9 of 9
  steps passed in 17.0 minutes, the ECO's step with lock, design and its 12 bench runs in 45 s.
  Both ci-11 and ci-12 shared the machine with a sign-off run, so their times are upper bounds.

- The hand-off constraint check (``handoff_sdc.rst``) ran on lane-6 and top-15 and passed; its
  fault target was seen to fail on an arrival moved by 5 ps.
- top-so6 ran on top-15 with ``--release``, the partitions' views of each mode read through the
  corners of that mode: 30 checks passed in both modes, in 38 minutes, and ``record`` failed on two
  figures that the clock balance and the shift views moved on purpose, setup slack (23.2 ps against 61.6 ps recorded, the
  clock balance) and excepted endpoints (456 against 24, the partitions' shift views). Hold 12.7 ps,
  clocks of 453 ps latency at the top's own registers, 19 ps skew and 10 ps port skew, IR drop
  1.30% (9.1 mV), power 116.7 mW (108.1 mW of it in the memories and partitions), mutants 96.7% and
  75%, coverage 99.0% of lines and 98.7% of branches, DRC clean. top-rec then renewed the slack,
  sdc, exceptions and constrained figures in ``signoff.csv`` with ``--only ... --record``.
- lane-so8 ran on lane-6 with ``--release``: SIGNOFF PASS, 29 checks passed, in both modes, in 15
  minutes. Slack 25.7 ps setup and 9.8 ps hold, clocks of 189 ps latency, 26.5 ps skew and 14.4 ps
  port skew (the scan clock at ``core_clk`` now has a name of its own, so the skew no longer mixes
  the core and lane trees in shift), IR drop 0.22%, power 7.76 mW, mutants 90% and 95%, coverage
  98.8% of lines and 98.9% of branches. The release bars added nothing that failed.
- lane-5 rebuilt the partition with its die and core given as coordinates; its final DEF, netlist
  and SPEF equal lane-4's. lane-6 rebuilt it from the ECO after the shift constraints named the
  scan clock at ``core_clk`` apart; the ECO chose other hold buffers, with the same figures.
- signoff-1 was ``make signoff`` in a clean checkout of 87f0e4a, beside the locked limits, with no
  build folder: both levels from RTL to GDS, the sign-off command at each level, then the project's
  checks and flat timing. It took 51 minutes and ended with both verdicts PASS (partition 29
  checks passed, top 30, the record check now comparing with ``signoff.csv``). Setup and hold
  (25.7 and 9.8 ps at the partition, 61.6 and 9.9 ps at the top), IR drop (0.22% and 1.42%),
  mutants, the flat figures (skew 98.9 ps at SS) and the Gray-bus figures equal those of lane-so7,
  top-so5 and flat-11, so the flow rebuilds the same layouts.
- lane-so6 ran on lane-4 with the first form of the held inputs in ``shift`` (hold cut, setup
  timed against ``scan_clk``). It failed ``constrained`` (27 ports timed for setup with hold cut)
  and ``record`` (29 exceptions and 236 excepted endpoints against 28 and 208 recorded). A second
  try with a 5 ns bound on those inputs was stopped when ``sdc`` failed it against the 0.47 ns
  limit on ``set_max_delay``. Both are fixed in a0a32a1 and 3302a76.
- lane-so7 repeated it on the same layout with the held inputs as asynchronous inputs under the
  functional 470 ps bound: SIGNOFF PASS, 28 checks passed, in both modes, with slack of 25.7 ps
  setup and 9.8 ps hold, clocks of 189 ps latency, 51 ps skew and 34 ps port skew, IR drop 0.22%,
  mutants 90% and 95%, coverage 98.8% of lines and 98.9% of branches. It renewed the partition's
  row of ``signoff.csv``.
- top-so5 ran on top-11 with ``--record``: SIGNOFF PASS, 29 checks passed, in both modes, with
  slack of 61.6 ps setup and 9.9 ps hold, clocks of 412 ps latency at the top's own registers,
  19 ps skew and 10 ps port skew, IR drop 1.42% (9.9 mV), power 116.7 mW (108.1 mW of it in the
  memories and partitions), mutants 96.7% and 75%, coverage 99.0% of lines and 98.7% of branches.
  It renewed the top's row of ``signoff.csv``.
- top-so4 ran on top-10 and was stopped after ``parasitics`` failed: 35 loaded nets without
  parasitics, the nets of the scan clock trunk, which had the names of their buffers (fixed in
  861d1ee, top-11).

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

- compact-cts-1 and compact-cts-2 stopped the derivative's top at the clock tree: an all-RVT tree
  put the partitions' pins at 383 to 415 ps (the top's target 696.5 ps against the 595 ps limit),
  and an SLVT tree with the whole top subtree RVT put the top's registers at 650.8 ps against a
  579.4 ps target, both on the placement estimates (``release_1_5.rst``).
- compact-so-1 signed off compact-3 at 85b1134+: 29 checks passed, ``levels`` failed (the spare
  partition's GDS was newer than its last sign-off run) and ``record`` had no row. lane-spares-so-3
  signed off the spare partition (PASS, 30 checks) and was overtaken when a make rebuilt the spare
  partition's GDS (same DEF). compact-so-2 was stopped for that rebuild. lane-spares-so-4 signed off
  the rebuilt partition: SIGNOFF PASS, 30 checks.
- compact-so-3 ran the derivative's configuration with ``--record`` on compact-4 at 85b1134: SIGNOFF
  PASS, 30 checks, setup +48.3 ps, hold +5.7 ps, IR drop 0.84%, power 85.94 mW, die 99,142 um2,
  coverage 99.0% and 97.7%, mutants 96.7% and 80%, faults 3 of 3. It wrote the derivative's rows of
  ``signoff.csv``.
- compact-checks-1 and -2 were stopped or ran on a top whose final files a rebuild had removed.
  compact-checks-3 ran every own check of the derivative on compact-4: all passed (flat timing
  against the specification's 100 ps), and ``make compact-clock-skew`` failed on the project's
  85 ps at SS (89.4 ps), the pending item ``compact_clock_skew``.
- compact-so-4 ran ``make compact-signoff SIGNOFF_FLAGS=--release`` at cc7f452 on compact-4 (no
  stage rebuilt): SIGNOFF PASS under the release bars, 31 checks, the figures of compact-so-3; its
  own-check items gave compact_checks PASS and compact_clock_skew FAIL at 89.4 ps, which the verdict
  over both items printed as OPEN (exit 0).
- ci-15 ran ``.ci/run`` in a clean clone of 85b1134 with an empty HOME: the own-check verdict test
  passed and 13 of 13 steps in 9.8 minutes, the derivative's lock, design and bench among them
  (50 s).

- rebuild-1 rebuilt the power recovery, the spare base and release 1.4's change from an empty
  build folder at ebc4cec to 4e52b34; the change's DEF was rebuilt twice more by the generalized
  edit script, each time byte for byte the same. hunt-checks-2 on it read 1.4's flat figures
  (+16.5 / +9.2 ps, skew 84.1 / 84.9 ps, latest 571.3 ps) but failed its clock comparison, whose
  reference (``build/flat_spares``, from the spare base's checks) was not built yet. At da9f832
  spares-checks-3 passed (the spare base's checks, with the exemption's fault runs on the changed
  chain tracer and floorplan check), hunt-checks-3 then passed with its comparison, and the spare
  base's clock arrivals read 0.0414 ps at SS and 0.0212 ps at FF against 1.3's flat timing of the
  same build, release-1.4's figures of the pending item.
- lane-spares-so-5 signed off the spare partition with ``--release`` at 0c8932d: 29 checks passed,
  ``lock`` failed (the hunt limit's patch and edit file, locked, had been changed).
  lane-spares-so-6 at 4e52b34, with them restored: SIGNOFF PASS under the release bars, 30 checks,
  the figures of lane-spares-so-2.
- memhold-so-1 ran ``signoff/sheratan_mru_memhold.toml`` with ``--record`` on memhold-1: SIGNOFF
  PASS, 31 checks, setup +40.0 / hold +7.4 ps, 84.34 mW, IR 1.10%, mutants 93.3% and 80%, frozen
  with no cell added, removed, moved or resized and 9 nets rerouted. A first start with
  ``--release --record`` was refused by the sign-off command. memhold-so-2 ran it under the
  release bars: SIGNOFF PASS, 32 checks, the figures of memhold-so-1.
- memhold-checks-1 (before the floorplan check took the held-out list) failed only the floorplan
  check on the new flop; memhold-checks-2 at 4e52b34 passed, with the repair's constraints.
- memory-reset-1: ``make memory-reset memory-reset-fault`` at 4e52b34: 13 cases pass on the
  repaired RTL, and every cut case fails on release 1.4's.
- lane-clock-1 and lane-clock-lp: ``check-lane-clock`` on the spare partition and on 1.3's
  partition, the same figures (latest 159.6 / 88.9 ps, skew 16.1 / 10.5 ps); the fault run failed
  the check at both corners, as it must.
- compact-checks-4 on compact-6 passed all but the spare reach (32.7 um against 30);
  ``compact-clock-skew`` read 86.5 ps at SS against 85. compact-so-6 ran the derivative's
  configuration with ``--record``: SIGNOFF PASS, 30 checks, setup +29.1 / hold +2.6 ps, 85.91 mW,
  IR 0.90%. compact-so-7 ran it under the release bars: SIGNOFF PASS, 31 checks, the figures of
  compact-so-6.
- memhold-so-3 and compact-so-8 ran both configurations under the release bars at 10831b0, with the
  bench's scan entry case (``eco/memory_hold/20-bench.patch``) and the fault ``memory_scan_unheld``:
  SIGNOFF PASS, 32 and 31 checks, the figures of memhold-so-1 and compact-so-6, mutants 96.7% and
  80% at both (the survivor of memhold-so-1 caught by ``weight_rewrite``).
- ci-local-16 ran ``make test`` by hand in the working tree at cb946cb (not ``.ci/run``, HOME as
  it was): 15 passed, 0 failed, in about 15 minutes, the repair's lock, design and bench in 53 s
  and the memory reset test in 2 s among them.
- ci-16 ran ``.ci/run`` by hand in a clean clone of 4b6243d with an empty HOME, beside the locked
  files: 15 of 15 steps passed in about 15 minutes (07:18 to 07:33 UTC), the repair's lock,
  design and bench in 35 s and the memory reset test in 3 s.

Open items are in ``signoff/pending``. The layout pictures ``mru_lane.png`` and
``sheratan_mru.png`` are drawn from the final DEF of lane-4 and top-11 (``make picture-mru_lane``,
``make picture-sheratan_mru``).
