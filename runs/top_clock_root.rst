Top clock tree: root at the corner, SLVT buffers
================================================

The top was placed on the routed partition's abstract (LEF and one Liberty view a corner) with the
planned settings. Placement met timing at the slow corner on ideal clocks (10.6 ps of setup slack),
but the first clock tree put the partitions' flops past the insertion cap. We read the clock paths
buffer by buffer at each try. The figures are from our stage report at the slow corner with the
late and early derates. Latency "with blocks" adds the tree inside each partition, as its timing
view gives it, to the arrival at its ``core_clk`` pin.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane 7 pin, late (ps)
     - arrival with blocks (ps)
     - spread (ps)
   * - top-1
     - planned settings
     - 406
     - 489 to 612
     - 122
   * - top-2
     - scan mux fixed under the ``core_clk`` pin
     - 434
     - 502 to 638
     - 136
   * - top-3
     - tree built of SLVT buffers
     - 310
     - 404 to 506
     - 102
   * - top-3, routed
     - global and detailed route, ECO
     -
     - 368 to 467
     - 99

Cause
-----

In top-1 the placer pulled the two cells of the core clock's scan mux to the middle of the die
(x = 282 um), the middle of their loads. The clock then ran about 380 um from the northwest pin to
the mux on two inverters and reached the mux after 207 ps, before the tree began. Fixing the mux
under the pin (``flow/scripts/clock_root.tcl``, before global placement) moved the tree's root to
the corner, but the tree then balanced every partition to the farthest one, lane 7, about 640 um of
route away, and the RVT buffers reached its pin at 434 ps. With the 231 ps inside the partition that
is far over the 595 ps cap, and the top's own registers and memories were delayed to match.

Fix
---

Building the top's tree of SLVT buffers (BUFx12f, BUFx16f and BUFx24) cut the trunk to lane 7 from
434 to 310 ps, in line with the 290 ps nominal budget of the plan (295 ps without the derate). The
SLVT share of the top stayed at 3.2% of its cells. The latest arrival at any register, the
partitions' included, is 467 ps on the routed database, 128 ps under the cap, and the spread is
99 ps against the limit of 100 ps.

Routing
-------

Global routing of the top started with overflow on 9,266 edges and cleared it in its extra passes
(none left), and detailed routing ended with no violations. The ECO stage added 8 hold buffers for
scan shift. Tool lines are in ``tools/logs/sheratan_mru_route.txt``.

.. list-table::
   :header-rows: 1

   * - stage (top-3)
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - placement, ideal clocks
     - 10.6
     - 4.8
     - 21,340
   * - clock tree, after repair
     - 6.9
     - 10.2
     - 22,167
   * - global route, after repair
     - 19.0
     - 11.2
     - 26,938
   * - final, extracted, after the ECO
     - 24.4
     - 11.0
     - 26,946

Flat timing
-----------

``make flat-timing`` times the routed top with every partition's routed netlist and parasitics,
one corner a session, under the top's functional SDC. The crossings inside the partitions are
left to their own constraints there, so the lane clocks and the core clock are unrelated in this
view. We ran it on top-4 and again on top-5, the rebuild after the partition's core was resized
(``lane_utilization.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - top-4, SS
     - top-4, FF
     - top-5, SS
     - top-5, FF
   * - core clock arrival at any register or memory (ps)
     - 369 to 477
     - 227 to 303
     - 358 to 476
     - 225 to 301
   * - spread, early and late derates, no pessimism removal (ps)
     - 107
     - 76
     - 118
     - 76
   * - setup slack (ps)
     - 23.4
     - 224
     - 13.0
     - 211
   * - hold slack (ps)
     - 27.2
     - -1.5
     - 28.3
     - 10.1

The latest arrival is 476 ps, 119 ps under the cap of 595 ps. The spread misses the limit of 100 ps
at SS. On top-5 it runs from a register of the top's gather unit (358 ps) to the latest flops of
lane 7 (476 ps). About 42 ps of it is the derate alone (0.95 early against 1.05 late on some 420 ps
of tree), and the nominal spread is about 77 ps. The tree builder balanced the partitions by the
tree delay in their timing views, one figure for all of a partition's registers, while the
partition's own tree spreads them over 64 ps (160 to 223 ps at SS). The next step is to delay the
top's early branches and lanes 3 and 4 against lane 7, by the flat figures. The FF hold
miss on top-4 was on ``seq_data`` into the sequencer's input register, where flat port delays
count from the mean arrival of every register and not only the top's own. It is gone on top-5.

Not checked
-----------

The arrivals with blocks rest on the partitions' timing views, and the memories' timing on their
typical view with a 10% derate, so they are estimates. The memories' clock pins stayed on the
same tree as the flops.
