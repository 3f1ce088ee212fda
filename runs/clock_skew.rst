Core clock skew across the hierarchy
====================================

The specification allows 100 ps of core clock skew across the hierarchy at SS. Flat timing of
top-11 (flat-11) measured 98.9 ps, and the figure had moved between 89.6 and 99.9 ps over the
layouts of ``flat_timing.rst``, so any change to the top could miss it. We read the tree that
flat timing lists (``build/flat/tree_WC.tsv``) and found two causes.

- The tree shares the root mux and four buffers (183 ps late, 160 ps early at SS), then splits
  three ways: one branch to the top's own registers and memories, one to partitions 0 to 3 and one
  to partitions 4 to 7. Each pair of partitions hangs on its own leaf buffer. The far pair (lanes 6
  and 7, at the east end) saw core_clk 25.5 ps after lanes 2 and 3.
- The tree builder balanced the top's registers against the partitions' pins plus the insertion of
  their timing models. The top's registers landed at 428 to 448 ps late, the partitions' at 440 to
  495 ps, so the earliest register of the block was the top's own (373 ps early).

.. code-block:: text

   flat-11  clock WC: skew 98.9 ps (limit 100) between u_lane_7/tone_sum[2].u_integrator.sum[17]... late
            and u_weight_fetch_1.wgt_data[50]... early, 23.0 ps of common-path pessimism removed

The insertion limit (595 ps) leaves about 100 ps above the latest register, so we moved the early
side later rather than the late side earlier.

Fix
---

``flow/scripts/clock_balance.tcl`` runs after the tree, ahead of timing repair. It puts a delay pad
in front of every partition pin that is early against the latest one, and a chain of pads at the
root of the top's own subtree, which it finds as the buffer that hangs on the partitions' clock
path and drives none of them. The top's registers are brought to the latest partition pin plus
200 ps (``CORE_CLOCK_PARTITION_LATENCY``), which puts them between the partitions' earliest and
latest registers. A pad is one buffer; its master sets its delay, 12 to 37 ps at SS in front of a
partition pin in steps of 2 to 4 ps (``clock_pads.tcl``). Repair leaves the pads alone.

The placement estimates put the near partitions' pins up to 8 ps away from their final arrival,
because they overstate the long wires to the far pair. The ECO on the routed database therefore
trims every pad again (``clock_trim.tcl``): with extracted parasitics it swaps each pad's master to
bring its pin, or the mean of the top's registers, closest to the target. The swaps move only the
pads, whose nets the ECO routes again.

Runs
----

Each run rebuilt the top from the clock tree on the same partition (lane-6) and ran flat timing.

- top-12: pads chosen on the placement estimates alone. The far pins were overshot, and partition 5
  became the latest (506 ps). This run also read the partition's first shift views, whose scan arcs
  all referred to scan_clk, and the shift ECO padded scan_in[60] with 190 ps of hold buffers, which
  cost 45 ps of setup in func (fixed in 607f2e2).
- top-13: trim on the routed database. The partitions' pins came within 2 ps of each other, but the
  top's one pad was already the slowest master and the top stayed 11 ps short of its target.
- top-14: the top's chain is built of middle masters, so that the trim can move it both ways, with
  a target of 205 ps. The top's memories then became the latest sinks (496 ps).
- top-15: target 200 ps.

