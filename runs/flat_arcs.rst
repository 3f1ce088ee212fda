Flat timing against the partition's own session
===============================================

At the first layouts of the 1.125 GHz grade, flat timing read -9.5 ps on
``u_lane_1/tone_sum[2].u_integrator.sum[31]`` while the partition's own session read +20.5 ps on
the same path, about 10 ps more on each of the carry-chain cells ``_26186_``, ``_26190_`` and
``_26200_``. Both sessions run in the router's timing engine on the same netlist and parasitics, so
they must agree on a path inside a partition. We traced the difference to a delay term of the
router's engine that the open-source engine does not have, and turned it off in both sessions.

All runs are on the layouts of release-1 (1.0), release-1.1 (the ECO top on the 1.0 partition)
and release-1.2 (the grade), at commit 65cfd69 with the two script changes below. The grade's first
layouts are gone, but the released grade layouts keep the same cell names on this path and show
the same three cells, 30 ps in all.

Cause
-----

We timed the worst setup path into the endpoint in both sessions and listed every arc on it
(flatfix-1). The launch and capture clocks differ between the sessions, as they should, since the
flat netlist adds the top's tree. The data path does not. Every stage has the same cell, the same
library cell, the same input slew, the same load and annotated parasitics in both sessions, except
three stages that are 9.6 to 10.6 ps slower in the flat netlist.

The delay calculation of those arcs shows why. The table lookup is identical in both sessions
(for ``_26186_``, CI falling to CON rising, 27.06 ps before derate at 50.5 ps input slew and
0.66 fF effective load). In the flat session the router's engine then adds 9.1 to 10.6 ps for
inputs of the gate that it takes as switching together. In the partition's session it adds
nothing at these gates.

Which gates get that term does not follow from the gates themselves. The same endpoint in the
eight partition instances of the flat netlist reads 71.7, 41.5, 71.7, 61.9, 71.7, 61.9, 71.7 and
61.9 ps, and the partition alone reads 71.7 ps. Across ``u_lane_1`` the two sessions add the
term on about 21,400 arcs alike, and on 38 arcs of 20 cells only in the flat netlist and 34 arcs
of 23 cells only in the partition. ``_37809_``, whose inputs A2 and B come from the same register
(``tone_pair[3].u_nco.sine_negative``), gets it in the partition and not in the flat netlist,
while ``_26186_``, whose A and CI come from ``difference[22]`` and ``difference[0]``, gets it only
in the flat netlist. With the term off, the partition and all eight instances give the same slack
to 0.01 ps on every endpoint that we tried.

We ruled out the other candidates on the way:

- Parasitics. Every net on the path is annotated in both sessions. The partition has 38
  unannotated drivers, all unloaded SN and CON outputs of adders, and ``u_lane_1`` has the same 38
  in the flat netlist (309 in the whole netlist, 38 a partition and 5 at the top). The names that
  ``read_spef -path`` maps are found, escaped bus bits included.
- Libraries. The partition's session reads the 15 cell libraries of the slow corner in the order
  LVT, RVT, SLVT, and flat timing reads the same 15 files in the order RVT, LVT, SLVT plus the two
  memory libraries. Every cell on the path binds to the same library cell in both. Swapping the
  order in either session leaves both figures of the path as they were.
- Slews. No pin on the data path takes a default slew. The input slews agree to 0.1 ps up to the
  first of the three cells, and differ by at most 2.7 ps after it, as a result of the added delay.
- Database against Verilog. The partition linked from its own final netlist reads 71.7 ps, as
  from its database.
- Constraints. Derates and uncertainty do not change which gates get the term. The case analysis
  on ``scan_en`` does change it in the flat netlist, which shows again that the term depends on
  more than the gate and its inputs.

The record of the grade guessed that the flat session times the inputs of those gates as
switching together. That is what the engine does, but it does so by partition instance, so
neither session's figure with the term on can stand for the gate.

Arcs of the path
----------------

