Partition core sized for the scan flops
=======================================

The floorplan check (``make check-floorplan-mru_lane``) failed on the partition of lane-2:

.. code-block:: text

   MISS  utilization  65.4% of the core (3401 of 5197 um2) at the floorplan, band 57 to 63% around 60%; CORE_UTILIZATION = 60

The flow sizes the core from the synthesized netlist, and the scan swap then replaces every flop
by its larger SDFH twin, which adds 9% to the cell area (3,123 to 3,401 um2). The core was 60% of
the netlist without scan, so the design started at 65.4%.

We now size the core at 55% of the synthesized area (``CORE_UTILIZATION = 55`` in
``flow/mru_lane/config.mk``), so that it starts at 60.1% with the scan flops. The partition grew
from 61.06 x 90.52 um to 63.68 x 94.45 um, and the top from 583.2 x 205.2 um to 603.9 x 209.5 um.
Both levels were rebuilt from the floorplan (lane-3 and top-5), the partition's feed points and
the top's bumps were written again, and both floorplan checks pass.

.. list-table::
   :header-rows: 1

   * - figure, partition
     - lane-2
     - lane-3
   * - utilization at the floorplan
     - 65.4%
     - 60.1%
   * - die (um)
     - 61.06 x 90.52
     - 63.68 x 94.45
   * - setup WNS at SS, final (ps)
     - 23.7
     - 20.5
   * - hold WNS, final (ps)
     - 10.8
     - 10.1
   * - core clock arrival at SS, derated (ps)
     - 169 to 231
     - 160 to 223
   * - ECO: cells added or resized, nets routed again
     - 349, 633
     - 196, 359
   * - cells, cell area (um2)
     - 25,046, 3,652
     - 24,739, 3,621
   * - SLVT share
     - 9.9%
     - 9.6%

Global routing left no overflow and detailed routing no violations at either level. The top's
setup slack at SS on ideal clocks fell to -70 ps at placement over the wider die, and the repair
after the clock tree took it to 7.9 ps (33.8 ps on the final database).
