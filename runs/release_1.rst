Release 1.0
===========

Release 1.0 was built by one ``make release`` in a fresh clone of commit a5eb737, with ``build/`` a
link to an empty folder and the locked limits beside the checkout. It rebuilt both levels from RTL
to GDS, ran the sign-off command at each level under the release bars (``--release``), then the
project's own checks, and wrote the hand-off views. It took 46.5 minutes on 8 threads and ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS mru_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sheratan_mru: 31 passed; not applicable: frozen, antenna, rebuilt
   reset check mru_lane: PASS
   scan check mru_lane: PASS
   vt check mru_lane: PASS
   reset check sheratan_mru: PASS
   scan check sheratan_mru: PASS
   vt check sheratan_mru: PASS
   gray bus check: PASS
   flat func WC: setup 19.4 ps, hold 28.2 ps
   clock WC: skew 81.2 ps (limit 100) ... 22.9 ps of common-path pessimism removed
   flat func BC: setup 202.3 ps, hold 10.1 ps
   clock BC: skew 67.4 ps (limit 100) ... 15.2 ps of common-path pessimism removed
   flat shift WC: setup 65.9 ps, hold 28.2 ps
   flat shift BC: setup 256.2 ps, hold 10.1 ps
   flat timing: PASS
   handoff sdc check: PASS
   bench clock_offset on the netlists: PASS
   gray report: PASS
   sign-off verdicts: ['PASS', 'PASS']

Figures
-------

The layouts are the same as lane-6 and top-15, and every figure below equals that of lane-so8,
top-so6 and flat-15, so the flow rebuilds its layouts exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mru_lane``
     - ``sheratan_mru``
   * - setup / hold slack, both modes, SS to FF (ps)
     - 25.7 / 9.8
     - 23.2 / 12.7
   * - clock latency / skew / port skew (ps)
     - 189 / 26.5 / 14.4
     - 453 / 19.1 / 10.3 (the top's own registers)
   * - static IR drop
     - 0.22% (1.5 mV)
     - 1.30% (9.1 mV)
   * - power in the workload run, TT
     - 7.76 mW
     - 116.7 mW, 108.1 mW of it in the memories and partitions
   * - coverage, lines / branches
     - 98.8% / 98.9%
     - 99.0% / 98.7%
   * - mutants, all / control
     - 90% / 95%
     - 96.7% / 75%
   * - evaluations per 64 cycles, samples dropped, decision latency
     - 64, 0, 44 cycles
     - 64, 0, 44 cycles
   * - DRC markers beyond a stock block's
     - 0
     - 0

Across the hierarchy (flat timing): skew 81.2 ps at SS and 67.4 ps at FF against 100 ps, latest
``core_clk`` arrival 498.7 ps against 595 ps. The sixteen Gray buses: worst datapath delay
122.8 ps and spread 4.5 ps at SS (``gray_bus.rst``, regenerated from this run's layouts). The
clock-offset run on both final netlists compared 106 beats (192 decisions) and 192 tone-cut lines
with 4.000 samples of skew: BENCH PASS.

What the release bars added
---------------------------

Under ``--release`` nothing may be open, extra benches do not count, and faults marked for the
release run as well. We have no extra bench and no fault that only a release should run: the three
faults (``lane_pin_north``, ``lane_outline_wide``, ``gray_sync_renamed``) take under a minute each
and run in every whole sign-off. ``signoff/pending`` is empty. The first release run of the top on
top-15 (top-so6) failed only ``record``, on the figures that the clock balance and the shift views moved, which were then
renewed; this run compared every recorded figure and passed.

Hand-off
--------

``make handoff`` wrote, for each level, into ``build/handoff/LEVEL/``: the GDS (the top with the
partitions merged), the LEF abstract, six Liberty views (``func`` and ``shift`` at slow, typical
and fast), the final netlist, its SPEF and the stand-alone SDC of both modes. The views are not
committed; they rebuild from this commit with ``make release``.

Not run
-------

- CI (``.ci/run``, empty HOME) ran on a clean clone of 961accb, the commit that records this run:
  8 passed, 0 failed, 11.6 minutes. It ran on 60b7eb7 before (8 passed).
- The memories' figures rest on their typical-only views and are estimates, and the IR figures rest
  on the assumed bump map.