.. list-table:: Flat timing, core clock at SS unless marked (the pin spread of flat-13 to flat-15 is from the trim's own timing)
   :header-rows: 1

   * - figure
     - flat-11
     - flat-12
     - flat-13
     - flat-14
     - flat-15
   * - skew across the hierarchy (ps, limit 100)
     - 98.9
     - 94.3
     - 79.3
     - 81.5
     - 81.2
   * - skew at FF (ps)
     - 66.0
     - 56.0
     - 64.2
     - 69.0
     - 67.4
   * - latest arrival (ps, limit 595)
     - 495.1
     - 506.3
     - 494.5
     - 496.3
     - 498.7
   * - earliest arrival (ps)
     - 373.2
     - 389.0
     - 392.2
     - 391.8
     - 394.6
   * - partition pins, spread at SS (ps)
     - 25.5
     - 12.6
     - 2.8
     - 1.8
     - 2.2
   * - flat setup / hold, func (ps)
     - 20.5 / 10.0
     - -45.0 / 10.1
     - 20.5 / 0.8
     - 20.5 / 2.6
     - 19.4 / 10.1
   * - flat setup / hold, shift (ps)
     - 65.9 / 10.0
     - 65.9 / 10.0
     - 65.9 / 10.1
     - 65.9 / -5.1
     - 65.9 / 10.1

The hold figures of flat-13 and flat-14 and the first reading of flat-15 (1.4 ps in shift) were on
port paths of the sequencer inputs. Flat timing then read the top's sign-off constraints, and in a
flat netlist their port budgets count from a register near the mean arrival of all registers,
partitions included, which after the balance sits 17 ps before the mean of the top's own registers
at FF. The top's sign-off counts from its own registers. Flat timing now reads the top's hand-off
constraints, which carry the top's own arrivals as numbers (ce3c35a), and the last column is from
that reading.

The skew is now set by the partitions themselves: the latest sink is a gated integrator register in
lane 7 (about 30 ps after that partition's earliest registers), the earliest an ungated register in
lane 1, and the two share only the trunk down to the three-way split, so the derates count on some
300 ps of unshared tree. Two successive layouts with the balance and the trim (flat-14, flat-15)
have 18.5 and 18.8 ps of margin at SS. A tighter partition tree is the next step if more margin is
needed.

Release 1.3 at FF
-----------------

The power recovery met the project's 85 ps with 84.1 ps at SS and 84.9 ps at FF (run release-1.3). Up
to release 1.2 the FF figure was 8 to 14 ps below the SS one, and the 1.0 layouts of the same run
read 81.2 and 67.4 ps. We took the worst pair of each corner from the run's tree lists and traced
both branches in a flat session built as flat timing builds it, on the same layouts (run
skew-ff-1, ``build/skew_ff/``). That session read the run's arrivals at all 432 traced pins and
the same flat setup and hold.

.. code-block:: text

   clock WC: skew 84.1 ps (limit 85) between u_lane_0/tone_sum[2].u_integrator.sum[9]$_SDFFE_PP0P_/CLK late
             and u_lane_4/tone_pair[2].u_nco.accumulator[1].phase[16]$_DFFE_PP_/CLK early,
             21.1 ps of common-path pessimism removed at clkbuf_4_0_0__04632_/Y
   clock BC: skew 84.9 ps (limit 85) between u_weight_fetch_0.wgt_data[16]$_DFFE_PP_/CLK late
             and u_lane_2/tone_pair[3].u_nco.sine_magnitude[8]$_DFF_P_/CLK early,
             13.5 ps of common-path pessimism removed at clkbuf_4_0_0__04632_/Y

Both pairs share the trunk from the core_clk pin through the clock mux (AO22x2 RVT) and four
BUFx12f SLVT buffers, the last of them clkbuf_4_0_0, where they split. The table lists each branch
below that buffer, without the tree's ``__04632_`` suffix. Partition buffers are named inside their
partition, and the pads are the ``core_clock_pad_`` cells of the balance.

.. list-table:: The two sinks of each corner, release-1.3 (late arrival for the late side, early for the early side)
   :header-rows: 1

   * - corner, side
     - sink
     - arrival SS / FF (ps)
     - branch below clkbuf_4_0_0
   * - SS, late
     - ``u_lane_0/tone_sum[2].u_integrator.sum[9]``
     - 571.2 / 344.9
     - clkbuf_5_0__f, clkbuf_leaf_0 (BUFx12f SLVT), pads u_lane_0_1 and u_lane_0_0 (BUFx6f,
       BUFx2 LVT), then in lane 0 clkbuf_0, clkbuf_1_0_0 (BUFx12f), clkbuf_2_2__f (BUFx24),
       clkbuf_leaf_4, clkbuf_leaf_28 (BUFx16f), the sum gate (ICGx1), clkbuf_0__03826_ and
       clkbuf_leaf_1__03826_ (BUFx6f, BUFx12f), all RVT
   * - SS, early
     - ``u_lane_4/tone_pair[2].u_nco.accumulator[1].phase[16]``
     - 466.0 / 286.3
     - clkbuf_5_1__f, clkbuf_leaf_2 (BUFx12f SLVT), pad u_lane_4_0 (BUFx2 RVT), then in lane 4
       clkbuf_0, clkbuf_1_0_0, clkbuf_2_0__f (BUFx12f), clkbuf_leaf_0 (BUFx16f), clkbuf_leaf_5
       (BUFx12f), the phase gate (ICGx1) and clkbuf_0__03882_ (BUFx24, 32 loads), all RVT
   * - FF, late
     - ``u_weight_fetch_0.wgt_data[16]``
     - 563.3 / 377.4
     - clkbuf_5_1__f (BUFx12f SLVT), the four pads in front of clkbuf_6_0_0 (BUFx2 SLVT, BUFx10
       SLVT, BUFx6f LVT, BUFx2 RVT), then clkbuf_6_0_0 to clkbuf_11_0__f, clkbuf_leaf_5,
       clkbuf_13_0__f and clkbuf_leaf_64 (nine BUFx12f and BUFx16f SLVT, 55 loads at the leaf),
       no gate
   * - FF, early
     - ``u_lane_2/tone_pair[3].u_nco.sine_magnitude[8]``
     - 472.4 / 279.0
     - clkbuf_5_0__f, clkbuf_leaf_1 (BUFx12f SLVT), pads u_lane_2_1 and u_lane_2_0 (BUFx2 RVT,
       BUFx2 LVT), then in lane 2 clkbuf_0, clkbuf_1_0_0, clkbuf_2_0__f (BUFx12f), clkbuf_3_0__f
       (BUFx8), clkbuf_4_1_0 (BUFx5), clkbuf_6_12__f (BUFx2), clkbuf_leaf_44 (BUFx6f), all RVT,
       no gate

Why FF is now the worse corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance and the trim place the top's own subtree at SS only. At SS its registers land at 476.1
to 564.2 ps and its memories up to 568.2 ps, inside the partitions' 466.0 to 571.2 ps (earliest
early to latest late arrival), and the worst pair is two gated partition registers. Their branches
differ by only 22.6 ps at nominal (the mean of late and early arrival). The other 61.5 ps is the
early-late spread on about 360 ps of unshared tree, that is the 5% derates each way and the low end
of the pin capacitance ranges in the early analysis.

At FF the spread shrinks with the delays, as in earlier releases, but the top's subtree moves after
the partitions. The mean late arrival of the top's sinks is 1.2 ps after the partitions' mean at SS
and 30.8 ps after it at FF (1.3 and 21.2 ps on the 1.0 layouts). The FF pair is therefore a top
register against an ungated partition register, 54 ps apart at nominal with 31 ps of spread.

The top's branch keeps 67% of its SS delay at FF, the partition's 56%:

- The top's tree is built of SLVT buffers (its buffer list, chosen for the 640 um run to the far
  partition), whose delay keeps 55 to 64% at FF. The partition's tree and its gates are RVT and
  keep 47 to 55%.
