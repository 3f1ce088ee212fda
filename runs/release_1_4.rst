Release 1.4: spare base and the hunt limit in metal
====================================================

Release 1.4 is release 1.3 with groups of tied-off spare cells in the base layers of both levels,
put into 1.3's routed databases by a scripted stage, and the first change made with them in metal
alone: the marker hunt limit goes from 8,192 to 16,384 core cycles. Releases 1.0 to 1.3 are
unchanged and keep rebuilding. Everything runs in the power recovery's copy of the tree
(``build/lp/tree``):

- ``make -C build/lp/tree spares`` (``mk/spares.mk``): the spare base of both levels, from 1.3's
  final databases, with the spare partition's views and the spare tables.
- ``eco/hunt_limit/``: the function change as patches after ``lowpower/`` (RTL, interface note,
  model, cases, bench), in ``build/hunt/tree``; ``eco/hunt_limit/metal_edit.tcl``, the edit at
  named nets of the routed top.
- ``make -C build/lp/tree hunt-dry-run`` and ``hunt-layout`` (``mk/hunt.mk``): the dry run and the
  change on the spare base's top.

.. list-table:: Release 1.3 (release-1.3), the spare base (lane-spares-so-1, top-spares-so-1,
   flat_spares) and the changed top (hunt-so-1, flat_hunt), all at 5c8d514's layouts; the release
   run release-1.4 (546e385) gave the same sign-off figures
   :header-rows: 1

   * - figure
     - 1.3
     - spare base
     - changed top
   * - partition setup / hold (sign-off)
     - +20.6 / +10.3 ps
     - +20.6 / +10.3 ps
     - the spare base's partition
   * - top setup / hold (sign-off)
     - +40.0 / +7.4 ps
     - +40.0 / +7.4 ps
     - +40.0 / +7.4 ps
   * - flat ``func``: setup at SS / hold at FF
     - +16.5 / +9.3 ps
     - +16.5 / +9.2 ps
     - +16.5 / +9.2 ps
   * - flat ``shift``: setup at SS / hold at FF
     - +99.7 / +10.4 ps
     - +99.7 / +10.4 ps
     - +99.7 / +10.4 ps
   * - core clock skew across the hierarchy, SS / FF (the project's bar 85 ps)
     - 84.1 / 84.9 ps
     - 84.1 / 84.9 ps
     - 84.1 / 84.9 ps
   * - latest core clock arrival (limit 595 ps)
     - 571.2 ps
     - 571.3 ps
     - 571.3 ps
   * - power at TT on the workload, partition / unit (goals 6.98 / 99.3 mW)
     - 6.085 / 84.331 mW
     - 6.085 / 84.335 mW
     - 6.085 / 84.338 mW
   * - placed cells, partition / top
     - 25,076 / 28,713
     - 25,348 / 29,382
     - 25,348 / 29,382
   * - spares, partition / top
     - none
     - 272 / 669
     - 272 / 669, 8 of the top's used
   * - utilization (sign-off), partition / top
     - 65.6% / 47.2%
     - 66.2% / 47.3%
     - 66.2% / 47.3%
   * - wire length, partition / top
     - 102,041 / 385,238 um
     - 102,540 / 385,684 um
     - 102,540 / 386,091 um
   * - static IR drop, partition / top
     - 0.19% / 1.10%
     - 0.19% / 1.10%
     - 0.19% / 1.10%
   * - SLVT share, partition / top / unit
     - 8.0% / 5.8% / 7.8% (placed DEF)
     - 8.5% / 4.1% / 7.5% (final DEF)
     - 8.5% / 4.1% / 7.5% (final DEF)

The spares are RVT, so the final DEF's SLVT share is lower at the top than 1.3's placed one only
because the tree and repair cells after placement are RVT too.

Spare base
----------

``scripts/spare_plan.py`` covers every logic cell of a level (not filler, decap or tap) with
groups: an even grid of targets, dropped where no cell is in reach or every cell is covered
twice, against a greedy cover, whichever needs fewer. The reach is 15 um in the partition and
30 um at the top, planned 3 and 2 um short for the group's own spread. Each group holds one cell
of each kind, the kinds that release 1.1's ECO added (94 inverters, 110 AND-OR gates, 75 AND,
NAND and NOR gates, 5 XNOR2, 88 scan flops, and its fanout buffers): SDFHx1, INVx1, NAND2x1,
NOR2x1, XNOR2x1 or XOR2x1 and AOI22x1 or OAI22x1 in turn, AO22x1, BUFx2, BUFx4, an ICGx1 in every
third group, and two TIELOx1, all RVT.

