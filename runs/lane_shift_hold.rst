Partition sign-off: hold in scan shift, crossings and feed points
=================================================================

The first whole sign-off run on the routed partition of run lane-1
(``signoff run signoff/mru_lane.toml -j 8``) failed three checks. Everything else passed,
DRC and LVS included.

.. code-block:: text

   fail removal/shift/FF: -0.028073 ns (at least 0), lane_rst_n to u_lane_reset_sync.stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
   fail hold/shift/FF: -0.001844 ns (at least 0), rx_q[11] to u_buffer.capture_q[11]$_DFF_P_/D; 5 of 7617 endpoints miss
   fail unlisted/func: 578 crossings with no [[crossing]] entry
   error run: runs/signoff.csv has no row for mru_lane

Cause
-----

- The flow repairs timing against the functional SDC alone. In scan shift, ``lane_rst_n`` and the
  ``rx_`` inputs are timed against ``scan_clk`` with a minimum delay of 0, so the reset
  synchronizer's removal check and the capture registers' hold check are new there. Removal
  missed by 9 to 28 ps over the three corners, hold by 1.8 ps at FF.
- The sign-off configuration named no crossing yet.
- The record check needs a row in ``runs/signoff.csv``, which only a run with ``--record`` writes.

Fix
---

- An ECO stage on the routed database (``flow/scripts/eco_hold.tcl``, ``make eco-mru_lane``)
  loads both modes at both corners, extracts the routed wires and repairs hold with a 5 ps margin.
  The repair moves no standing cell, and only the nets of new or resized cells are routed again.
  The finish stage then reads the ECO's database.
- ``signoff/mru_lane.toml`` lists the three crossings of the elastic buffer: the Gray pointers and
  flush-state levels as synchronizers, the lane reset as a reset, and the buffer words as qualified
  by the synchronized write pointer.
- The partition's IR analysis is fed at the 187 points a rail where the top's M6 straps cross its
  M5 strap pins (``flow/scripts/feed_points.tcl``), not over whole straps.

Three attempts at the ECO failed before the one that was kept. Their lines are in
``tools/logs/mru_lane_eco_attempts.txt``.

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - lesson
   * - lane-eco-a
     - shift hold read -180 ps, far below sign-off's -28 ps
     - the shift SDC's port delays count from the mean clock arrival only once the session
       declares the tree built
   * - lane-eco-b
     - figures matched sign-off, but no buffer was added
     - cells locked before the repair leave it no room; lock only around legalization
   * - lane-eco-c
     - shift met, but the functional slow corner missed setup by 7.9 ps at ``scan_in[7]``
     - a shift-only repair delays paths that the functional mode times too (650 ps of the
       north budget leaves the scan input little), so both modes must be loaded together
   * - lane-eco-d (kept)
     - both modes met, 297 hold buffers, 52 cells resized, 633 nets routed again
     - the shift scenes must exist before the shift SDC is read

Before and after
----------------

Sign-off figures, run 1 on the database of lane-1 and run 2 on that of lane-eco-d.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, worst mode and corner (ps)
     - 30.6
     - 30.6
   * - hold and removal slack, worst (ps)
     - -28.1 (removal, shift, FF)
     - 10.6 (hold, FF)
   * - hold slack, shift, SS (ps)
     - -9.5
     - 27.4
   * - core clock latency at SS, skew, port skew (ps)
     - 194, 62, 45.7
     - 194, 61, 45.0
   * - placed cells, cell area (um2)
     - 24,751, 3,628
     - 25,048, 3,652
   * - utilization
     - 70.4%
     - 70.8%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.215%, over whole strap pins
     - 0.226%, at the feed points (run 2b, ``--only ir``)
   * - power
     - 7.78 mW
     - 7.81 mW

Run 2 passed slack, clocks and crossings, and failed only ir and record. The ir check stopped at
the first VSS feed point, which lay 0.06 um beyond the end of its strap pin, because the top's
lowest VSS strap covers only the end of the pin. The script now takes the middle of the overlap
of the two straps, and ``--only ir`` then passed at 0.226%. Run 3 repeats the whole run with
``--record``.

Not checked
-----------

The port skew of 45.0 ps passes sign-off's ASAP7 bar (5% of the period) but not the 30 ps
alternative. The scan chains were not simulated here.
