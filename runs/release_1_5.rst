Release 1.5: the compact derivative
===================================

Release 1.5 keeps the function of release 1.4 and builds each of the four weight memories from two
256x64 halves, in a top whose north band shrinks to their height. The partition is release 1.4's
spare partition as it is, with its views and its sign-off run; only the top is laid out again. The
derivative is a copy of the tree with the patches of ``compact/`` after those of ``lowpower/`` and
``eco/hunt_limit/`` (``make compact-tree``, ``mk/compact.mk``):

- ``compact/10-rtl.patch``: the weight memory wrapper holds ``u_macro_low`` (bits 63:0) and
  ``u_macro_high`` (bits 127:64) on one address, chip enable, write enable and gated clock.
- ``compact/20-designs.patch``: the design description and the constraints name the 256x64.
- ``compact/30-flow.patch``: the outline, the pairs and their gates, the power grid's macro grid, the
  clock balance and trim, the spare groups after the clock tree, and the floorplan check.

``make compact-layout`` builds the top, ``signoff/sheratan_mru_compact.toml`` signs it off, and
``make compact-checks`` and ``make compact-clock-skew`` run the project's own checks.

Floorplan
---------

The derivation is in the specification (Floorplan, Top of the compact derivative). The partition
row keeps the width at 603.936 um. The core is 159.84 um high, the most on the 2.16 um step of
eight rows that keeps the die within 100,000 um2, so the die is 603.936 x 164.160 um, 99,142 um2,
21.6% under the product's 126,537 um2. Between the partitions' north edge (96.61 um) and the
pairs' keep-out (116.8 um) the band under each pair is 20.2 um high. Each pair is centred where its
256x128 stood, its halves 12.224 um apart with their pins facing (the low half mirrored), and the
pair's clock gate stands in the top row of the gap.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 603.936 164.160 ) um
   [INFO FLW-0905] Weight memory 0: halves at 57.888 and 86.832 um, gap 12.224 um
   [INFO FLW-0903] Clock root: u_weight_fetch_0.u_sram.u_clock_gate.u_icg at 80.19 161.73

Global routing on compact-4 ends with one overflowing edge, one track at (369.4, 156.2) um, at the
north end of pair 2's low half, where its address, enable and clock pins meet the gate and its
pads. After the repairs of the global route stage, the two edges that overflowed on the way stood
at the partitions' north edge under pairs 0 and 1 (85.5, 97.5 and 220.0, 99.8 um), where the
partitions' north pins leave. Detailed routing ended with no violation. The tightest area is at a
record memory's pins (473.1, 153.9 um, 109% of what detailed routing can fill), as in release 1.4.
We did not widen the gap or move the gate's pads in this release, and list the overflow below.

The floorplan check holds the derivative's outline and a new rule for the pairs: the halves of a
weight memory face each other. A copy of the floorplan with pair 2's high half turned (MY) failed
it: ``u_weight_fetch_2.u_sram.u_macro_high has its pins east, away from its other half``.

Spares
------

The spare groups go in after the clock tree and its repair, before global routing, in the global
route stage's first hook (``flow/scripts/spare_groups.tcl``). The plan is release 1.4's
(``scripts/spare_plan.py``) with targets on the cells alone (``--cover greedy``): its grid cover put
a target over partition 0, out of a spare's 15 um search from any free site (``spare plan: no site
for SDFHx1_ASAP7_75t_R within 15.0 um of [63.396 18.252]``). Every other net is then special while
the tie nets are routed on M2 and M3 alone, and the flow's layer range is set again.

- First try (compact-2): no capacity above M3 in global routing. The router still took 103 um of
  M4 and 64 um of M5 for the ties.
- Second: the detailed router limited to M2 and M3 for the ties. 178 um of M2 and 130 um of M3,
  and in a test route of the whole design afterwards the other nets used M4 to M7 and the ties
  stayed on M2 and M3.

Spare figures of compact-4 are in the table below (``make compact-spares``).

Clock tree
----------

Review row 25 asks for the top's tree and pads in the partitions' threshold class (RVT), so that
both sides of the skew across the hierarchy scale alike from SS to FF, with the balance checked at
both corners. The top registers' mean arrival against the partitions' registers' mean, and the
skew across the hierarchy, from flat timing of each layout:

