Stand-alone hand-off constraints
================================

The hand-off SDC files used to source the port-budget procedures of our sign-off installation.
``make handoff-sdc`` now writes each level's SDC of each mode with the clock arrivals that the port
budgets count from measured on the final layout and written in as numbers, one set for each corner
(``doc/integration.rst``, Hand-off constraints). ``make handoff-sdc-check`` times every level, mode
and corner once with the sign-off SDC and once with the hand-off SDC.

Check on the release layouts
----------------------------

Run on lane-6 and top-15, the layouts that release-1 rebuilt, in the router's timing with the final
extraction. Slack in ps.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, sign-off / hand-off
     - hold, sign-off / hand-off
     - port checks
     - largest gap
   * - ``mru_lane``
     - func
     - slow / typical / fast
     - 20.539 / 20.539, 124.145 / 124.145, 158.714 / 158.714
     - 28.248 / 28.248, 18.531 / 18.531, 10.116 / 10.116
     - 53
     - 0.001
   * - ``mru_lane``
     - shift
     - slow / typical / fast
     - 65.891 / 65.891, 192.577 / 192.577, 256.167 / 256.167
     - 28.248 / 28.248, 18.531 / 18.531, 10.116 / 10.116
     - 49
     - 0.001
   * - ``sheratan_mru``
     - func
     - slow / typical / fast
     - 19.355 / 19.355, 145.148 / 145.148, 202.255 / 202.255
     - 34.104 / 34.104, 21.171 / 21.171, 13.050 / 13.050
     - 116
     - 0.001
   * - ``sheratan_mru``
     - shift
     - slow / typical / fast
     - 360.857 / 360.857, 410.033 / 410.033, 430.693 / 430.693
     - 34.104 / 34.104, 21.171 / 21.171, 13.050 / 13.050
     - 24
     - 0.001

.. code-block:: text

   handoff sdc check: PASS

Output groups are compared with the reconvergence credit off; with it on, the hand-off may only be
more pessimistic, by up to 43 ps here (the top's ``res_data`` in shift at the slow corner). The
release run repeated the check in ``make signoff``: PASS. The section below replaces that rule.

Bad input
---------

``make handoff-sdc-fault`` moves the slow late arrival of ``core_clk`` in the partition's
``func`` SDC by 5 ps and runs the comparison on it. It fails, as it must:

.. code-block:: text

   mru_lane func slow port setup in cfg_data: sign-off 60.329 ps, hand-off 55.329 ps, 5.000 ps apart FAIL

A missing input, a crashed session and an unparsed figure also fail the check; each was tried once
on the layouts of 7fa3e47. The hand-off SDC files were not run through the sign-off command.

Output credits of each port
---------------------------

On the power recovery's layouts (lp-5) the check failed on the partition at typical (lp-checks-2):
the worst setup slack read 107.1 ps with the hand-off SDC against 109.9 ps with the sign-off SDC,
2.7 ps apart. The hand-off's worst path ends at ``scan_out[7]``. Its register shares more of the
partition's tree with the reference register than the trunk, and sign-off credits the path with
the reconvergence pessimism of all that shared part: 20.1 ps at typical, against the trunk's 7.1 ps
that the hand-off number carried. The port therefore read about 13 ps worse in the hand-off and became
the level's worst path. The same cause made the output groups of 1.0 up to 43 ps pessimistic,
which the old rule let pass.

``flow/scripts/handoff_sdc.tcl`` now also keeps every output budget that the sign-off SDC counts
from a reference register and measures each such port's credit, its worst slack with the
reconvergence credit on less its worst slack with it off, for each side and capturing clock.
``scripts/handoff_sdc.py`` writes a table of the ports whose credit differs from the trunk's and
sets their budgets again at the end of the file. The check now times each output port alone with
the credit off, takes off the port's written credit, and holds the output groups to 1 ps in both
directions like the inputs.

.. list-table:: Worst slacks and largest gap of any compared slack, ps (hsc-1 on the 1.0 layouts,
   lp-hsc-1 on the power recovery's, both rebuilt from commit 0690ba7 and checked with these
   scripts)
   :header-rows: 1

   * - level
     - mode
     - 1.0, setup / hold worst slack
     - power recovery, setup / hold worst slack
     - largest gap, 1.0 / power recovery
   * - ``mru_lane``
     - func
     - 20.539 / 10.116
     - 16.155 / 10.446
     - 0.001 / 0.001
   * - ``mru_lane``
     - shift
     - 65.891 / 10.116
     - 96.256 / 10.446
     - 0.001 / 0.001
   * - ``sheratan_mru``
     - func
     - 19.355 / 13.050
     - 17.024 / 9.232
     - 0.001 / 0.001
   * - ``sheratan_mru``
     - shift
     - 360.857 / 13.050
     - 274.428 / 12.666
     - 0.002 / 0.002

The worst slacks are the lowest of the three corners. The partition's typical setup now reads
109.870 ps in both runs of lp-hsc-1. In the 1.0 partition's functional SDC five ports get their
own credit (``scan_out[1]`` 25.6 ps against the trunk's 8.7 ps at the slow corner).

``make handoff-sdc-credit-fault`` drops the budgets that the table sets again from the partition's
functional hand-off SDC and compares at the slow corner. On the 1.0 layouts it fails, as it must:

.. code-block:: text

   mru_lane func slow budget hold out scan_out[1] core_clk: sign-off 95.705 ps, hand-off 78.838 ps, 16.867 ps apart FAIL

