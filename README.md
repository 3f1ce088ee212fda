# Sheratan-MRU

Sheratan-MRU is the mid-circuit readout unit of a superconducting QEC controller. It measures 64
qubits on eight feedlines: eight lane partitions (`mru_lane`) move converter samples from each
lane's recovered clock into the 1.0625 GHz core clock, mix every tone down and integrate it
against a matched-filter kernel, and the top (`sheratan_mru`) turns a snapshot of every integrator
at each 32-sample stride into a log-likelihood, compares it with two thresholds, cuts the readout
tone of each decided qubit and reports the decision to the QEC decoder. It is built in ASAP7 from
Verilog to GDS in two modes (`func`, `shift`).

![Routed top with its eight partitions](runs/sheratan_mru.png)

The design is **signed off** and released as **version 1.0**. One `make release` in a fresh clone
of commit a5eb737 with an empty build folder (run release-1, `runs/release_1.rst`, 46.5 minutes)
rebuilt both levels to GDS, gave SIGNOFF PASS under the release bars for the lane partition (29
checks) and for the top (31 checks) in both modes, passed the project's own checks (reset, scan,
SLVT, flat timing across the hierarchy, the hand-off constraint check, the clock-offset run on both
final netlists, the sixteen-bus Gray report) and wrote the hand-off views. `signoff/pending` is
empty.

## Targets and results

Run names refer to `runs/README.rst`. Sign-off figures are the sign-off command's own.

| target | limit | measured | commit, run |
|---|---|---|---|
| sign-off, lane partition | SIGNOFF PASS under the release bars | **PASS**, 29 checks, both modes | a5eb737, release-1 (also lane-so8) |
| sign-off, top | SIGNOFF PASS under the release bars | **PASS**, 31 checks, both modes | a5eb737, release-1 |
| setup and hold at 941 ps, SS and FF, 5% OCV | no negative slack | lane +25.7 / +9.8 ps; top +23.2 / +12.7 ps; flat across the hierarchy +19.4 / +10.1 ps | release-1 (`make flat-timing`) |
| core_clk insertion | at most 595 ps | latest register 498.7 ps across the hierarchy (late derate) | release-1, flat-15 |
| core_clk skew across the hierarchy | at most 100 ps | 81.2 ps at SS (81.5 ps on the layout before), 67.4 ps at FF, common-path pessimism removed | release-1, flat-14, flat-15, `runs/clock_skew.rst` |
| lane_rclk insertion and skew | 350 ps, 80 ps | 117 ps mean latency; 106 to 129 ps arrival, 23 ps spread (derated) | release-1, lane-6 stage report |
| Gray-bus delay and spread, all sixteen buses | 470 ps, 120 ps | worst 122.8 ps and 4.5 ps at SS (write pointer), 55.8 ps and 1.9 ps at FF | release-1, `runs/gray_bus.rst` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.22%; top 1.30% (9.1 mV) | release-1 |
| SLVT share | at most 25% | lane 9.7%, top's own cells 3.4% | lane-6, top-15 stage reports |
| sustained evaluations | at least 64 per 64 cycles | 64 | bench `workload`, release-1 |
| samples dropped | 0 | 0 | bench `workload`, release-1 |
| decision latency | at most 48 cycles | 44 | bench `workload`, release-1 |
| eight lanes at independent phase, +-100 ppm, four samples of skew | decisions match the model | 106 beats (192 decisions) and 192 tone-cut lines match, 4.000 samples of skew, on the RTL and on both final netlists | bench `clock_offset`, release-1, `runs/clock_offset.rst` |
| coverage | 90% lines and branches | lane 98.8% and 98.9%; top 99.0% and 98.7% | release-1 |
| mutants | 85% and 70% | lane 90% and 95%; top 96.7% and 75% (survivors in `runs/mutants.rst`) | release-1 |
| lane partition size | about 30,000 cells | 22,274 synthesized at `TONES` = 8, the top of its range (see `runs/synthesis.rst`) | e5aae0e |
| top logic size | about 16,000 cells | 14,193 synthesized | release-1 |
| outlines | frozen at RTL freeze | lane 63.684 x 94.446 um (60.1% with scan flops), top 603.936 x 209.520 um, both held by the floorplan check | bbdd61c, lane-5, top-15 |
| CI (`make test`, 8 threads a step) | about 20 minutes | 8 passed, 0 failed, 11.6 minutes, empty HOME, with the locked limits copied | 961accb, a clean clone |