The layout is routed already, so each spare takes a site only where the filler leaves room with a
site to spare on each side, no M2 wire comes near the cell's own M2 shapes (the kit's end-of-line
room at their ends), every input has an M2 track free above it, and the cell sits 0.27 um from
every clock wire on M1 to M3. ``flow/scripts/spare_cells.tcl`` places the spares on those sites
with every cell of 1.3 left where it is, ties their inputs and puts the filler back around them.
The tie nets are routed in a scratch DEF (``scripts/held_wires.py``, ``flow/scripts/held_route.tcl``)
where every other net is a special net whose wires the router must leave, and where the clock
wires on M2 and M3 carry a 0.22 um keep-out; their routes are then spliced into the placed DEF.

.. list-table:: The spare base
   :header-rows: 1

   * - level
     - groups
     - spares and ties
     - farthest logic cell from a spare
     - tie nets, on
     - other nets rerouted
   * - ``mru_lane``
     - 24
     - 224 and 48 (1.08% of 25,076 cells)
     - 9.5 um (limit 15)
     - 48, M2 and M3
     - 0
   * - ``sheratan_mru``
     - 59
     - 551 and 118 (2.33% of 28,713 cells)
     - 27.3 um (limit 30)
     - 118, M2 and M3
     - 0

.. list-table:: Farthest logic cell from a spare of each kind (um)
   :header-rows: 1

   * - level
     - SDFH
     - INV
     - NAND2
     - NOR2
     - XNOR2 / XOR2
     - AOI22 / OAI22
     - AO22
     - BUF
     - ICG
   * - ``mru_lane``
     - 19.7
     - 11.9
     - 11.8
     - 12.8
     - 23.6 / 23.1
     - 24.1 / 23.5
     - 12.2
     - 11.0
     - 30.6
   * - ``sheratan_mru``
     - 29.3
     - 28.6
     - 28.9
     - 28.8
     - 74.8 / 78.4
     - 74.3 / 78.6
     - 28.7
     - 28.0
     - 104.7

The kinds that alternate, and the clock gate, are in every second or third group, so they reach
less far. ``doc/spares_mru_lane.csv`` and ``doc/spares_sheratan_mru.csv`` list every spare.

Clock arrival against release 1.3
---------------------------------

Release 1.4's plan holds every sink's clock arrival at SS and FF equal to 1.3's. Flat timing lists the
arrival at each of the 30,511 sinks, and ``scripts/clock_compare.py`` compares the lists. Three
attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - largest difference, SS / FF
     - what limited it
   * - clock nets held as special nets, ties free to pass next to them
     - 0.72 / 0.30 ps
     - 119 of the partition's clock nets gained up to 0.08 fF (1.3%) of coupling to tie wires
   * - also a 0.22 um keep-out around every clock wire on M2 and M3 (the extraction counts a
       neighbour on the same layer up to 0.216 um away), and every spare 0.27 um from them
     - 0.041 / 0.021 ps
     - tie wires under and over the clock's M4 and M5 wires still count in its load (104 clock
       nets by up to 0.018 fF)
   * - the keep-out under and over the clock wires too (from M4 only, or from every layer)
     - not routed
     - 158 to 227 violations on the tie nets: the keep-out leaves them no way out

The spare base is the second attempt. Flat skew and latest arrival are those of 1.3 to 0.1 ps at
both corners. The item stays pending (``signoff/pending``) with its best figure.

The metal-only change
---------------------

Written at its source, the change is one flop and a few gates, where the resynthesized RTL would
touch about 77 registers. The dry run (``make -C build/lp/tree hunt-dry-run``) checks each named net
of ``metal_edit.tcl`` against its driver, lists the spare groups within 30 um and maps each gate
onto the nearest free spare of its kinds:

.. list-table:: Edit gates on spares (dry run of the spare base)
   :header-rows: 1

   * - gate
     - function
     - spare
     - distance from its nets' pins
   * - flop
     - bit 13 of the hunt timer (SDFH, QN is bit 13 inverted)
     - ``spare_g19_sdfh``
     - 11.1 um
   * - t13
     - bit 13, from QN
     - ``spare_g19_inv``
     - 10.6 um
   * - limit
     - not at the limit: NAND2 of the low 13 bits full (``net9364``) and bit 13, in place of the
       old inverter ``remap9394`` on ``_07664_``
     - ``spare_g19_nand``
     - 11.0 um
   * - zero
     - settle compare's zero term: AO22 of the old term and QN 13, B pair tied low
     - ``spare_g19_ao``
     - 12.1 um
   * - low_full
     - QN 13 and the low 13 bits full: NOR2 of bit 13 and the old limit
     - ``spare_g19_nor``
     - 11.8 um
   * - bit12
     - bit 12, which now wraps after 8,191: OAI22
     - ``spare_g19_oai``
     - 10.5 um
   * - wrap
     - bit 12's clear or wrap: AO22
     - ``spare_g24_ao``
     - 27.1 um
   * - bit13
     - bit 13 sets once the low 13 bits are full, clears with the timer: AOI22
     - ``spare_g24_aoi``
     - 26.9 um