.. list-table:: Attempts at the clock, flat timing with the project's 85 ps bar
   :header-rows: 1

   * - run
     - top tree
     - top mean minus partitions' mean, SS / FF
     - skew SS / FF (ps)
     - latest arrival (ps)
   * - compact-cts-1
     - every buffer and pad RVT
     - the tree stage only: partition pins at 383 to 415 ps, so the top's target (pins plus the
       partitions' 265 ps) came to 696 ps
     - not routed
     - over 595
   * - compact-b1
     - release 1.4's: SLVT tree, SLVT and LVT pads, balance and trim at SS
     - +0.3 / +24.7 ps
     - 87.2 / 76.4
     - 568.2
   * - compact-2
     - SLVT trunk; the top's subtree RVT from the leaves up while the placement estimate stays
       under the target (4 of 9 levels), RVT pads
     - -20.2 / +1.6 ps
     - 99.1 / 66.9
     - 567.3
   * - compact-3
     - as compact-2, and the trim goes on level by level on the extracted wires (6 of 10 levels)
     - -8.2 / +5.2 ps
     - 90.1 / 68.4
     - 571.4
   * - compact-4
     - as compact-3, and then single buffers of the next level
     - +2.0 / +9.0 ps
     - 89.4 / 68.4
     - 571.4
   * - compact-5
     - as compact-4, with each partition pin's target offset from compact-4's flat timing so
       that every partition's registers centre on one arrival
     - not read
     - 94.7 / 67.1
     - 578.7

An RVT trunk cannot meet the insertion limit: the partitions' pins alone arrive at 383 to 415 ps
at the tree, and the partitions add about 265 ps. With the trunk SLVT, the rest of the plan works
as the review expected: release 1.4's top tree on this floorplan puts the top's registers 24.7 ps
after the partitions' at FF (84.9 ps of skew in release 1.4), and compact-4 puts them 9.0 ps after
with the top centred at SS, so the FF skew falls from 76.4 to 68.4 ps.

At SS every layout misses the project's 85 ps. In compact-b1 and compact-4 the worst pair is two
partition registers, lane 0's latest gated integrator (``tone_sum[2].u_integrator.sum[9]``)
against an early NCO register of lane 6:

.. code-block:: text

   compact-4 clock WC: skew 89.4 ps (limit 85) between u_lane_0/tone_sum[2].u_integrator.sum[9]$_SDFFE_PP0P_/CLK late
             and u_lane_6/tone_pair[2].u_nco.accumulator[1].phase[16]$_DFFE_PP_/CLK early,
             20.3 ps of common-path pessimism removed at clkbuf_4_0_0__04633_/Y
   compact-4 clock BC: skew 68.4 ps (limit 85) between u_lane_7/tone_sum[4].u_integrator.sum[26]$_SDFFE_PP0P_/CLK late
             and u_lane_3/tone_pair[3].u_nco.sine_magnitude[8]$_DFF_P_/CLK early,
             12.7 ps of common-path pessimism removed at clkbuf_4_0_0__04633_/Y

Each partition spans about 103 ps from its latest late to its earliest early register, which the
reused spare partition fixes, and its registers' centre sits up to 7.8 ps from the others' in flat
timing although the trim brings every pin within 1 ps of the target. The top sees a partition's
clock pin through its timing view, whose load and slew differ from the partition's real tree, and
the last pad's slew moves the partition's registers as well. compact-5 offset each pin's target by
its partition's distance from the mean centre (``scripts/lane_offsets.py``, not kept). The trim met
the targets within 3.3 ps, but the partitions moved about twice as far (lane 3's centre by 14.5 ps
for 7.5 asked), because a slower pad also slows the partition's first buffer, and the skew grew to
94.7 ps. With every partition centred the pair would come to about 83 ps.

The bar stays pending as ``compact_clock_skew`` in ``signoff/pending`` with compact-4's figures;
``make compact-clock-skew`` reports it, and ``make signoff`` prints it as open. The requirements'
100 ps and the insertion limit are met. compact-4 is the released layout: it follows the plan, and
its worst corner is the same partition pair that limits release 1.4's own tree on this floorplan.

Release 1.4 against the derivative
----------------------------------