Release-1.2, ``u_lane_1/tone_sum[2].u_integrator.difference[0]$_DFF_P_/QN`` to
``sum[31]$_SDFFE_PP0P_/D``, setup at SS in ``func``, both sessions with the term on as committed.
Delays include the 5% derate. Input slews are the worse of rise and fall at the pin, and loads
the total capacitance of the output net. Libraries are
``asap7sc7p5t_*_SS_nldm`` in both sessions, and every output net is annotated in both.

.. list-table::
   :header-rows: 1

   * - output pin
     - cell
     - library
     - input slew (ps), partition / flat
     - load (fF)
     - delay (ps), partition
     - delay (ps), flat
   * - ``_25859_/Y``
     - OR2x2_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 42.3 / 42.3
     - 2.01
     - 30.7
     - 30.7
   * - ``_25862_/CON``
     - FAx1_ASAP7_75t_L
     - SIMPLE_LVT
     - 17.2 / 17.2
     - 0.68
     - 25.3
     - 25.3
   * - ``_25864_/Y``
     - INVx1_ASAP7_75t_SL
     - INVBUF_SLVT
     - 52.8 / 52.8
     - 2.30
     - 19.3
     - 19.3
   * - ``_25882_/Y``
     - OA222x2_ASAP7_75t_L
     - OA_LVT
     - 33.2 / 33.2
     - 0.66
     - 36.3
     - 36.3
   * - ``_25887_/Y``
     - OA21x2_ASAP7_75t_SL
     - OA_SLVT
     - 16.5 / 16.5
     - 0.70
     - 22.3
     - 22.3
   * - ``_25888_/Y``
     - AO21x1_ASAP7_75t_SL
     - AO_SLVT
     - 11.0 / 11.0
     - 2.05
     - 26.3
     - 26.3
   * - ``_25949_/Y``
     - AO221x1_ASAP7_75t_SL
     - AO_SLVT
     - 27.6 / 27.6
     - 0.67
     - 29.6
     - 29.6
   * - ``_25953_/Y``
     - AO331x1_ASAP7_75t_SL
     - AO_SLVT
     - 17.7 / 17.7
     - 1.15
     - 35.7
     - 35.7
   * - ``_25954_/Y``
     - AOI21x1_ASAP7_75t_SL
     - AO_SLVT
     - 22.6 / 22.6
     - 2.82
     - 20.9
     - 20.9
   * - ``_25955_/CON``
     - FAx1_ASAP7_75t_L
     - SIMPLE_LVT
     - 37.0 / 37.0
     - 1.54
     - 31.4
     - 31.4
   * - ``_25959_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 66.3 / 66.3
     - 1.65
     - 36.9
     - 36.9
   * - ``_25962_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 76.6 / 76.6
     - 1.58
     - 31.4
     - 31.4
   * - ``_25965_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 66.2 / 66.2
     - 1.71
     - 38.6
     - 38.6
   * - ``_25967_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 73.7 / 73.7
     - 1.58
     - 31.0
     - 31.0
   * - ``_25969_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 65.3 / 65.3
     - 1.45
     - 36.1
     - 36.1
   * - ``_26180_/Y``
     - MAJx2_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 69.8 / 69.8
     - 1.62
     - 31.7
     - 31.7
   * - ``_26181_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 18.1 / 18.1
     - 1.55
     - 21.9
     - 21.9
   * - ``_26186_/CON``
     - FAx1_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 65.0 / 65.0
     - 0.66
     - 28.4
     - **38.0**
   * - ``_26189_/Y``
     - INVx1_ASAP7_75t_SL
     - INVBUF_SLVT
     - 58.4 / 61.1
     - 1.51
     - 15.3
     - 15.5
   * - ``_26190_/CON``
     - FAx1_ASAP7_75t_L
     - SIMPLE_LVT
     - 29.9 / 30.6
     - 1.16
     - 33.1
     - **43.7**
   * - ``_26194_/Y``
     - INVx1_ASAP7_75t_SL
     - INVBUF_SLVT
     - 67.8 / 69.4
     - 1.14
     - 13.3
     - 13.4
   * - ``_26200_/Y``
     - MAJx2_ASAP7_75t_SL
     - SIMPLE_SLVT
     - 26.3 / 26.8
     - 1.27
     - 29.0
     - **38.7**
   * - ``_26201_/Y``
     - INVx1_ASAP7_75t_SL
     - INVBUF_SLVT
     - 18.1 / 18.8
     - 0.54
     - 8.9
     - 9.1
   * - ``_26204_/Y``
     - AO331x1_ASAP7_75t_SL
     - AO_SLVT
     - 12.0 / 12.2
     - 0.54
     - 27.0
     - 27.1

