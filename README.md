# Sheratan-MRU

Sheratan-MRU is the mid-circuit readout unit of a superconducting QEC controller. It measures 64
qubits on eight feedlines: eight lane partitions (`mru_lane`) move converter samples from each
lane's recovered clock into the 1.0625 GHz core clock, mix every tone down and integrate it
against a matched-filter kernel, and the top (`sheratan_mru`) turns a snapshot of every integrator
at each 32-sample stride into a log-likelihood, compares it with two thresholds, cuts the readout
tone of each decided qubit and reports the decision to the QEC decoder. It is built in ASAP7 from
Verilog to GDS in two modes (`func`, `shift`).

![Routed top with its eight partitions](runs/sheratan_mru.png)

The design is **not signed off**. The lane partition passes its whole sign-off run (SIGNOFF PASS,
run lane-so5 in `runs/README.rst`). The top is routed and clean in timing, DRC and LVS, but its
static IR drop is over its share, and its layout predates the RTL freeze (commit e603415), so it
must be rebuilt and signed off again. Open items are in `signoff/pending`.

## Targets and results

Run names refer to `runs/README.rst`. Sign-off figures are the sign-off command's own.

| target | limit | measured | commit, run |
|---|---|---|---|
| sign-off, lane partition | SIGNOFF PASS | **PASS**, both modes | 233c35d flow on e5aae0e+ RTL, lane-so5 |
| sign-off, top | SIGNOFF PASS | open: IR drop; layout to rebuild after the freeze | top-so3 |
| setup and hold at 941 ps, SS and FF, 5% OCV | no negative slack | lane +25.7 / +9.8 ps; top +40.5 / +8.5 ps; flat across the hierarchy +13 / +10.1 ps | lane-so5, top-so3, `make flat-timing` |
| core_clk insertion | at most 595 ps | latest register 476 ps across the hierarchy (derated) | `make flat-timing` on top-5 |
| core_clk skew across the hierarchy | at most 100 ps | **118 ps at SS (open)**, 76 ps at FF | `make flat-timing` on top-5 |
| lane_rclk insertion and skew | 350 ps, 80 ps | 106 to 129 ps arrival (derated) | lane-so5 |
| Gray-bus delay and spread | 470 ps, 120 ps | 127 ps and 8 ps (write), 112 ps and 3 ps (read) | `make gray-bus-report` on lane-2 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.22%; **top 4.44% VDD, 5.35% VSS (open)** | lane-so5, top-so3 |
| SLVT share | at most 25% | lane 9.6%, top 3.2% | lane-3, top-5 |
| sustained evaluations | at least 64 per 64 cycles | 64 | bench `workload`, lane-so5 |
| samples dropped | 0 | 0 | bench `workload` |
| decision latency | at most 48 cycles | 44 | bench `workload` |
| coverage | 90% lines and branches | 98.8% and 98.9% | lane-so5 |
| mutants | 85% and 70% | lane 90% and 95%; top 96.7% and 75% | lane-so5; 233c35d, `--only mutants` |
| lane partition size | about 30,000 cells | 22,274 synthesized at `TONES` = 8, the top of its range (see `runs/synthesis.rst`) | e5aae0e |
| top logic size | about 16,000 cells | 14,238 synthesized | top-so3 |
| outlines | 1.5:1 at 60% start | lane 63.684 x 94.446 um (60.1% with scan flops), top 603.936 x 209.520 um | lane-3, top-5 |

Figures that rest on the memories' typical-only Liberty view are estimates. The top's bump map is
assumed (one bump a rail every 50 um on the M9 straps), since the requirements give none.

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
