Partition to GDS with the planned settings
==========================================

Run lane-1 took ``mru_lane`` from the new netlist (8 scan chains, clock mux built from kit cells)
through placement, clock tree, global and detailed routing, fill and GDS with the settings that
were already in its configuration: RVT first, LVT and SLVT free, the tree built for M5's
resistance, the constraints read again after the tree and timing repaired there at both corners,
and a hold margin of 10 ps (``make gds-mru_lane``). Each stage ran in seconds, so we judged it at
every stage instead of at global route alone.

Scan stitch
-----------

The stitch gave one lane-clock chain of 455 flops and seven core-clock chains of 479 or 480. The
lane chain is 5.2% shorter than the longest. Measured against the mean chain of 476.5 flops it is
4.5% short, and every core chain is within 0.7%. The lane chain cannot be lengthened, because it
holds every lane-clock flop and no chain may cross a tree, so the spread follows from the RTL
(457 lane-clock flops, two of them reset synchronizer flops outside the chains). Whether this
meets "within 5%" depends on the reference, which the specification does not give.

Figures by stage
----------------

From our stage report (``flow/scripts/stage_report.tcl``), slow corner WC (SS) and fast corner BC
(FF), derates as in the functional SDC. Placement and the tree are on estimated wires, global route
on its routes, the final database on its own extraction, read for each corner.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - cells
     - SLVT
   * - placement, ideal clocks
     - -7.3
     - -3.0
     -
     - 23,512
     - 10.9%
   * - clock tree, after repair
     - 21.3
     - 10.0
     -
     - 24,481
     - 10.2%
   * - global route, after repair
     - 15.9
     - 10.6
     - 0
     - 24,749
     - 10.0%
   * - final, extracted
     - 23.7
     - 7.4
     - 0
     - 24,749
     - 10.0%

Global routing resolved its first overflow within two extra passes, and detailed routing ended with
no violations. The core clock reached the registers at 169 to 231 ps at the slow corner with the
late and early derates applied, and the lane clock at 96 to 117 ps. The tree alone (no derates)
ran 217 to 232 ps and 115 to 117 ps, inside the partition's 240 ps budget and the lane clock's cap
of 350 ps. Tool lines are in ``tools/logs/mru_lane_route.txt``.

Result
------

The planned settings route the partition clean with timing met at both corners in the functional
mode, so we kept them. The first whole sign-off run on this database is in ``lane_shift_hold.rst``.
