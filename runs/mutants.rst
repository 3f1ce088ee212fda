Surviving mutants
=================

Sign-off's mutant check left four survivors in ``mru_lane`` and six in ``sheratan_mru``, in both
the latest runs of each level. We applied each of them by hand to a copy of the RTL, ran the
testbench on it, and looked for a test at the ports that tells it apart. None of the ten can be
killed by the functional testbench in a two-state simulation, so ``tb/mru_tb.sv`` and the cases
are unchanged. Eight are now caught by the project's own checks, after two additions to the
four-state reset testbenches. The other two cannot be caught at all at the ports.

Verdicts
--------

Mutants of ``mru_lane`` sit in all eight lanes. Those of the top sit in the one instance named.

.. list-table::
   :header-rows: 1
   :widths: 6 9 22 63

   * - no.
     - level
     - place
     - change and verdict
   * - 0
     - ``mru_lane``
     - ``mru_integrator.v:47``
     - Tone 5's ``snapshot`` loses its reset. Not observable at the top's ports, because a snapshot
       reaches a decision only while its qubit is armed without a result, and then its gate is
       open at every stride end, so the register is loaded before it is read. Caught by
       ``check-reset-mru_lane`` (tone 5 snapshot) and ``check-reset-sheratan_mru`` (lane
       snapshots), also before this change.
   * - 15
     - ``mru_lane``
     - ``mru_lane_ctrl.v:81``
     - Tone 3's gate enable takes ``core_rst_n`` where it should take its inverse, so the gate is
       shut in reset and open at all other times. Not observable at the ports, because every gated
       register is set again before use: the NCO accumulator loads its start phase between
       windows, the sum clears at window start and the snapshot loads at each stride end. The
       extra clocking costs only power. Caught by ``check-reset-mru_lane`` (tone 3 sum, snapshot
       and NCO phase unknown), and now also by the top's new gate check.
   * - 22
     - ``mru_lane``
     - ``mru_lane_ctrl.v:81``
     - Tone 2's gate enable stuck at 1. Power only. Caught now by the idle gate checks of both
       reset checks.
   * - 106
     - ``mru_lane``
     - ``mru_lane_ctrl.v:159``
     - ``reading`` loses its reset. In two states it ends by itself eight cycles after the reset,
       long before the top can release a window, and the gather reads ``snap_valid`` only in its
       own slots. Caught by ``check-reset-mru_lane`` (``snap_valid`` unknown, 0 of 8 snapshot
       beats), also before. The testbench itself fails in the four-state simulator, where
       ``reading`` stays unknown, but passes in Verilator as sign-off runs it.
   * - 13
     - top
     - ``mru_clock_gate.v:9``
     - SE inverted at ``u_lane_3`` tone 0's gate. In the functional mode the gate is then always
       open (power only). In shift it follows its enable and drops shift edges. Caught by the
       partition's scan shift simulation on a netlist with the same inversion (chains 2 to 7 read
       back nothing), and now by ``check-reset-sheratan_mru`` (lane 3 gates closed).
   * - 90
     - top
     - ``mru_gather.v:76``
     - ``stride != 5'd31`` stuck at 1 in ``u_gather_0``. The term is redundant, so the mutant is
       equivalent. Stride 31 lasts only from the release to the first boundary, while ``step``
       runs from 55 to 63, and a request needs step 0, 8, 16 or 24 and a record read step 2. The
       count stops after stride 16, so it never wraps to 31 again. No test can kill it.
   * - 91
     - top
     - ``mru_lane_ctrl.v:81``
     - ``u_lane_7`` tone 6's gate enable stuck at 1. Power only, as 22. Caught now by
       ``check-reset-sheratan_mru`` (lane 7 gates closed).
   * - 94
     - top
     - ``mru_lane_ctrl.v:166``
     - ``readout_start`` inverted in ``u_lane_5``'s ``snap_data`` load. The first beat then
       carries tone 0's snapshot as it was one cycle before the request took effect, which
       differs only when ``snap_req`` arrives at R+64s+8, the cycle of the snapshot load. The
       interface note (Partition timing) allows R+64s+9 to R+64s+60, and the top sends lane 5's
       request at R+64s+17. Not observable at the ports of either level, and no own check
       applies.
   * - 98
     - top
     - ``mru_lane_ctrl.v:81``
     - ``u_lane_6`` tone 2's gate is not forced open in reset. Not observable at the ports, as 15.
       The top's reset check missed it, because from an unknown start the tone enable is unknown
       in the first reset cycles and the unknown gated clock counts as edges, so the registers
       take their reset anyway. Caught now by a second core reset in ``check-reset-sheratan_mru``
       (lane 6 open in reset, 7 of 8). The same edit in the module is caught by
       ``check-reset-mru_lane``, before and after.
   * - 111
     - top
     - ``mru_elastic_buffer.v:223``
     - ``u_lane_6``'s ``error_pending`` loses its reset. A core reset always starts a flush, and
       leaving the flush clears the flag. Until then ``sts_lane_up`` is low, and the top reads
       ``sts_error`` only for released lanes, which were up. Only the partition's ``sts_error``
       differs, which the specification (Elastic buffer, Flush handshake) says a core reset
       clears. Caught now by ``check-reset-sheratan_mru`` (lane 6 status unknown for 27 cycles).
       The same edit in the module is caught by ``check-reset-mru_lane`` (``sts_error``), before
       and after.