Figures that rest on the memories' typical-only Liberty view are estimates. The top's bump map is
assumed (one bump a rail every 50 um both ways, each a 16 um pad over the M9 straps), since the
requirements give none.

## Release 1.0

Version 1.0 is commit a5eb737 (tag `v1.0`): the RTL frozen at e603415, with the layouts,
constraints and checks of this repository. It holds:

- both levels signed off under the release bars, and the project's own checks passing (release-1);
- the hand-off views of each level from `make handoff`: GDS (the top with the partitions merged),
  LEF abstract, Liberty for `func` and `shift` at SS, TT and FF, final netlist, SPEF, and
  stand-alone SDC for both modes (`doc/integration.rst`);
- the Gray-bus report of all sixteen pointer buses (`runs/gray_bus.rst`);
- the eight-lane clock-offset run, on the RTL and on both final netlists (`runs/clock_offset.rst`).

`make release` rebuilds all of it from a clean checkout. Closed in this release: the frozen outlines
as coordinates, the skew across the hierarchy with 18.8 ps of margin, the partitions' shift views
in the top's sign-off, the stand-alone hand-off constraints, the worst-paths record
(`runs/worst_paths.rst`). Open: the points under Known weaknesses below.

## Known weaknesses

- The core clock skew across the hierarchy now has 18.5 to 18.8 ps of margin at SS. What is left is
  set by the partitions' own tree (their gated integrators come about 30 ps after their earliest
  registers) and by the derates on the tree that two partitions do not share.
- The top's reset bound to each partition's `lane_rst_n` pin names a hierarchical pin, which a flat
  netlist does not time; each level bounds its own half (`doc/integration.rst`).
- The hand-off constraints' output budgets carry only the common part of the clock tree, so they
  are up to 43 ps more pessimistic than our sign-off's on the release layouts.
- The worst hold paths of every level are scan links from Q straight to SI, at 10 to 15 ps, close
  to the 10 ps margin of hold repair (`runs/worst_paths.rst`).
- Ten mutants survive the sign-off command's mutant check. None changes what the ports show in a
  two-state simulation; the four-state reset checks catch eight of them, and two (a redundant term
  of the gather's stride decode, and a snapshot request one cycle earlier than the interface
  allows) cannot be caught at all (`runs/mutants.rst`).
- The memories have no layout and a typical Liberty view only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the memory macros and of the kit cells that the RTL instantiates |
| `model/` | bit-accurate reference model and the case generator |
| `tests/` | generated cases (`cases/`), fault patches, reset and scan testbenches |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, clock, ECO and report scripts |
| `mk/` | make rules of the project's own checks, records and hand-off |
| `scripts/` | the project's own checks and report formatters |
| `tools/` | the tool layer: which program runs each step, its options and versions |
| `signoff/` | sign-off configuration for each level, locked limits, pending items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface note, design review, integration notes |
| `runs/` | run table, run records, generated reports and layout pictures |

## Building and testing

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator, Yosys, KLayout, and the
programs that `tools/README.rst` lists for synthesis, place and route, simulation and equivalence.

- `make test` runs what CI runs (`.ci/run` calls it).
- `make bench` runs the sign-off command's design and testbench checks at both levels.
- `make place-LEVEL`, `make gds-LEVEL` build a level through placement or to GDS under `build/`.
- `make signoff` rebuilds both levels from a clean checkout, runs the sign-off command at each and
  then the project's own checks: reset, scan, SLVT, flat timing, the hand-off constraint check, the
  clock-offset run on both final netlists and the sixteen-bus Gray report. `make release` does the
  same under the release bars and then builds the hand-off.
- `make handoff` (or `make handoff-LEVEL`) writes each level's hand-off views into
  `build/handoff/LEVEL/`; `doc/integration.rst` says how to integrate the unit with them.
- `make worst-paths WORST_LAYOUT_RUNS=... WORST_LAYOUT_COMMIT=...` writes `runs/worst_paths.rst`.
- Tools and which program runs each step: see `tools/README.rst`.
