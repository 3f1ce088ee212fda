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

Still open
----------

The drop is still more than twice the limit at the record memories and just over it above the
partitions (15.7 mV against 14 mV). The next steps are a grid of their own for the record
memories, with M6 and M7 straps over each one so that their current reaches M7 without running
along M6, and a bump map fixed with the package, which we took here as an assumption. The
partition's own drop (0.23% at its feed points) comes on top of the top's.

The run's DRC started before the top was rebuilt as top-4 and read the GDS of top-3.
