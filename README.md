# Sheratan-MRU

Sheratan-MRU is the mid-circuit readout unit of a superconducting QEC controller. It measures 64
qubits on eight feedlines: eight lane partitions (`mru_lane`) move converter samples from each
lane's recovered clock into the 1.0625 GHz core clock, mix every tone down and integrate it
against a matched-filter kernel, and the top (`sheratan_mru`) turns a snapshot of every integrator
at each 32-sample stride into a log-likelihood, compares it with two thresholds, cuts the readout
tone of each decided qubit and reports the decision to the QEC decoder. It is built in ASAP7 from
Verilog to GDS in two modes (`func`, `shift`).

![Routed top with its eight partitions](runs/sheratan_mru.png)

The design is **signed off**. One `make signoff` from a clean checkout of commit 87f0e4a (run
signoff-1 in `runs/README.rst`, 51 minutes) rebuilt both levels to GDS and gave SIGNOFF PASS for the
lane partition and for the top, in both modes, and the project's own checks passed: the scan shift
simulation through every chain after the routing ECO, the four-state reset simulation, the
Gray-bus report, the SLVT share and flat timing across the hierarchy. Its figures equal those of
the stage-by-stage runs in the table below (lane-so7, top-so5, flat-11). `signoff/pending` is empty.

## Targets and results

Run names refer to `runs/README.rst`. Sign-off figures are the sign-off command's own.

| target | limit | measured | commit, run |
|---|---|---|---|
| sign-off, lane partition | SIGNOFF PASS | **PASS**, 28 checks, both modes | 3302a76, lane-so7 |
| sign-off, top | SIGNOFF PASS | **PASS**, 29 checks, both modes | 861d1ee, top-so5 |
| setup and hold at 941 ps, SS and FF, 5% OCV | no negative slack | lane +25.7 / +9.8 ps; top +61.6 / +9.9 ps; flat across the hierarchy +20.5 / +10.0 ps | lane-so7, top-so5, flat-11 (`make flat-timing`) |
| core_clk insertion | at most 595 ps | latest register 495 ps across the hierarchy (late derate) | flat-11 |
| core_clk skew across the hierarchy | at most 100 ps | 98.9 ps at SS, 66.0 ps at FF, common-path pessimism removed (1.1 ps of margin) | flat-11 |
| lane_rclk insertion and skew | 350 ps, 80 ps | 106 to 129 ps arrival, 23 ps spread (derated) | lane-4 stage report |
| Gray-bus delay and spread | 470 ps, 120 ps | 123 ps and 4.5 ps (write), 110 ps and 2.3 ps (read) | lane-4, `make gray-bus-report GRAY_STAGE=final` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.22%; top 1.42% (9.9 mV) | lane-so7, top-so5 |
| SLVT share | at most 25% | lane 9.7%, top's own cells 9.4% | lane-4, top-10 stage reports |
| sustained evaluations | at least 64 per 64 cycles | 64 | bench `workload`, top-so5 |
| samples dropped | 0 | 0 | bench `workload`, top-so5 |
| decision latency | at most 48 cycles | 44 | bench `workload`, top-so5 |
| coverage | 90% lines and branches | lane 98.8% and 98.9%; top 99.0% and 98.7% | lane-so7, top-so5 |
| mutants | 85% and 70% | lane 90% and 95%; top 96.7% and 75% | lane-so7, top-so5 |
| lane partition size | about 30,000 cells | 22,274 synthesized at `TONES` = 8, the top of its range (see `runs/synthesis.rst`) | e5aae0e |
| top logic size | about 16,000 cells | 14,193 synthesized | top-so5 |
| outlines | 1.5:1 at 60% start | lane 63.684 x 94.446 um (60.1% with scan flops), top 603.936 x 209.520 um | lane-4, top-11 |
| CI (`make test`, 8 threads a step) | about 20 minutes | 8 passed, 0 failed, 13.5 minutes | 3ca1028, a clean clone |

Figures that rest on the memories' typical-only Liberty view are estimates. The top's bump map is
assumed (one bump a rail every 50 um both ways, each a 16 um pad over the M9 straps), since the
requirements give none.

## Known weaknesses

- The core clock skew across the hierarchy has 1.1 ps of margin at SS, and moved between 89.6 and
  99.9 ps over the layouts of `runs/flat_timing.rst`. A small change to the top can miss it.
- The partitions' timing views cover `func` only, so the top's sign-off in `shift` does not see the
  partitions' shift registers. Only `make flat-timing` times the scan ports into their chains.
- The hand-off SDC files source the sign-off installation's port-budget helper, which is not part
  of the hand-off (`doc/integration.rst`).
- The memories have no layout and a typical Liberty view only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the memory macros and of the kit cells that the RTL instantiates |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan and clock scripts |
| `tools/` | the tool layer: which program runs each step, its options and versions |
| `signoff/` | sign-off configuration for each level, locked limits, pending items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface note, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator, Yosys, KLayout, and the
programs that `tools/README.rst` lists for synthesis, place and route, simulation and equivalence.

- `make test` runs what CI runs (`.ci/run` calls it).
- `make bench` runs the sign-off command's design and testbench checks at both levels.
- `make place-LEVEL`, `make gds-LEVEL` build a level through placement or to GDS under `build/`; `make checks` runs the project's own checks (reset, scan, Gray bus, SLVT), and `make flat-timing` times the whole hierarchy.
- `make handoff` (or `make handoff-LEVEL`) writes each level's hand-off views into `build/handoff/LEVEL/`; `doc/integration.rst` says how to integrate the unit with them.
- Tools and which program runs each step: see `tools/README.rst`.