.. list-table:: Release 1.4 (release-1.4, the changed top) and the derivative (compact-4, its
   sign-off compact-so-3 on the spare partition of lane-spares-so-4, flat timing and own checks of
   compact-checks-3)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - die, outline
     - 126,537 um2, 603.936 x 209.520 um
     - 99,142 um2, 603.936 x 164.160 um
   * - partition setup / hold (sign-off)
     - +20.6 / +10.3 ps
     - the same partition
   * - top setup / hold (sign-off, both modes, SS and FF)
     - +40.0 / +7.4 ps
     - +48.3 / +5.7 ps
   * - flat ``func``: setup at SS / hold at FF
     - +16.5 / +9.2 ps
     - +16.5 / +7.4 ps
   * - flat ``shift``: setup at SS / hold at FF
     - +99.7 / +10.4 ps
     - +99.7 / +10.4 ps
   * - core clock skew across the hierarchy at SS (the project's bar 85 ps)
     - 84.1 ps, ``u_lane_0/tone_sum[2].u_integrator.sum[9]`` late against
       ``u_lane_4/tone_pair[2].u_nco.accumulator[1].phase[16]`` early
     - 89.4 ps, ``u_lane_0/tone_sum[2].u_integrator.sum[9]`` late against
       ``u_lane_6/tone_pair[2].u_nco.accumulator[1].phase[16]`` early
   * - core clock skew across the hierarchy at FF
     - 84.9 ps, ``u_weight_fetch_0.wgt_data[16]`` late against
       ``u_lane_2/tone_pair[3].u_nco.sine_magnitude[8]`` early
     - 68.4 ps, ``u_lane_7/tone_sum[4].u_integrator.sum[26]`` late against
       ``u_lane_3/tone_pair[3].u_nco.sine_magnitude[8]`` early
   * - latest core clock arrival (limit 595 ps), SS / FF
     - 571.3 / not listed
     - 571.4 / 356.5 ps
   * - power at TT on the workload (goal 99.3 mW)
     - 84.34 mW
     - 85.94 mW
   * - of it, the memories' Liberty internal power (their clock pins in enabled cycles, an estimate)
     - 3.76 mW (8 memories)
     - 5.16 mW (12 memories)
   * - the unit with every memory clock ungated (1.345 pJ each edge, 2.86 mW a memory; estimate)
     - 103.45 mW
     - 115.08 mW
   * - placed cells of the top, and its spares and ties
     - 29,382, 551 and 118 (59 groups)
     - 29,045, 420 and 90 (45 groups)
   * - utilization of the band (the top's cells in its rows)
     - 6.6% (4,133 um2 in 62,837 um2)
     - 11.3% (3,990 um2 in 35,279 um2)
   * - wire length of the top
     - 386,091 um
     - 356,556 um
   * - global route overflow (edges)
     - 0 (release 1.3's top, which 1.4 keeps)
     - 1
   * - static IR drop, top
     - 1.10%
     - 0.84%
   * - SLVT share, top / with the partitions
     - 4.1% / 7.5%
     - 10.2% / 8.7%

The band's cells grow denser, not more: the top's cell area is 3,644 um2 at sign-off against 3,718
um2. The unit's power rises by 1.6 mW, because the pairs double the memories' clock-pin energy in
the cycles when a weight memory is read or written (3.76 to 5.16 mW) and their leakage (1.03 to
1.55 mW). The sign-off counts each half at 2.0 mW, the specification's 4.0 mW for a 256x128 halved,
so the added figure stays 22.0 mW. Every power figure that involves the memories rests on their
abstract model. The IR drop is lower on the shorter die, with the same mesh and bump pitch. More SLVT comes from the repair after global routing, which changed
the threshold flavor of 1,362 cells in compact-4.

.. list-table:: Spares of the derivative (``make compact-spares`` on compact-4)
   :header-rows: 1

   * - kind
     - cells
     - farthest logic cell (um)
   * - all kinds
     - 420 and 90 ties (1.79% of 28,535 logic cells)
     - 29.8 (limit 30)
   * - SDFH, INV, NAND2, NOR2, AO22
     - 45 each
     - 31.1, 31.1, 30.5, 30.2, 29.8
   * - BUF (x2 and x4)
     - 90
     - 31.0
   * - XNOR2 / XOR2, AOI22 / OAI22
     - 23 / 22, 23 / 22
     - 74.2 / 75.7, 74.3 / 76.0
   * - ICG
     - 15
     - 111.8

Every one of the 90 tie nets is routed on M1 to M3 in the final DEF (``scripts/net_layers.py``;
the same check with M1 and M2 alone fails on 1.4's spare top). The cover was planned on the layout
after the tree and its repair, and the repair after global routing and the hold ECO then added
cells: the farthest logic cell ends 0.2 um inside the limit, against 27.3 um in 1.4.

Worst paths by class
--------------------

``runs/worst_paths_1_5.rst`` (``make compact-worst-paths``) times the partition, the top with the
partition's views and the flat netlist on compact-4. The worst of each class, slack in ps at setup
(SS) and hold (FF):

.. list-table::
   :header-rows: 1

   * - class
     - top setup / hold
     - flat setup / hold
   * - port budget
     - 54.9 / 7.4
     - 58.8 / 7.4
   * - crossing bound
     - 241.9 / none
     - 99.7 / none
   * - memory
     - 157.0 / 33.8
     - 157.0 / 33.8
   * - gated clock
     - 172.3 / 136.9
     - 16.5 / 10.4
   * - datapath
     - 45.0 / 11.0
     - 26.9 / 11.0

The memory paths keep 157 ps of setup and 33.8 ps of hold. The flat worst setup is a gated-clock
path inside a partition (16.5 ps) and the flat worst hold a port path (7.4 ps).

Pictures
--------

``runs/sheratan_mru_compact.png`` (``make compact-pictures``) shows the derivative's top with the
weight memory halves and the spares marked, beside ``runs/sheratan_mru_spares.png``, release 1.4's
spare top, drawn at the same scale (0.8 um a pixel).

What failed on the way
----------------------

- The spare plan's grid cover put a target over partition 0 (above). The plan now takes
  ``--cover greedy`` for the derivative; the spare base keeps the old cover and its plan.
- The first way of routing the ties first (no global capacity above M3) let them reach M5.
- compact-so-1, the first sign-off of compact-3, passed 29 checks and failed ``levels``: the spare
  partition's GDS had been rebuilt after its last sign-off run, so no run of its own had judged it,
  and without the partition the power figure read 37.3 mW. lane-spares-so-3 then signed off the
  partition again.
- While the derivative's sign-off compact-so-2 ran, ``make compact-handoff`` rebuilt the spare
  partition in the power recovery's copy, because ``scripts/spare_plan.py`` had changed, and then
  the derivative's top, whose partition views were newer. The partition's DEF came out the same,
  its GDS with a new date. compact-so-2 and the checks that were running were stopped,
  lane-spares-so-4 signed off the partition's new GDS, and the top was built again to the same
  trim and flat figures (compact-4).

``make compact-signoff SIGNOFF_FLAGS=--release`` then ran on compact-4 without rebuilding a stage
(compact-so-4): SIGNOFF PASS under the release bars, 31 checks with the record, and the own-check
verdict over its two items printed ``compact_clock_skew`` as OPEN with its 89.4 ps.

Re-layout with the memory hold (compact-6)
------------------------------------------

Release 1.4.1's repair (``runs/release_1_4_1.rst``) carries the same hold as the derivative's pair
wrapper, so its patches come before the derivative's and the top was laid out again from the
RTL at 4e52b34 (compact-6), with the memory hold register kept out of the chains by the repair's
flow patch. Nothing else changed. The figures move by what a new placement gives:

.. list-table:: compact-4 (85b1134, compact-so-3) against compact-6 (4e52b34, compact-so-6,
   compact-checks-4)
   :header-rows: 1

   * - figure
     - compact-4
     - compact-6
   * - top setup / hold (sign-off)
     - +48.3 / +5.7 ps
     - +29.1 / +2.6 ps
   * - flat ``func``: setup at SS / hold at FF
     - +16.5 / +7.4 ps
     - +16.5 / +3.6 ps
   * - core clock skew across the hierarchy, SS / FF (the project's bar 85 ps)
     - 89.4 / 68.4 ps
     - 86.5 / 69.5 ps
   * - latest core clock arrival (limit 595 ps)
     - 571.4 ps
     - 564.0 ps
   * - power at TT on the workload (goal 99.3 mW)
     - 85.94 mW
     - 85.91 mW
   * - placed cells of the top, spares and ties
     - 29,045; 420 and 90 in 45 groups
     - 28,756; 402 and 86 in 43 groups
   * - farthest logic cell from a spare (limit 30 um)
     - 29.8 um
     - **32.7 um**, at (587.9, 161.9) um
   * - global route overflow after repair
     - 1 edge
     - 1 edge, with free tracks
   * - IR drop at the top
     - 0.84%
     - 0.90%

The spare plan covers every logic cell placed before global routing within 30 um; the repair
after global routing then removed 406 buffers, resized 3,011 cells and inserted 3, and one cell
near the die's northeast corner ends 2.7 um beyond the reach. It stands in ``signoff/pending``
(``compact_checks``), beside the skew. The memory reset test passes on the derivative's RTL.

Not done yet: the release run of all eleven configurations from a clean clone, and so
``runs/release_1_5.csv``.
