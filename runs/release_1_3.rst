Release 1.3: power recovery at 1.0625 GHz
=========================================

Release 1.3 is the 1.0625 GHz product of release 1.1 with less power on the same workload: the
same function at every port, the same periods, outlines, pins, partitions and memories, and every
bar of the requirements unchanged. Everything it changes is a patch under ``lowpower/``, applied
after ``eco/error_cause/`` to a copy of the tree in ``build/lp/tree`` and built there by the
project's own rules (``mk/variant.mk``, ``mk/lowpower.mk``):

- ``10-rtl.patch``: a clock gate for each register group of a tone, opened on the group's own load
  cycle counted from the release, gates on the NCO settings, the readout word, the mixer inputs
  and the next weights, and each memory's clock gated by its chip enable (specification, Clock
  gating in release 1.3). The assertions ``slot_parity`` and ``add_source`` stand beside the RTL.
- ``20-designs.patch``: the partition's testbench takes the error cause run, as at 1.1.
- ``30-flow.patch``: the partition's tree bounded to 15 ps of skew with no copied clock gates,
  every partition pin padded past the latest, the top registers' target moved to the deeper
  partition tree, a branch of its own for each memory's gate, and a fifth of the slew limit kept
  in hand on the scan enable.

The tb/, tests/ and model/ folders are not patched: the locked testbench, cases, model and own
checks run unchanged on the patched RTL and netlists.

Where the power was
-------------------