The data path is 663.4 ps in the partition and 693.6 ps flat, and the slack 71.7 and 41.5 ps.
The launch register's clock to QN is 75.8 ps in both. On release-1 the worst path into the same
endpoint has 28 stages and the same delay on each in both sessions (774.2 ps), and the endpoint
reads 34.2 ps in the partition and in all eight instances.

Same endpoints in both sessions
-------------------------------

Setup slack in ps at SS in ``func`` on release-1.2. The flat column gives the eight instances
``u_lane_0`` to ``u_lane_7`` in order.

.. list-table::
   :header-rows: 1

   * - endpoint
     - partition, as committed
     - flat, as committed
     - partition, term off
     - flat, term off
   * - ``tone_sum[2].u_integrator.sum[31]``
     - 71.7
     - 71.7, 41.5, 71.7, 61.9, 71.7, 61.9, 71.7, 61.9
     - 72.1
     - 72.1 in all
   * - ``tone_sum[2].u_integrator.sum[30]``
     - 105.4
     - 105.4, 85.0, then 105.4 in the other six
     - 106.4
     - 106.4 in all
   * - ``tone_sum[5].u_integrator.sum[31]``
     - 88.0
     - 78.5, 78.5, 97.1, 97.1, 97.1, 69.9, 97.1, 97.1
     - 97.6
     - 97.6 in all
   * - ``tone_sum[0].u_integrator.sum[31]``
     - 83.0
     - 75.3, 83.0, 83.0, 83.0, 75.3, 75.3, 83.0, 83.0
     - 83.5
     - 83.5 in all
   * - ``tone_sum[7].u_integrator.sum[31]``
     - 95.9
     - 75.3, 95.9, 54.7, 66.1, 95.9, 75.3, 66.1, 86.5
     - 96.3
     - 96.3 in all

On release-1 the same five endpoints read 34.2, 58.6, 33.6, 37.6 and 33.3 ps in the partition and
in every instance, and 0.4 to 0.8 ps more with the term off.

With the term on, the partition's session is not the optimistic one against the corrected
figure. It reads 0.5 to 9.6 ps less slack than with the term off. Against the flat netlist as
committed it read up to 41.1 ps more, at ``sum[31]`` of tone 7 in ``u_lane_2``.

Fix
---

Both sessions now read the router's engine settings from the tool layer before the constraints, and
the tool layer sets ``TIMING_SETTINGS`` to a file that turns the term off.
``flow/scripts/flat_timing.tcl`` and ``flow/scripts/worst_paths.tcl`` source the file that
``TIMING_SETTINGS`` names, and do nothing without it. The tools document (Tools) names the setting
and the program that has it.

Turning the term off leaves the cell delays as the library tables give them, and our sessions read
up to 9.6 ps more slack on the paths we compared. Where both sessions had added the term alike, both
move together (the grade's worst crossing path in ``shift`` went from 93.4 to 102.4 ps in the
partition and flat). The sign-off command times with its own engine and is not changed.

Flat timing before and after
----------------------------

Setup at SS and hold at FF in ps, from flat timing with the committed script (flatfix-3) and the
corrected one (flatfix-4), on hand-off SDCs rebuilt from the final databases (flatfix-2, equal to
those of the release runs). The committed script gives the recorded figures in every case. The clock
checks pass with the recorded skew and insertion (81.2, 81.2 and 69.8 ps of skew at SS).

