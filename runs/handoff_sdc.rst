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
release run repeated the check in ``make signoff``: PASS.

Bad input
---------

``make handoff-sdc-fault`` moves the slow late arrival of ``core_clk`` in the partition's
``func`` SDC by 5 ps and runs the comparison on it. It fails, as it must:

.. code-block:: text

   mru_lane func slow port setup in cfg_data: sign-off 60.329 ps, hand-off 55.329 ps, 5.000 ps apart FAIL

A missing input, a crashed session and an unparsed figure also fail the check; each was tried once
on the layouts of 7fa3e47. The hand-off SDC files were not run through the sign-off command.
