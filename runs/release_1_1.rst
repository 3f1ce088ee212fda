Release 1.1
===========

Release 1.1 adds the cause of every error to its result beat, as a functional ECO on the top's
signed-off routed database of release 1.0. It was built by one ``make release`` in a fresh clone of
commit 1c2bf7c (run release-1.1), with ``build/`` a link to an empty folder and the locked limits beside the
checkout. The run rebuilt release 1.0 at both levels and signed it off, compared its figures with
those of release-1, applied the ECO, signed the ECO's top off, ran the project's own checks on both
tops and wrote the 1.1 hand-off. It took 102.5 minutes on 8 threads (of it about 17 minutes beside
a CI run) and ended with exit status 0. The ECO's layout and its 107 sign-off figures equal those
of eco-1 and eco-so1, and the rebuilt 1.0 gave all 198 figures of release-1.

.. code-block:: text

   SIGNOFF PASS mru_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sheratan_mru: 31 passed; not applicable: frozen, antenna, rebuilt
   reset, scan, vt checks of mru_lane and sheratan_mru (1.0): PASS
   flat func WC: setup 19.4 ps, hold 28.2 ps        (1.0)
   flat func BC: setup 202.3 ps, hold 10.1 ps
   flat timing: PASS
   handoff sdc check: PASS
   bench clock_offset on the netlists: PASS
   gray report: PASS
   ECO check: PASS, 3647 registers, the macros and the outputs match the patched netlist over 2 x 2048 random vectors
   SIGNOFF PASS sheratan_mru_error_cause: 31 passed; not applicable: antenna, rebuilt, faults
   reset check sheratan_mru: PASS                    (ECO, patched RTL)
   scan check sheratan_mru: PASS
   vt sheratan_mru slvt_share 3.33 %  limit 25 %  PASS
   flat func WC: setup 17.0 ps, hold 28.2 ps        (ECO)
   clock WC: skew 81.2 ps (limit 100) ... 22.9 ps of common-path pessimism removed
   flat func BC: setup 202.1 ps, hold 10.1 ps
   clock BC: skew 68.5 ps (limit 100) ... 15.1 ps of common-path pessimism removed
   flat shift WC: setup 65.9 ps, hold 28.2 ps
   flat shift BC: setup 256.2 ps, hold 10.1 ps
   flat timing: PASS
   handoff sdc check: PASS
   bench clock_offset on the netlists: PASS          (ECO netlist, patched testbench)
   gray report: PASS
   ECO checks: PASS
   sign-off verdicts: ['PASS', 'PASS', 'PASS']
   figure comparison: PASS
   make release exit status 0 after 6149 s

The change
----------

The interface note (Error causes) gives the five codes and the rule when a lane reset and an error
meet. A review of the rule before the patch found three faults (rows D11 to D13 of the design
review): a lane reset anywhere in the readout named a later stopped clock a loss, a reset within a
cycle of an error could give either code, and the stride of an in-window error had no cut-off. A
lane shows an error and a loss at its status pins in the same cycle, so the top also takes each
lane reset into the core clock through a synchronizer of its own, and a reset counts for 12 cycles.

The patches in ``eco/error_cause/`` change three RTL files of the top (10), the model, generator,
cases and testbench (20), and the top's functional constraints (30). The patched bench replaces
the run ``bad_lanes`` by ``error_cause``, which keeps its readouts and makes all five causes happen
next to deciding lanes, with the result stream held low over up to 11 strides. It passes its 12 runs
on the patched RTL and fails three (``lane_reset``, ``error_cause``, ``stopped_lane_clock``) on the
1.0 RTL, each on an error beat whose code is 0.

The ECO stage
-------------