- The top's branch is 20% wire, the partition's 7%. Both corners read one extraction, so a wire's
  delay is the same at FF as at SS. Two top wires on the register's branch carry 21 to 22 ps
  each at both corners (slew, wire delay and arrival in the launch clock path):

.. code-block:: text

   SS   71.77   21.37  190.69 ^ clkbuf_5_1__f__04632_/A (BUFx12f_ASAP7_75t_SL)
   FF   64.58   21.04  132.81 ^ clkbuf_5_1__f__04632_/A (BUFx12f_ASAP7_75t_SL)
   SS   75.95   21.90  485.05 ^ clkbuf_leaf_5__04632_/A (BUFx12f_ASAP7_75t_SL)
   FF   67.54   21.62  326.43 ^ clkbuf_leaf_5__04632_/A (BUFx12f_ASAP7_75t_SL)

.. list-table:: The FF pair's branches below clkbuf_4_0_0, SS / FF (ps), late side late and early side early
   :header-rows: 1

   * - share
     - 1.0, top (``u_weight_fetch_3.window_cycle[9]``)
     - 1.0, lane 2 (``tone_sum[1].u_integrator.weight_next[15]``)
     - 1.3, top (``u_weight_fetch_0.wgt_data[16]``)
     - 1.3, lane 2 (``tone_pair[3].u_nco.sine_magnitude[8]``)
   * - wire
     - 49.5 / 50.5
     - 24.4 / 25.0
     - 80.5 / 80.9
     - 23.4 / 23.9
   * - SLVT cells
     - 229.8 / 139.1
     - 69.1 / 41.1
     - 266.8 / 159.7
     - 43.6 / 24.9
   * - LVT cells
     - 0 / 0
     - 0 / 0
     - 16.2 / 9.3
     - 21.4 / 11.8
   * - RVT cells
     - 31.0 / 16.0
     - 145.4 / 72.2
     - 30.5 / 15.7
     - 235.8 / 120.2
   * - branch
     - 310.3 / 205.6
     - 238.9 / 138.3
     - 394.0 / 265.6
     - 324.2 / 180.8
   * - top less lane 2
     - 71.4 / 67.3
     -
     - 69.8 / 84.8
     -