.. list-table::
   :header-rows: 1

   * - layouts
     - ``func`` setup, recorded
     - ``func`` setup, corrected
     - ``func`` hold, recorded and corrected
     - ``shift`` setup, recorded
     - ``shift`` setup, corrected
     - ``shift`` hold, recorded and corrected
   * - release-1 (1.0)
     - +19.4
     - +19.7
     - +10.1
     - +65.9
     - +65.9
     - +10.1
   * - release-1.1 (ECO top, 1.0 partition)
     - +17.0
     - +17.5
     - +10.1
     - +65.9
     - +65.9
     - +10.1
   * - release-1.2 (grade)
     - +34.7
     - +36.0
     - +10.6
     - +93.4
     - +102.4
     - +10.6

The other corners moved as little (``func`` setup at FF 202.3 to 202.5, 202.1 to 202.4 and 172.5 to
173.6 ps, ``shift`` setup at FF at the grade 268.0 to 273.5 ps). Hold at SS is 28.2 ps at 1.0 and
1.1 and 27.9 ps at the grade, before and after. The grade's ``func`` worst is now the mixers'
``tone_pair[1].u_mixer.i_cos[17]`` at 36.0 ps in the partition alone and flat alike (35.1 ps
before). The top's ``seq_data[60]`` port path, which set the flat figure at 34.7 ps, now reads
41.0 ps, since the term had also been added at gates of the top.

Gated-clock class
-----------------

The grade's worst-paths record says the flat netlist times the worst gated-clock path 221.4 ps
tighter than the partition alone (41.5 against 262.9 ps). The two figures are different paths.

- The partition's 262.9 ps is the clock gate enable path from ``core_reset_n$_DFF_P_`` to
  ``u_ctrl.tone_setting[7].u_clock_gate.u_icg``. The flat netlist reads 262.9 ps on the same path
  in ``u_lane_3``.
- The flat 41.5 ps is ``sum[31]`` of tone 2 in ``u_lane_1``. The partition alone reads 71.7 ps on
  it, and both read 72.1 ps with the term off.

The class differs because the record keeps one path a group for each query. In the partition the
worst path into a gated register is a scan port path (``scan_in[7]`` to
``tone_sum[2].u_integrator.sum[22]$_SDFFE_PP0P_/SI``, 41.4 ps) and the worst path out of one ends
at a port (``real_product[1]`` to ``scan_out[5]``, 48.4 ps). Both are classed as port budgets, so
no integrator datapath reaches the classifier and the enable path is left as the class's worst.
In the flat netlist the partition's scan ports are inner pins, and the integrator path comes
first. With the correction (flatfix-5) the flat class is 51.1 ps at
``u_lane_7/tone_sum[5].u_integrator.real_product[20]$_DFF_P_/D``, which the partition alone also
reads at 51.1 ps, while the partition's class stays at 262.9 ps for the same reason.

Runs
----

- flatfix-1: the arcs of the path and the five endpoints above in the partition's session and in
  all eight instances of the flat netlist, release-1 and release-1.2, ``func`` at SS, with the
  term on and off.
- flatfix-2: hand-off SDCs of the three tops in both modes, from their final databases.
- flatfix-3: flat timing of the three layouts in both modes at WC and BC with the committed script.
- flatfix-4: the same with the corrected script and the term off.
- flatfix-5: worst-path sessions of release-1.2, the partition alone and flat, ``func`` and
  ``shift`` at SS, with the corrected script.

All runs are under ``build/flatfix/``, four threads a session, with the scripts run directly in
the environment that the make rules set.

Not run or not checked
----------------------

- The make targets themselves were not run, since they would rebuild the layouts in the build
  folder that other work uses. The sessions took the same inputs and environment.
- The worst-path records were not regenerated, and the top alone was not timed again.
- Hold paths were compared only through the flat figures, which did not move.
- The grade's first layouts (grade-1) are gone, so the -9.5 against +20.5 ps is not repeated.
  Their three cells carry the same names and the same 30 ps on the released layouts.
- The flow's own repair and stage reports still time with the term on. The grade's setup repair
  30 ps past the period was set for this difference and is not revisited here.
- We did not find out how the engine picks the gates. The evidence is the per-instance spread
  and the agreement with the term off.