``scripts/eco_plan.py`` simulates the 1.0 and the patched synthesized netlists with the same random
values at every register, port and macro output, and finds 24 changed registers (the three low bits
of each lane's value byte in ``u_result_tx.ready_values``) and 88 new ones. It copies each changed
cone back to nets that the routed database already carries: 286 gates, 5 of them inverters on
complemented nets, and 16 tie cells. ``flow/scripts/eco_patch.tcl`` then works on the routed
database of 1.0 (eco-1, about one minute):

.. code-block:: text

   ECO figures
     cells added 456 (390 of the plan, 11 buffers for fanout, 55 from repair, 0 for hold), removed 26, resized 0, moved 0
     nets routed 725, 264 of them of release 1.0 and rerouted, antenna diodes 0, DRC violations 0
     new flops 88, 72 of them scanned
     chain scan_in[64]   36 new flops, now 925 flops
     chain scan_in[65]   36 new flops, now 925 flops
     new paths: 360 endpoints, setup WNS    17.0 ps  hold WNS    11.4 ps

Each new flop hangs on the nearest core clock leaf, at most 2.2 um from a sink of that leaf. The 72
scan flops went into two chains, because one chain of 961 flops would have been 5.9% from the mean
of 907, beyond the balance limit of 5%. The 16 flops of the lane reset synchronizers stay out of
scan, as the core reset synchronizer does.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-1)
     - release 1.1 (eco-so1, release-1.1)
   * - cells added / removed / resized / moved (sign-off's frozen check)
     -
     - 456 / 26 / 0 / 0 (goals: at most 490 / 26 / 0 / 0)
   * - nets rerouted (sign-off)
     -
     - 835 (goal: at most 1,000)
   * - frozen: ports, pins, pin order, outline, clock tree, placement
     -
     - 0 changes beyond the 26 removed gates and 88 new clock sinks
   * - placed cells of the top / synthesized
     - 27,895 / 14,193
     - 28,325 / 14,653
   * - top setup / hold, both modes, SS to FF
     - 23.2 / 12.7 ps
     - 23.9 / 10.7 ps
   * - partition setup / hold
     - 25.7 / 9.8 ps
     - 25.7 / 9.8 ps (unchanged)
   * - flat setup / hold, ``func`` SS and FF
     - 19.4 / 10.1 ps
     - 17.0 / 10.1 ps
   * - flat setup / hold, ``shift`` SS and FF
     - 65.9 / 10.1 ps
     - 65.9 / 10.1 ps
   * - core clock skew across the hierarchy, SS / FF
     - 81.2 / 67.4 ps
     - 81.2 / 68.5 ps
   * - latest core clock arrival
     - 498.7 ps
     - 498.7 ps
   * - top clock latency / skew / port skew (sign-off)
     - 453 / 19.1 / 10.3 ps
     - 454 / 17.6 / 9.7 ps
   * - static IR drop, top
     - 1.30% (9.1 mV)
     - 1.30% (9.1 mV)
   * - power, workload run, TT
     - 116.70 mW
     - 116.85 mW
   * - wire length of the top
     - 376,410 um
     - 390,014 um
   * - top chains 64 to 67
     - 889, 889, 889, 890
     - 925, 925, 889, 890
   * - mutants / control mutants, coverage lines / branches
     - 96.7% / 75%, 99.0% / 98.7%
     - 96.7% / 75%, 99.0% / 98.9%
   * - lane reset bound in flat timing
     - not applied (hierarchical pin)
     - applied: worst 225.7 ps to ``u_lane_7``'s synchronizer against 470 ps

The ECO's Gray report is ``runs/gray_bus_1_1.rst`` (the same figures as 1.0's). The flat figure of
the lane reset comes from ``build/eco/error_cause/flat/func_WC.txt``:

.. code-block:: text

   max_delay/setup group asynchronous
   u_lane_7/u_lane_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  502.58  225.67  276.90 (MET)

What failed on the way
----------------------

- The first release run (release-1.1a, a clean clone of df2e075, 57 minutes) rebuilt 1.0, gave
  SIGNOFF PASS for the partition (29 checks) and the 1.0 top (31 checks), passed every own check
  of both tops and built the ECO, but the ECO's sign-off failed every check but ``lock``:

  .. code-block:: text

     ERROR parasitics   0 of 1 items passed, 0 s
             error run: design: there is no file build/eco/error_cause/design.json
     sign-off verdicts: ['PASS', 'PASS', 'FAIL']

  Only ``make eco-design`` wrote that file, and ``eco-signoff`` did not call it. It does now
  (1c2bf7c). The rebuilt 1.0 reports of that run gave every figure of ``runs/release_1.csv``
  (198 figures, ``scripts/compare_figures.py``).

- eco-trial-1, on the first ECO layout with the 1.0 constraints, failed ``constrained`` and
  ``sdc``: the lane resets now reach a register of the core clock, so the 1.0 bound to the
  partition's pin left that path timed against ``lane_rclk`` with hold cut, and the lanes' scan
  ports were restated against the core clock. ``30-constraints.patch`` bounds each lane reset from
  its port; eco-sdc-1 then passed. Its ``levels`` failure came from a stale partition run in the
  working build folder, and ``record`` had no row yet; eco-so1 wrote it.
- The first ECO make rule named the 1.0 GDS as an order-only prerequisite, and make ran the 1.0
  flow once more in the working build folder. Its final netlist and SPEF were byte for byte those
  of release-1, and its DEF equal; the rule now builds 1.0 only when it is missing.
- The ECO's CI step first ran only ``lock`` (ci-11), because the commas of its check list split the
  step's command in make; fixed in bab6bf5.
- The mutant check drew one new survivor in the patched deskew control, the reset age's load value
  (``runs/mutants.rst``), which no test at the ports can aim at.

Not checked
-----------

- The stage's hold buffers, its antenna loop and its retry on DRT-1231 did not fire in eco-1 (no
  hold miss, no antenna violation, no access error). The hold branch ran only in a scratch run with
  a 25 ps margin, and the other two never ran.
- An overflow of a lane's buffer, which gives code 4 like an underflow, cannot be produced at the
  ports on purpose, as in 1.0.
