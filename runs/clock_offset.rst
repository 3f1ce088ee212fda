Eight-lane clock-offset run
===========================

The ``clock_offset`` test of the testbench drives the top with eight lanes whose recovered clocks
each have their own frequency offset and start phase, and whose markers arrive the full four
samples apart that the specification allows (section Deskew and latency). Every result beat and
every ``tone_cut`` line is compared with the reference model. The requirements list this run
among the hand-off items.

We ran it on the RTL of commit 7fa3e47 with the simulator and in Verilator, and on the final
netlists of the 7fa3e47 layouts (the frozen copies of both levels). All four runs printed the
same figures and passed.

Case
----

The offsets are spread evenly over the allowed range, both ends included, and no two lanes share
one. Each lane has its own start phase and marker position.

.. list-table:: Lane settings written by the case generator
   :header-rows: 1

   * - lane
     - offset (ppm)
     - phase (1/256 period)
     - first marker (sample)
   * - 0
     - +43
     - 133
     - 2519
   * - 1
     - -100
     - 77
     - 2516
   * - 2
     - +71
     - 39
     - 2520
   * - 3
     - -14
     - 61
     - 2518
   * - 4
     - +14
     - 222
     - 2518
   * - 5
     - -71
     - 244
     - 2516
   * - 6
     - +100
     - 206
     - 2520
   * - 7
     - -43
     - 150
     - 2517

Lane 1 (-100 ppm) captures each marker first and lane 6 (+100 ppm) last. At marker group 0 they
are 3.99999 samples apart. The other lanes sit between them in order of frequency, the faster the
later, so every pair of lanes closes up as the run goes on, by at most 0.115 samples a group.
Group 0 therefore carries the largest skew of the run, and the skew passes four samples again
only at group 70 (about core cycle 85,700), well beyond the bench's watchdog at 60,000 cycles.
The generator computes the marker times as the bench does and stops if the skew of any group up
to 69 exceeds four samples.

The markers start only after the configuration, which ends before core cycle 4,460, and the
first group arrives near cycle 5,035. The first readout therefore takes group 0. The run has
three readouts:

- Readout 0 takes group 0 (4.000 samples). Its records hold every qubit to stride 16, so all 64
  qubits integrate the whole window at the full skew.
- Readouts 1 and 2 take groups 2 and 3 (3.770 and 3.654 samples). Their records decide from
  stride 2 to stride 16.

Results
-------

The bench measures each lane's period from its own rising edges. The start phase is the first
rising edge after 1 ns, as a fraction of the lane period.

.. code-block:: text

   lane 0 period 1881.9191 ps, 43.0 ppm from 1882.0000 ps, start phase 0.520 (first rise 1977.7 ps)
   lane 1 period 1882.1882 ps, -100.0 ppm from 1882.0000 ps, start phase 0.301 (first rise 1566.1 ps)
   lane 2 period 1881.8664 ps, 71.0 ppm from 1882.0000 ps, start phase 0.152 (first rise 1286.7 ps)
   lane 3 period 1882.0263 ps, -14.0 ppm from 1882.0000 ps, start phase 0.238 (first rise 1448.5 ps)
   lane 4 period 1881.9737 ps, 14.0 ppm from 1882.0000 ps, start phase 0.867 (first rise 2632.0 ps)
   lane 5 period 1882.1336 ps, -71.0 ppm from 1882.0000 ps, start phase 0.953 (first rise 2793.9 ps)
   lane 6 period 1881.8118 ps, 100.0 ppm from 1882.0000 ps, start phase 0.805 (first rise 2514.3 ps)
   lane 7 period 1882.0809 ps, -43.0 ppm from 1882.0000 ps, start phase 0.586 (first rise 2102.8 ps)
   largest lane-to-lane marker skew 4.000 samples, readout 0, marker group 0, lane 1 to lane 6
   compared with the model: 106 result beats (192 decisions, 0 error beats), 192 tone_cut lines
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - run
     - design
     - largest skew (samples)
     - compared
     - verdict
     - wall time
   * - RTL, simulator
     - RTL of 7fa3e47
     - 4.000
     - 106 beats (192 decisions), 192 ``tone_cut`` lines
     - BENCH PASS
     - 0.5 s
   * - RTL, Verilator, sign-off of the top
     - RTL of 7fa3e47
     - 4.000
     - the same
     - BENCH PASS
     - 0.7 s for this run, 57 s for the three checks
   * - RTL, Verilator, sign-off of the partition
     - RTL of 7fa3e47
     - 4.000
     - the same
     - BENCH PASS
     - 0.5 s for this run, 44 s for the three checks
   * - final netlists, simulator
     - 7fa3e47 layouts of both levels, from X
     - 4.000
     - the same
     - BENCH PASS
     - 3.4 s simulation, 6 s for the make target
   * - final netlists, simulator
     - lane-6 and top-15 (commit 0ae126b), from X
     - 4.000
     - the same
     - BENCH PASS
     - 6 s for the make target