Release 1.3 lengthened both sides by about 85 ps at SS, each in its own kind of delay. On the lane 2
branch the partition's tree, deeper now that it is bounded to 15 ps, added 68 ps of RVT buffers, and
the pads in front of the partition pin 17 ps. The top's target, 65 ps later, was reached with 31 ps
more wire, 37 ps more SLVT cells and 16 ps of LVT pads. At FF the lane's addition shrinks to 42.5 ps
and the top's to 60.0 ps, so the pair grew from 67.3 to 84.8 ps at FF while it went from 71.4 to
69.8 ps at SS. The branch figures are sums of arrivals rounded to 0.1 ps, and the run's own report
gives 84.9 ps for the same pair.

Suspects we tested:

- The memory branch. The memory of weight fetch 0 is the second latest sink at FF (375.9 ps, 1.5 ps
  before the register) and would give 83.3 ps against the same early sink. Its gate (ICGx4 RVT,
  49.7 ps at SS, 27.3 ps at FF) shrinks like an RVT buffer, so it moves the memory earlier at FF,
  not later. The memory hangs on the same SLVT subtree as the register, behind a 26.7 ps wire to its
  gate, and shares its cause.
- The gated tone branches. An ICGx1 keeps 47 to 49% of its SS delay, within the RVT buffers' range.
  Both SS sinks are gated, but at FF the latest gated register (lane 7, 357.5 ps) is 20 ps before
  the top's register and the earliest register is ungated. The gates make the partition tree deeper,
  not differently scaled.
- Wire and cell share. This is the cause, together with the top's SLVT buffers (above).

Not run or not checked:

- No fix was tried. A target set at SS alone cannot hold the top's subtree among the partitions'
  sinks at both corners. At SS the top's earliest register is 10.1 ps after the partitions'
  earliest.
- Only release 1.0 was traced for comparison, on the 1.0 layouts that release-1.3 left in its build
  folder. Releases 1.1 and 1.2 were not traced.
- The first two sessions of skew-ff-1 stopped before any trace, one without the engine settings and
  one on a report option that the session refused.