Changes to the reset checks
---------------------------

- ``reset_lane_tb``: every tone's gated clock must stay still from four cycles after the
  release, since no tone is active.
- ``reset_top_tb``: the same for all 64 gated clocks from ten cycles after the release, and each
  lane's ``sts_lane_up``, ``sts_marker_ready`` and ``sts_error`` must be known from the eighth
  reset cycle on. After the run a second core reset of 20 cycles follows, in which every gated
  clock must pulse at least once.

The unmutated tree passes both checks, and ``make fault-reset-mru_lane fault-reset-sheratan_mru``
still catches its deliberate faults on the expected lines (``tone 0 running sum``, ``seq_ready``).

Results
-------

Bench columns count the runs that passed out of 12. Reset columns give the committed testbench,
then the new one. A dash means that the check cannot see the mutant, because it builds the
unmutated partition.

.. list-table::
   :header-rows: 1

   * - no.
     - Verilator
     - simulator
     - reset, partition
     - reset, top
     - scan, partition
   * - 0
     - 12
     - 12
     - FAIL, FAIL
     - FAIL, FAIL
     - not run
   * - 15
     - 12
     - 12
     - FAIL, FAIL
     - pass, FAIL
     - not run
   * - 22
     - 12
     - 12
     - pass, FAIL
     - pass, FAIL
     - not run
   * - 106
     - 12
     - 0
     - FAIL, FAIL
     - pass, pass
     - not run
   * - 13
     - 12
     - 12
     - \-
     - pass, FAIL
     - FAIL
   * - 90
     - 12
     - 12
     - \-
     - pass, pass
     - not run
   * - 91
     - 12
     - 12
     - \-
     - pass, FAIL
     - not run
   * - 94
     - 12
     - 12
     - \-
     - pass, pass
     - not run
   * - 98
     - 12
     - 12
     - FAIL, FAIL (module edit)
     - pass, FAIL
     - not run
   * - 111
     - 12
     - 12
     - FAIL, FAIL (module edit)
     - pass, FAIL
     - not run
   * - none
     - 12
     - 12
     - pass, pass
     - pass, pass
     - pass

Lines from the new reset checks on 22, 13, 98 and 111, in that order:

.. code-block:: text

   reset mru_lane tone 2 gate closed           failing cycles  396 of  412  FAIL
   reset sheratan_mru lane 3 gates closed      failing cycles  390 of  418  FAIL
   reset sheratan_mru lane 6 open in reset     gates 7 of 8  FAIL
   reset sheratan_mru lane 6 status            failing cycles   27 of  418  FAIL

Runs
----

- Copies of the RTL are in ``build/mutants_work/m<no.>/rtl``. A lane mutant is limited to its tone
  by a condition on the generate index. A top mutant uses a renamed copy of the module (for
  example ``mru_lane_m`` with ``mru_lane_ctrl_m``) in the named instance, so that the other lanes
  stay as they are.
- The testbench was built in Verilator with sign-off's options (``--timing``, ``--x-initial
  unique``, ``--x-assign unique``) on the kit cell models of ``sim/kit_cells.v``, and each run
  took ``+verilator+seed+1 +verilator+rand+reset+2 +test=NAME +period_ns=0.941``. In the
  simulator it ran with the options of ``check_simulate``. The verdict is the last line,
  ``BENCH PASS``, with no ``BENCH FAIL``. The twelve Verilator runs of the unmutated design take
  15.2 s of simulation, unchanged since the testbench and cases are unchanged.
- Reset checks: ``make check-reset-mru_lane check-reset-sheratan_mru CHECK_SOURCE=<copy>
  CHECKS_DIR=<folder>``, where the copy holds the mutated ``rtl``, ``sim`` and the reset
  testbenches. Cloned modules are appended to their original files, so that the check's own file
  lists take them.
- Scan: ``make check-scan-mru_lane CHECKS_DIR=build/mutants_work/scan_base`` on the placed
  partition passed on all eight chains. Its simulation step was then repeated by hand on a copy
  of that netlist with an inverter before SE of ``u_ctrl.tone_setting[0].u_clock_gate.u_icg``:

  .. code-block:: text

     scan chain  1  length  479  measured  479  bits compared   66  mismatches    0  PASS
     scan chain  2  length  480  measured    0  bits compared   65  mismatches   65  FAIL

Not done
--------

- The top's scan check was not run for 13. The top takes one partition netlist for all eight
  lanes, so a change in ``u_lane_3`` alone cannot be made there, and the partition's check stands
  in for it.
- Sign-off's mutant check still counts all ten as survivors, since it runs only the testbench.
  It was not rerun.
- 90 (equivalent) and 94 (outside the partition's request window) remain open, and no check
  catches them.

Release 1.1
-----------

The sign-off command's mutant check on the patched RTL of the error cause ECO (run eco-trial-1,
and the same on the patched testbench alone) caught 29 of 30 mutants and 15 of 20 control mutants,
as in 1.0. It drew one new survivor:

.. list-table::
   :header-rows: 1
   :widths: 6 9 22 63

   * - no.
     - level
     - place
     - change and verdict
   * - 94
     - ``sheratan_mru``
     - ``mru_deskew.v`` (patched), the reset age load
     - The age loaded while a lane reset is seen becomes 15 in place of 11, so a reset counts as
       recent for 16 cycles, not 12. The code differs only for a failure with another cause (a
       stopped lane clock, whose buffer underflows) that the top sees 13 to 16 cycles after it
       sees a lane reset. A lane reset in the window fails its own lane within 3 to 7 cycles, and
       a reset before the release needs a flush, a marker and the release, at least 23 cycles,
       before the lane can fail. The ports show neither the cycle of an underflow nor that of the
       top's synchronizer, so the testbench keeps such events 26 cycles or more apart, as the
       interface note's "about 12 core cycles" lets it. Not caught, and no test at the ports can
       aim at a four-cycle band whose place it cannot see.

The numbers are those of this run. Its other five survivors (13, 90, 91, 95 and 100) are the
clock gate, gather and lane control mutants that 1.0's runs left as well, in code that the patch
does not touch. One survivor of 1.0, the lost reset of ``error_pending``, was not drawn this time.