Both sign-off runs ended ``SIGNOFF PARTIAL`` with lock, design and bench passed. All twelve bench
runs passed, and the bench time of all runs together rose from 11.1 s to 11.6 s at the top, well
under the 40 s that sign-off allows. The workload still reads 64 evaluations per 64 cycles, no
dropped samples and a decision latency of 44 cycles.

Commands
--------

RTL with the simulator, through ``check_simulate`` of ``tools/checks.mk`` (four threads), with
top ``mru_tb`` on the RTL of both levels, ``sim/kit_cells.v``, ``sim/fakeram_256x128.v``,
``sim/fakeram_32x46.v`` and ``tb/mru_tb.sv``, and the plusarg ``+test=clock_offset``.

Verilator, through the sign-off command:

.. code-block:: text

   signoff run signoff/sheratan_mru.toml --only lock,design,bench -j 4 --out build/bench_offset/signoff_top
   signoff run signoff/mru_lane.toml --only lock,design,bench -j 4 --out build/bench_offset/signoff_lane

Final netlists:

.. code-block:: text

   make bench-netlist BENCH_TOP_NETLIST=build/snapshot/sheratan_mru/6_final.v \
       BENCH_LANE_NETLIST=build/snapshot/mru_lane/6_final.v BENCH_DIR=build/bench_offset/make

Without the overrides the target reads both levels' ``6_final.v`` from the flow results and
writes to ``build/bench``. ``BENCH_TEST`` picks another test (``clock_offset`` by default). The
target fails when the simulation exits with an error or times out (900 s), when any line reads
``BENCH FAIL``, or when no line reads ``BENCH PASS``. We checked each case once: a lane netlist
with one XOR cell changed to XNOR, a 2 s limit, an unknown test name and a missing netlist all
failed the target.

Margin
------

To see how far the design is from the bound, we delayed lane 6 in a copy of the case outside the
tree and ran the RTL with the simulator.

.. list-table::
   :header-rows: 1

   * - skew at group 0 (samples)
     - outcome
   * - 4.0, 4.5, 5.0, 5.5
     - BENCH PASS
   * - 6.0
     - lane 6 dropped with a stride-0 error beat, BENCH FAIL

At this phase the design absorbs 1.5 samples more than the specification asks for.

Not checked
-----------

- Every run is at zero delay. The netlist run checks the function and connections of the final
  netlists, not their timing, and no run models a synchronizer that resolves a cycle late, which
  the specification allows for in silicon.
- The full skew meets one phase relation of lane 6 to the core clock, in one marker group. Other
  phases at four samples and the margin at them were not swept.
- Only readout 0 sees the full skew, and its results all come at stride 16. The earlier strides'
  decisions come from groups 2 and 3, at 3.77 and 3.65 samples.
- The skew is the bench's own schedule of marker captures at the partition pins, not a figure
  read from the design.
- The netlist target gets the threshold flavors' cell models from the scan chain tracer, so a
  netlist with a broken chain fails before the simulation starts.
- The netlists are the frozen copies of the 7fa3e47 layouts. The run must be repeated on the final
  layout.
- Sign-off's gatesim, coverage and mutant checks were not run. They repeat every bench run, the
  new one included.
