Top sign-off: static IR drop over the limit
==========================================

The first whole sign-off run of the top (top-so1, on the database of top-3) passed slack, clocks,
electrical, routing, DRC and LVS, and failed the static IR drop, among others listed in
``signoff/pending``:

.. code-block:: text

   fail drop/VDD: 6.2974 % (at most 2), 44.1 mV at u_likelihood_0.u_sram_even.u_macro (169.792, 195.504)
   fail drop/VSS: 7.5489 % (at most 2), 52.8 mV at u_likelihood_0.u_sram_even.u_macro (169.792, 195.504)

The supply is fed from bumps on the M9 straps. The plan gives no bump map, so we took one bump
a rail every 50 um along each M9 strap, VSS half a pitch from VDD, each bump a 16 um pad
(``flow/scripts/bump_points.tcl``, 44 VDD and 36 VSS bumps). The memories count at the
specification's 4 mW and 1.5 mW, and the run's power was 116.9 mW, 108.4 mW of it in the
partitions and memories.

Diagnosis
---------

We read the drop per 50 um tile from sign-off's voltage file and the currents of the segments
around the worst point.

- The four 32x46 record memories were the four worst points, 36 to 44 mV on VDD. Each is 6.1 x
  11.2 um, so the memory grid's M5 straps (0.12 um at a 2.7 um pitch) crossed the M6 straps at
  only four places, and single M5-M6 vias there carried up to 1.9 mA.
- The strip along the north edge read up to 23 mV and the partitions 13 to 21 mV. The largest
  currents of the grid ran in the M7 straps (up to 3 mA, one strap a rail every 21.6 um) and in
  the M6-M7 vias (up to 2 mA), on their way to the M6 straps over the partitions.

Change (top-4)
--------------

- M7 straps at a 10.8 um pitch instead of 21.6 um.
- Memory-grid M5 straps 0.216 um wide at a 1.35 um pitch instead of 0.12 um at 2.7 um.

Both are in ``flow/scripts/top_pdn.tcl``. The top was rebuilt from the floorplan, and routed
clean again.

.. list-table::
   :header-rows: 1

   * - figure
     - top-3 (top-so1)
     - top-4 (``--only ir``)
   * - VDD drop, worst
     - 6.30%, 44.1 mV
     - 3.88%, 27.2 mV
   * - VSS drop, worst
     - 7.55%, 52.8 mV
     - 4.45%, 31.1 mV
   * - worst tile over the partitions, VDD
     - 21.2 mV
     - 14.7 mV
   * - worst tile along the north edge, VDD
     - 23.2 mV
     - 13.6 mV
   * - setup, hold at the flow's final report (ps)
     - 24.4, 11.0
     - 29.8, 10.6

After the partition's core was resized (``lane_utilization.rst``), the top grew to 603.9 x
209.5 um, and its whole sign-off run (top-so3, on top-5) read 4.44% on VDD (31.1 mV) and 5.35% on
VSS (37.4 mV), again at a record memory. The partitions' region read up to 15.7 mV and the strip
along the north edge up to 21 mV on VDD. With the die 21 um wider and 4 um taller, the bumps of
the assumed map moved against the memories, so the figures are not directly comparable with
top-4.

Upper grid and bump pads (top-7)
--------------------------------

The top was rebuilt from the frozen RTL (top-6) and read the same drop with the old grid and bump
map: 4.45% (31.1 mV) on VDD and 5.35% on VSS (top-ir6, ``--only ir``). Sign-off's own analysis
script showed the resistances it uses: about 0.4 ohm a square on every metal from M5 to M9, and
6.3 to 11.8 ohm a cut from V5 up. The M9 straps, 1.6 um wide every 50 um, and the M8 straps every
25 um were therefore as resistive as the M6 and M7 straps below them, and a 1.6 um strap under a
16 um pad took the bump's current through one narrow strip.

Before the next layout we compared grids with the router's static power analysis in scratch
sessions on the top-6 database, with sign-off's resistances, its power of each instance and the
bump pads as feed points. Those sessions are not part of the flow and their scripts are not
committed. Worst drop on VDD:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
   * - M8 and M9 straps of each rail every 5.4 um, bumps as 16 um pads over them
     - 2.12% (14.8 mV)
   * - and M7 straps every 5.4 um instead of 10.8 um
     - 1.29% (9.0 mV), worst at the record memories, 4.7 mV elsewhere
   * - and M5 and M6 straps of their own over the memories
     - 1.02% (7.1 mV)

Memory-grid M6 straps over the 84 um tall weight memories would take M6 tracks that the top routes
over them, so only the record memories got them. The change to ``flow/scripts/top_pdn.tcl`` and
``flow/scripts/bump_points.tcl``:

- M7 straps 0.544 um wide, one of each rail every 5.4 um.
- M8 and M9 straps 1.6 um wide, one of each rail every 5.4 um, 1.1 um apart.
- Record memories: M5 and M6 straps of their own, 1.35 um apart, with cuts from M6 up to M7.
- Bumps: one a rail every 50 um both ways, ``VSS`` half a pitch from ``VDD`` both ways, each a
  16 um pad that feeds every M9 strap of its rail under it, one feed point a strap width apart
  (48 ``VDD`` and 44 ``VSS`` bumps).

top-7 routed with no overflow and no router violations, M7 at 1.75% signal use.

.. list-table::
   :header-rows: 1

   * - figure
     - top-6 (top-ir6)
     - top-7 (top-ir7)
   * - VDD drop, worst
     - 4.45%, 31.1 mV
     - 1.15%, 8.0 mV
   * - VSS drop, worst
     - 5.35%, 37.5 mV
     - 0.94%, 6.6 mV

The partition's own drop at its feed points comes on top, within its 1% share. The bump map is
still our assumption, and the integration notes say so.

Earlier next steps
------------------

top-so3 had left the drop at more than twice the limit at the record memories, and just over it
above the partitions. The two steps it named, a grid of their own for the record memories and a
bump map of our own stated assumption, are the ones taken in top-7.

The run's DRC started before the top was rebuilt as top-4 and read the GDS of top-3.