Seven gates and one flop, in two groups (g19 and g24; g38 is the next at 47 um). Bit 12's old
gate ``_26237_`` stays, without a load. The stage (``flow/scripts/metal_eco.tcl``,
``scripts/metal_branches.py``) rewires the spares, moves ``remap9394`` and ``_19179_`` to new nets
of their own, cuts back the wiring that the moved pins free (one pin each from ``_03337_``,
``_07664_``, ``_07680_`` and ``_15309_``, and the spares' inputs from three tie nets), and routes the
7 new nets and 10 branches on M2 to M4 with every other net held. A branch runs from its new pins
to the nearest pin left on its net; the clock branch ends on an M4 wire of ``clknet_leaf_23``, the
timer's leaf. 13 nets of the spare base changed, none above M4. The new flop joins chain 65 after
``u_deskew.hunt_timer[12]``, whose link ``_03337_`` has no wiring above M4.

.. list-table:: Frozen figures of the change (sign-off's ``frozen``, hunt-so-1)
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted (new connections below V4)
     - 20: the 7 new nets and 13 of the spare base's
   * - layers held
     - V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9 unchanged, and the base layers, fill included
   * - clock tree
     - unchanged but for the new sink ``spare_g19_sdfh`` on ``clknet_leaf_23__04632_``

The new sink adds load to its leaf: the leaf's 47 other sinks come up to 1.2 ps later at SS and
0.7 ps at FF. The leaf is at neither end of the skew, which stays 84.1 and 84.9 ps
(``scripts/clock_compare.py``).

Timing
~~~~~~

The first edit put an AO22 after the old inverter of the limit, whose net feeds the time-out
into the state machine and the causes. Flat timing at SS missed setup by 30.6 ps there
(``u_deskew.arm[5]``), and sign-off by 11.9 ps (hunt-slack-1): the path from ``hunt_timer[2]`` ran
through the carry chain, ``remap9387``, ``remap9393``, ``remap9394`` and the spare AO22 (81 ps with
the 11 um detour), and ``_07663_`` carried a 29 um branch to the far group (132 ps of slew). The
edit was written again with the limit as a NAND2 of the full term and bit 13 in the inverter's
place, one gate instead of two on the path, and bit 12's gate in the near group: flat setup is then
+16.5 ps at SS, that of the spare base.

Own checks
----------

Spare base, spares-checks-2 (``make -C build/lp/tree spares-checks`` at bfed110): reset, scan
through all 8 and 68 chains with 24 spare flops and 8 spare gates exempt in a partition and 59 and
20 at the top, SLVT, the floorplan check (6 and 7 rules met, the same exemptions), every clock gate
in reset and when idle (77 a partition, 8 at the top, the spare gates exempt while still), flat
timing, the hand-off constraint check, the eight-lane clock-offset run on the final netlists and
the Gray report passed. The clock arrival comparison failed at 0.041 ps, as above.

Changed top, hunt-checks-1 (``make -C build/lp/tree hunt-checks`` at 5c8d514's layouts): scan
through all 68 chains (chain 65 now 908 flops, the new flop on it and 58 spare flops exempt), SLVT,
the floorplan check, the clock gates on the netlists and the patched RTL, the reset checks of the
patched RTL, flat timing, the hand-off constraint check, the Gray report (``runs/gray_bus_1_4.rst``),
the clock-offset and error cause runs of the patched bench on the changed netlists, and the new
leaf at neither end of the skew passed. The error cause run fails, as it must, on the spare base's
netlists (errors 8,199 cycles after the start, hunt-timeout-fault). The patched bench also passed
on the patched RTL, in sign-off's ``bench`` (hunt-so-1) and in CI's function-hunt step.

The sign-off command passed all 29, 31 and 31 checks of the three configurations with
``--record`` (lane-spares-so-1, top-spares-so-1, hunt-so-1), and then all 30, 32 and 32 under
``--release`` at 00feeca (lane-spares-so-2, top-spares-so-3, hunt-so-2), every figure equal to its
recorded row. A top's sign-off peaked at 22.2 to 23.7 GB and the partition's at 9.4 GB; two run
side by side left 14.0 to 15.8 GB of the machine free.

Release run
-----------

Run release-1.4 was ``make release`` at 546e385 in a fresh clone beside the locked files, with an
empty build folder: three chains side by side (1.0 then 1.1; the grade; 1.3 then the spare base
and the change), 205 minutes, exit 0. Every configuration gave SIGNOFF PASS under ``--release``:

.. code-block:: text

   SIGNOFF PASS mru_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sheratan_mru: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sheratan_mru_error_cause: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mru_lane_1125: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS sheratan_mru_1125: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mru_lane_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS sheratan_mru_lp: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS mru_lane_spares: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS sheratan_mru_spares: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sheratan_mru_hunt: 32 passed; not applicable: antenna, rebuilt

The rebuilt 1.0, 1.1, 1.2 and 1.3 matched the figures of their releases (four figure comparisons
passed). The own checks of 1.0, the ECO, the grade, the power recovery (with the clock gate check)
and the change passed. The spare base's passed all but the clock arrival comparison, as before:

.. code-block:: text

   clock compare WC: 30511 sinks, 0 new, largest difference 0.0414 ps at u_lane_1/u_ctrl.tone_setting[5].start[21]$_SDFFE_PP0P_/CLK (tolerance 0.01 ps)
   clock compare BC: 30511 sinks, 0 new, largest difference 0.0212 ps at u_lane_6/u_ctrl.tone_setting[5].start[21]$_SDFFE_PP0P_/CLK (tolerance 0.01 ps)
   spare base checks: FAIL

``make release`` exits on the sign-off verdicts alone, so this miss is seen only in its log; it
stands in ``signoff/pending`` after three attempts. The figures of the three 1.4 configurations
are in ``runs/release_1_4.csv`` (written by ``scripts/compare_figures.py --write release-1.4``),
and ``make release-1.4-figures`` on the earlier runs lane-spares-so-2, top-spares-so-3 and
hunt-so-2 found every figure equal. Each sign-off's peak memory was logged: partitions 11.5 to
12.9 GB, tops 20.8 to 22.5 GB, and the machine never had less than 15.7 GB free, with at most two
tops side by side. The hand-offs of 1.1, the grade, the power recovery and 1.4 were written.

What failed on the way
----------------------

- The first spare sites were legalized next to the targets with no regard for the routing. With
  every net but the ties held, the router found no access to 5 pins (DRT-0073), and with only the
  clock nets held it rerouted 528 nets and put ties on M4 and M5. Limiting detailed routing to M3
  rerouted 6,139 nets, and allowing M1 patched 1,612. The sites are now picked by the M2 rules
  above, which left the router nothing to move.
- The site picker first took the SDFH's end-of-line rule as plain spacing (two violations), then
  held the supply rails to it (no site at all), and at the top read the row height as 0 where a
  macro splits a row (214 overlaps); each was mended before the spare base above.
- The spare plan of the clock keep-out first counted the tie cells' supply pins as pins to reach
  (no site for any tie cell).
- The change's first stage route gave ``net6424`` two branches to the same pin, one of which the
  scratch DEF dropped: the final report stopped on an open net (RCX-0570). Branches of one net to
  one pin are now one branch.
- top-spares-so-2 started beside lane-spares-so-2 and failed ``levels`` and ``record``: the
  partition's run folder was emptied when both started, so the top found no run of its partition
  and took none of the partitions' power (35.654 mW against 84.335). top-spares-so-3, after the
  partition's run, passed.
- The first release run (release-1.4a, at 98801ae) started each sign-off once 24 GB were free.
  Three top sign-offs started that way within six minutes and later peaked together, and the
  kernel killed 1.0's top run for lack of memory. The run was stopped; a sign-off now starts only
  when its expected peak (24 GB a top, 10 GB a partition) fits beside those still running within
  48 GB (``scripts/memory_gate.py``), and release-1.4 ran on that commit.
- spares-checks-1 stopped every check after its first on an unquoted make argument, and the clock
  gate check counted the spare gates as missing from its list; both were mended for
  spares-checks-2.

Pictures
--------

``make pictures-1.4`` draws both spare levels with their spares marked, and the changed top with
the spares it uses and the nets it changed marked:

.. image:: mru_lane_spares.png
.. image:: sheratan_mru_spares.png
.. image:: sheratan_mru_hunt.png