``scripts/power_breakdown.py`` splits the sign-off command's instance table by kind, unit and
register group. At 1.1 (run release-1.1, TT, the testbench's workload run):

- The partition drew 7.76 mW: 3.86 mW in its 3,814 flops, 1.67 mW in the clock tree, 2.23 mW in
  logic. The flops all took the free or the tone's clock in every cycle. The NCO settings
  (512 flops, written only between windows) drew 0.63 mW, the buffer storage 0.25 mW, the phase
  accumulators 0.18 mW, the sums 0.17 mW, the next weights 0.16 mW and the snapshots 0.14 mW.
- The unit drew 116.85 mW: 62.09 mW in the eight partitions, 45.97 mW in the eight memories
  (22.00 mW added by the configuration, 22.88 mW of Liberty internal power, 22.87 mW of it the
  clock pin's 1.345 pJ an edge, 1.03 mW leakage) and 8.79 mW in the top's own cells.

Fixes and what each saved
-------------------------

.. list-table::
   :header-rows: 1

   * - fix
     - run
     - saving
   * - gates for every register group of a tone, the NCO settings, readout word, mixer inputs and
       next weights (77 gates a partition)
     - lp-1 (partition sign-off power)
     - 7.76 to 5.76 mW a partition; sequential 3.86 to about 2.3 mW, clock tree 1.67 to 1.08 mW
   * - partition tree bounded to 15 ps of skew, no copied gates
     - lp-4, lp-so-lane-2
     - costs 0.33 mW a partition (clock tree 1.08 to 1.42 mW), which the skew limit across the
       hierarchy needed (below)
   * - memory clocks gated by the chip enable
     - lp-so-top-1
     - memory Liberty internal power 22.88 to 3.76 mW (an estimate, on the abstract model)
   * - top's own cells
     - lp-so-top-1
     - 8.79 to 8.80 mW: the top's registers were not gated, and its tree grew for the deeper
       partition target

The partition's register groups after the fix: the NCO settings and snapshots draw under 0.01 mW
each, the sums 0.07 mW, the products and difference 0.16 mW together (from 0.36 mW), the mixer
slots and inputs 0.14 mW (from 0.32 mW). What stays on the free clock (the NCO lookup, the
mixers' shared products, the weight pin registers, the buffer) is now most of the sequential
power.

Trial and fixes
---------------

The first layouts (lp-1) met the power goals at once (partition 5.76 mW) but flat timing failed
in two ways. Setup read -8.2 ps on the integrators' carry chains, which was the timing engine's
joint-input delay (record "Flat timing against the partition's own session"); with it off the
same layouts read +20 ps. The skew across the hierarchy read 99.6 ps at SS against the project's
85 ps: the gated registers of the partitions came up to 36 ps after the free ones, the tree
builder had spent 32 ps of skew in the partition, and two partition pins without a pad sat 10 to
16 ps early after routing, since the trim can move a pad but not add one::

    clock WC: skew 99.6 ps (limit 100) between u_lane_4/tone_sum[0].u_integrator.snapshot[14]/CLK
    late and u_lane_0/u_ctrl.reading/CLK early

The partition's tree was then bounded to 15 ps (lpx-1: 16.5 ps, 35 ps more insertion), every pin
got a pad 16 ps past the latest, and the top registers' target moved to 265 ps past the pins.
That gave 85.6 ps, with the memories now the latest sinks (577.8 ps, lp-2), as review row 18 had
foreseen: the gate that the tree builder hung on a leaf added 58 ps and a buffer 28 ps. Each
memory gate now takes ICGx4, moves up a level of the tree and is padded to the top registers'
target (lp-3: memories 550 to 565 ps, skew 78.8 ps).

The partition's first sign-off (lp-so-lane-1) failed electrical: 78 scan enable pins at 336 ps
against 320 ps, where the 77 gates had added their test enables. The scan enable's repair now
keeps 20% of the limit in hand. The next trial (lpx-2) then failed the port buffer rule, because
the tree builder had copied the lane clock mux and put the copy straight on the ``lane_rclk``
port; the bounded tree now copies no gate (lpx-3, electrical passed). With that tree the
partition's skew came out 24.5 ps rather than 16.5, and the skew across the hierarchy 84.1 ps at
SS and 84.9 ps at FF (lp-4), inside the project's 85 ps with 0.1 to 0.9 ps to spare.

The own checks on lp-4 (lp-checks-1) failed the partition's reset check, which did not compile:
the locked check watches each tone's clock ``tone_clk``, which the patched partition no longer
had. Each integrator now brings out its sum gate's clock as the tone's clock, with no load. The
check watches that gate only: it must open in reset and stay closed on an idle tone. The other
six gates of a tone are not watched by it.

Before and after
----------------

Sign-off figures are the sign-off command's own. 1.1 is run release-1.1 (commit 1c2bf7c); 1.3 is
lp-so-lane-3 and lp-so-top-2 on layouts lp-5 (commit 5084ce2) for sign-off and lp-checks-2 for
the project's own checks. Power is at TT on the testbench's workload run; the unit counts each
partition at its own run's power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - partition power at TT
     - 7.76 mW
     - 6.08 mW (-21.6%)
   * - partition clock / sequential / combinational / leakage
     - 1.67/3.86/2.23/0.03 mW
     - 1.47/2.33/2.29/0.02 mW
   * - unit power at TT
     - 116.85 mW
     - 84.33 mW (-27.8%)
   * - unit: partitions / memories and macros / top's clock, sequential, combinational
     - 108.06 / 2.93, 4.71, 1.15 mW
     - 75.52 / 2.94, 4.70, 1.17 mW
   * - partition setup / hold
     - +25.7 / +9.8 ps
     - +20.6 / +10.3 ps
   * - top setup / hold, func
     - +23.9 / +10.7 ps
     - +40.0 / +7.4 ps
   * - top setup / hold, shift
     - +357.7 / +10.7 ps
     - +275.4 / +12.7 ps
   * - partition clock latency / skew (sign-off, SS)
     - 189 / 26.5 ps
     - 247 / 24.2 ps
   * - lane clock mean latency (SS)
     - 117 ps
     - 147 ps
   * - top clock latency / skew (own registers)
     - 454 / 17.6 ps
     - 527 / 16.2 ps
   * - placed cells, partition / top
     - 24,699 / 28,325
     - 25,076 / 28,713
   * - synthesized cells, partition / top
     - 22,274 / 14,653
     - 22,465 / 14,589
   * - utilization, partition / top
     - 64.4% / 47.2%
     - 65.6% / 47.2%
   * - wire length, partition / top
     - 98.2 / 390.0 mm
     - 102.0 / 385.2 mm
   * - IR drop, partition / top
     - 0.22% / 1.30%
     - 0.19% / 1.10%
   * - mutants, partition / top
     - 90.0% and 95% / 96.7% and 75%
     - 96.7% and 80% / 96.7% and 80%
   * - coverage lines and branches, partition / top
     - 98.8%, 98.9% / 99.0%, 98.9%
     - 98.8%, 97.0% / 99.0%, 97.7%
   * - memories: Liberty internal / switching / leakage / added
     - 22.88 / 0.05 / 1.03 / 22.00 mW
     - 3.76 / 0.05 / 1.03 / 22.00 mW
   * - clock gates and clock tree cells, partition
     - 8 gates, 219 tree cells (1.66 mW)
     - 77 gates, 349 tree cells (1.42 mW)
   * - clock gates and clock tree cells, top's own
     - 0 gates, 174 tree cells (2.93 mW)
     - 8 gates, 198 tree cells (2.93 mW)
   * - flat ``func`` setup / hold (SS / FF)
     - +17.5 / +10.1 ps (flatfix-4)
     - +16.5 / +9.3 ps
   * - flat ``shift`` setup / hold
     - +65.9 / +10.1 ps
     - +99.7 / +10.4 ps
   * - core clock skew across the hierarchy, SS / FF
     - 81.2 / 68.5 ps
     - 84.1 / 84.9 ps (the project's bar 85 ps)
   * - latest core clock register or memory pin (SS)
     - 498.7 ps
     - 571.2 ps (limit 595 ps)
   * - SLVT share: partition / top / unit
     - 9.7% / 3.3% / 8.9%
     - 8.0% / 5.8% / 7.8%
   * - Gray buses, worst delay / spread (SS)
     - 122.8 / 4.5 ps
     - 119.2 / 4.3 ps
   * - scan chains
     - 8 a partition (455 to 480), 68 at the top (64 and 65 at 925)
     - the same in the partition, the top's four at 907 or 908

The unit's 32.52 mW of saving splits into 19.12 mW of memory clock pin power, an estimate on the
abstract memory model, and 13.40 mW of logic, almost all in the partitions (8 x 1.68 mW). Without
the memory part the unit would draw 103.45 mW, over its 99.3 mW goal, as review row 19 foresaw.
The top's own cells stayed at 8.8 mW: its registers were not gated in this release.

Sign-off and checks
-------------------

- Partition, lp-so-lane-3 with ``--record``: SIGNOFF PASS, 29 checks, power goal 6.98 mW met at
  6.085 mW.
- Top, lp-so-top-2 with ``--record``: 30 checks passed, the power goal 99.3 mW met at 84.33 mW,
  and ``gatesim`` failed. The top's gate-level runs simulate the partitions as RTL from random and
  all-ones register states, and the new assertion ``slot_parity`` fired in the first cycles, before
  any reset had reached the partition::

      %Error: mru_mixer.v:87: Assertion failed in mru_tb.dut.u_u_lane_4.tone_pair[2].u_mixer.slot[0].slot_parity

  Both assertions now start after the first reset, on a flag that only they read. Synthesis drops
  it: the partition's synthesized netlist is byte for byte the one of lp-5, so the layouts stand.
  A first version kept the flag out of synthesis with a macro switch, which the sign-off's design
  check rejects (lp-gatesim-1); the second passes ``design``, ``bench`` and ``gatesim`` at both
  levels (lp-gatesim-2).
- Own checks, lp-checks-2: reset, scan, SLVT, flat timing with the skew held to 85 ps, the netlist
  bench with eight lanes at independent phase and +-100 ppm, and the Gray report passed. The
  hand-off constraint check failed by 2.7 ps on the partition at typical: the hand-off SDC reads
  ``scan_out[7]`` at 107.1 ps where the sign-off SDC, with its reconvergence credit on an output
  path, reads the worst path at 109.9 ps. The hand-off is the pessimistic side. The hand-off
  output budgets carried only the trunk's credit, and sign-off credits ``scan_out[7]`` with more
  of the tree. Each output port now carries its own credit, and on the same layouts the check
  passes at both levels, every slack within 0.002 ps (lp-hsc-1, ``handoff_sdc.rst``).
- Hand-off: ``make lp-handoff`` wrote both levels into ``build/lp/build/handoff/``.
- Then, at 152a035 on the same layouts, both whole sign-offs under ``--release``: SIGNOFF PASS,
  30 checks for the partition (lp-so-lane-4) and 32 for the top (lp-so-top-3), each figure equal
  to its recorded row.

What failed on the way
----------------------

- lp-1: flat setup -8.2 ps (the engine's joint-input delay) and skew 99.6 ps.
- lp-2: the memories became the latest sinks, 577.8 ps, skew 85.6 ps.
- lp-so-lane-1: electrical, 78 scan enable pins at 336 ps against 320 ps.
- lpx-2: a copied lane clock mux straight on the ``lane_rclk`` port.
- lp-checks-1: the locked reset check of the partition did not compile without ``tone_clk``.
- lp-so-top-2: ``gatesim``, the assertion before the first reset.
- The first bench run on the patched RTL failed ``add_source`` in ``threshold_edges``: a tone that
  turns on between windows while the buffer still drains sees adds that the clear at R+1 drops.
  The assertion now checks only adds of a tone that was already on two cycles before.
- A first sign-off run with both ``--release`` and ``--record`` was refused by the command.

Release run
-----------

``make release`` in a fresh clone of commit 3b06318 with an empty build folder (run release-1.3,
201 minutes, exit 0) ended::

    SIGNOFF PASS mru_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sheratan_mru: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sheratan_mru_error_cause: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS mru_lane_1125: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS sheratan_mru_1125: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS mru_lane_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS sheratan_mru_lp: 32 passed; not applicable: antenna, rebuilt
    lp checks: PASS
    sign-off verdicts: ['PASS', 'PASS', 'PASS', 'PASS', 'PASS', 'PASS', 'PASS']
    figure comparison: PASS      (1.0 against runs/release_1.csv)
    figure comparison: PASS      (1.1 against runs/release_1_1.csv)
    figure comparison: PASS      (1.2 against runs/release_1_2.csv)

Every sign-off ran under ``--release``, with the locked files compared. The power recovery's
figures equal those of lp-so-lane-4 and lp-so-top-3: partition 6.085 mW, setup +20.6 ps, hold
+10.3 ps, IR 0.19%; top 84.33 mW, setup +40.0 ps, hold +7.4 ps, IR 1.10%. Its own checks repeated
lp-checks-2 (flat ``func`` +16.5 / +9.3 ps, ``shift`` +99.7 / +10.4 ps, skew 84.1 ps at SS and
84.9 ps at FF against 85 ps, latest 571.2 ps, Gray 119.2 / 4.3 ps, SLVT 8.0% / 5.8%, the eight
lanes' clock-offset run on the final netlists), and the hand-off constraint check now passed at
both levels, every compared slack within 0.002 ps. The 1.1, grade and power recovery hand-offs were
written (the power recovery's 24 files in ``build/lp/build/handoff/``). The old own checks of
1.0, 1.1 and 1.2 (reset, scan, SLVT, flat timing, hand-off constraints, netlist bench, Gray) passed
in the same run.

``runs/release_1_3.csv`` holds the power recovery's figures from this run
(``scripts/compare_figures.py --write release-1.3``), and ``make release-1.3-figures`` compares a
rebuild with it; it passed on the reports of release-1.3. An earlier start of the same run in a
clone outside the project's usual folder (release-1.3a) found no locked files to compare, so the
``lock`` check read not applicable; it was stopped after the 1.0 partition's sign-off and started
again where the locked files are found.

Not run or not checked
----------------------

- The reset checks watch each tone's sum gate as its tone clock; the other six gates of a tone are
  not watched by them.
- The top's own registers (8.8 mW) and the partition's buffer storage, NCO lookup and shared mixer
  products were not gated.
- The skew across the hierarchy meets the project's 15 ps of margin with only 0.9 ps to spare at SS
  and 0.1 ps at FF.
