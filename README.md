# Sheratan-MRU

Sheratan-MRU is the mid-circuit readout unit of a superconducting QEC controller. It measures 64
qubits on eight feedlines: eight lane partitions (`mru_lane`) move converter samples from each
lane's recovered clock into the 1.0625 GHz core clock, mix every tone down and integrate it
against a matched-filter kernel, and the top (`sheratan_mru`) turns a snapshot of every integrator
at each 32-sample stride into a log-likelihood, compares it with two thresholds, cuts the readout
tone of each decided qubit and reports the decision to the QEC decoder. It is built in ASAP7 from
Verilog to GDS in two modes (`func`, `shift`).

![Routed top with its eight partitions](runs/sheratan_mru.png)

The product is **release 1.4.1**: release 1.4 (release 1.3's design at 1.0625 GHz, with the error
cause of release 1.1, 22% less power in each partition and 28% less in the unit than 1.1, spare
cells in the base layers of both levels and the marker hunt limit raised to 16,384 core cycles in
metal alone) with its memory hold repaired in metal alone. In 1.4 a core reset that fell just
before a memory access could cut the memory's enable and its clock gate's enable asynchronously and
corrupt the addressed word; a register on the core clock now holds them, so a core reset at any
instant leaves every stored word whole. The repaired top gives SIGNOFF PASS under the release bars
(memhold-so-3 at 10831b0, on the layout of 4e52b34, over the spare partition's lane-spares-so-6)
and its own checks pass (memhold-checks-2, memory-reset-1); no clean release run has built it yet
(see Release 1.4.1 below). Release 1.4 (546e385, run release-1.4) gave SIGNOFF PASS for all ten
configurations of releases 1.0 to 1.4 with their own checks, but for the spare base's clock
arrivals (within 0.041 ps of 1.3's rather than equal, a miss in `signoff/pending` after three
attempts).

Release 1.5, the **compact derivative**, gives 1.4.1's function in a top 21.6% smaller: each weight
memory is a pair of 256x64 SRAMs, and the top is 603.936 x 164.160 um (99,142 um2) over 1.4's spare
partition, with the memory hold of 1.4.1. Laid out again with that repair (compact-6, at 4e52b34),
its top gives SIGNOFF PASS under the release bars (compact-so-8), but it has not been through a
clean release run, the core clock skew across the hierarchy misses the project's 85 ps at SS (86.5
ps; 89.4 ps on compact-4 before the repair, four attempts), and one logic cell of the top is 32.7
um from the nearest spare against 30 um; both stand in `signoff/pending`. 1.4.1 stays the product
in the requirements' memories and outline.

| release | commit | what it is |
|---|---|---|
| 1.0 | a5eb737 | the signed-off design at 1.0625 GHz |
| 1.1 | 1c2bf7c | 1.0 with a functional ECO on the top that reports the cause of every error |
| 1.2 | 9e50ddd | 1.1 as a 1.125 GHz speed grade, in the same outlines and pins |
| 1.3 | 3b06318 | the power recovery: 1.1's function at 1.0625 GHz with clock gating |
| 1.4 | 546e385 | 1.3 with spare cells in the base layers of both levels, and the marker hunt limit raised to 16,384 core cycles in metal alone; a core reset can corrupt a memory word (repaired in 1.4.1) |
| 1.4.1 | not yet released (figures from 4e52b34 and 10831b0) | 1.4 with the memory hold on the core clock, in metal alone on 1.4's top, the product |
| 1.5 | not yet released (figures from 4e52b34 and 10831b0) | the compact derivative: 1.4.1's function with each weight memory as two 256x64 halves, in a 99,142 um2 top |

## Targets and results

Run names refer to `runs/README.rst`. Sign-off figures are the sign-off command's own. The partition
is the same in 1.0 and 1.1; the 1.1 column gives the top after the ECO and flat figures with it.
The grade's column is release 1.2's 1.125 GHz build of both levels, against the same limits at
888 ps.

| target | limit | release 1.0 (a5eb737, release-1) | release 1.1 (1c2bf7c, release-1.1) | release 1.2, 1.125 GHz grade (9e50ddd, release-1.2; the same figures as grade-so-lane, grade-so-top, grade-checks-2 on 59b4bbc) | release 1.3, power recovery (3b06318, release-1.3; the same figures as lp-so-lane-4, lp-so-top-3 and lp-checks-2 on the layouts of 5084ce2 with the RTL of 152a035) | release 1.4, spare base and changed top (546e385, release-1.4; the same figures as lane-spares-so-2, top-spares-so-3, hunt-so-2, spares-checks-2 and hunt-checks-1 on the layouts of 5c8d514) | release 1.4.1, repaired top (layout memhold-1 at 4e52b34; sign-off memhold-so-1 with `--record`, memhold-so-2 and, with the scan entry case, memhold-so-3 at 10831b0; checks memhold-checks-2 and memory-reset-1) | release 1.5, compact derivative (layout compact-6 at 4e52b34 with 1.4.1's memory hold; sign-off compact-so-6 with `--record`, compact-so-7 and, with the scan entry case, compact-so-8 at 10831b0; checks compact-checks-4 over lane-spares-so-6; not yet a release run) |
|---|---|---|---|---|---|---| --- |---|
| sign-off, lane partition | SIGNOFF PASS under the release bars | **PASS**, 29 checks, both modes | **PASS**, same layout | **PASS**, 29 checks, both modes (`signoff/mru_lane_1125.toml`) | **PASS** under the release bars, 30 checks, both modes (`signoff/mru_lane_lp.toml`, lp-so-lane-4) | **PASS** under the release bars, 30 checks, both modes, on the spare partition (`signoff/mru_lane_spares.toml`, lane-spares-so-2) | 1.4's spare partition unchanged: **PASS** under the release bars, 30 checks (lane-spares-so-6) | 1.4's spare partition unchanged: **PASS**, 30 checks (lane-spares-so-4, without the release bars) |
| sign-off, top | SIGNOFF PASS under the release bars | **PASS**, 31 checks, both modes | **PASS**, 31 checks, both modes, on the ECO's layout (`signoff/sheratan_mru_error_cause.toml`); 30 in eco-so1, which wrote its record | **PASS**, 31 checks, both modes (`signoff/sheratan_mru_1125.toml`) | **PASS** under the release bars, 32 checks, both modes (`signoff/sheratan_mru_lp.toml`, lp-so-top-3, on the final RTL 152a035) | **PASS** under the release bars, 32 checks, both modes, on the spare base (`signoff/sheratan_mru_spares.toml`, top-spares-so-3) and on the changed top (`signoff/sheratan_mru_hunt.toml`, hunt-so-2) | **PASS** under the release bars, 32 checks, both modes (`signoff/sheratan_mru_memhold.toml`, memhold-so-3; memhold-so-2 before the scan entry case) | **PASS** under the release bars, 31 checks, both modes (`signoff/sheratan_mru_compact.toml`, compact-so-8; compact-so-6 with `--record`) |
| setup and hold at 941 ps, SS and FF, 5% OCV | no negative slack | lane +25.7 / +9.8 ps; top +23.2 / +12.7 ps; flat +19.7 / +10.1 ps (+19.4 as released, before flat timing dropped the engine's joint-input delay; flatfix-4) | lane as 1.0; top +23.9 / +10.7 ps; flat +17.5 / +10.1 ps (+17.0 as released; flatfix-4) | at 888 ps: lane +34.7 / +10.7 ps; top +40.8 / +10.0 ps; flat +36.0 / +10.6 ps (+34.7 as released; flatfix-4) | lane +20.6 / +10.3 ps; top +40.0 / +7.4 ps; flat +16.5 / +9.3 ps | lane +20.6 / +10.3 ps; top +40.0 / +7.4 ps, spare base and change alike; flat +16.5 / +9.2 ps | lane +20.6 / +10.3 ps; top +40.0 / +7.4 ps; flat +16.5 / +9.2 ps; worst path to a memory chip enable or gate enable +137.8 ps at SS, +21.7 ps of hold at FF | lane as 1.4; top +29.1 / +2.6 ps; flat +16.5 / +3.6 ps |
| core_clk insertion | at most 595 ps | latest register 498.7 ps across the hierarchy (late derate) | 498.7 ps | 497.2 ps | 571.2 ps | 571.3 ps | 571.3 ps | 564.0 ps |
| core_clk skew across the hierarchy | at most 100 ps | 81.2 ps at SS, 67.4 ps at FF, common-path pessimism removed (`runs/clock_skew.rst`) | 81.2 ps at SS, 68.5 ps at FF | 69.8 ps at SS, 61.8 ps at FF | 84.1 ps at SS, 84.9 ps at FF (the project's bar 85 ps) | 84.1 ps at SS, 84.9 ps at FF, spare base and change (the project's bar 85 ps); the new flop's leaf at neither end | 84.1 ps at SS, 84.9 ps at FF (the project's bar 85 ps), the same ends as 1.4; the new flop's leaf at neither end, no sink moved more than 1.4 ps | **86.5 ps at SS**, over the project's 85 ps (pending; 89.4 ps on compact-4 before the repair); 69.5 ps at FF (`runs/release_1_5.rst`) |
| lane_rclk insertion and skew | 350 ps, 80 ps | 117 ps mean latency; 106 to 129 ps arrival, 23 ps spread (derated, lane-6 stage report) | as 1.0 (partition unchanged) | 108 ps mean latency (sign-off, SS) | latest arrival 159.6 ps at SS and 88.9 ps at FF, skew 16.1 ps and 10.5 ps, common-path pessimism removed (check-lane-clock, lane-clock-lp on 1.3's partition as rebuild-1 built it) | latest arrival 159.6 ps at SS and 88.9 ps at FF, skew 16.1 ps and 10.5 ps (check-lane-clock, lane-clock-1 on the spare partition) | as 1.4 (the spare partition) | as 1.4 (the spare partition) |
| Gray-bus delay and spread, all sixteen buses | 470 ps, 120 ps | worst 122.8 ps and 4.5 ps at SS, 55.8 ps and 1.9 ps at FF (`runs/gray_bus.rst`) | the same figures in the ECO's top (`runs/gray_bus_1_1.rst`) | worst 123.8 ps and 6.4 ps at SS (`runs/gray_bus_1125.rst`) | worst 119.2 ps and 4.3 ps at SS (`runs/gray_bus_lp.rst`) | worst 119.2 ps and 4.3 ps at SS on the changed top (`runs/gray_bus_1_4.rst`) | worst 119.2 ps and 4.3 ps at SS (`runs/gray_bus_1_4_1.rst`) | worst 119.2 ps and 4.3 ps at SS (`runs/gray_bus_1_5.rst`) |
| static IR drop | 1.0% partition, 2.0% top | partition 0.22%; top 1.30% (9.1 mV) | partition 0.22%; top 1.30% (9.1 mV) | partition 0.24%; top 1.16% | partition 0.19%; top 1.10% | partition 0.19%; top 1.10% | partition 0.19%; top 1.10% | partition 0.19% (1.4's run); top 0.90% |
| SLVT share | at most 25% | lane 9.7%, top's own cells 3.4% (lane-6, top-15 stage reports) | top's own cells 3.3%, 8.9% with the partitions | lane 8.5%, top 6.2%, 8.3% with the partitions | lane 8.0%, top 5.8%, 7.8% with the partitions | lane 8.5%, top 4.1%, 7.5% with the partitions (spares-checks-2) | lane 8.5%, top 4.1%, 7.5% with the partitions | lane 8.5%, top 7.7%, 8.4% with the partitions (compact-checks-4) |
| sustained evaluations | at least 64 per 64 cycles | 64 | 64 | 64 | 64 | 64 | 64 | 64 |
| samples dropped | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| decision latency | at most 48 cycles | 44 | 44 | 44 (39.1 ns) | 44 | 44 | 44 | 44 |
| eight lanes at independent phase, +-100 ppm, four samples of skew | decisions match the model | 106 beats (192 decisions) and 192 tone-cut lines match, 4.000 samples of skew, on the RTL and on both final netlists (`runs/clock_offset.rst`) | match on the patched RTL and on the ECO's netlist with the patched testbench | match on both final netlists at 888.9 ps, 4.000 samples of skew | match on both final netlists (lp-checks-2) | match on the final netlists of the spare base and of the change | match on the final netlists of the spare partition and the repaired top | match on the derivative's final netlists (compact-checks-4) |
| error cause in every error beat (1.1) | each of the five causes, checked against the model | | bench run `error_cause` passes on the patched RTL and both netlists, and fails on the 1.0 RTL | bench run `error_cause` passes at +period_ns=0.8889 | bench run `error_cause` passes on the patched RTL | bench run `error_cause` with the 16,384-cycle limit passes on the patched RTL and the changed netlists, and fails on the spare base's netlists | bench run `error_cause` with the 16,384-cycle limit passes on the repaired RTL and netlists | bench run `error_cause` with the 16,384-cycle limit passes on the derivative's RTL and final netlists |
| memory words at a core reset that falls at any instant (1.4.1) | every stored word whole, and a write whole or not at all (interface note, Resets) | not run; the same enables as 1.4 | not run; the same enables as 1.4 | not run; the same enables as 1.4 | not run; the same enables as 1.4 | **fails**: every cut read and write corrupts a word on 1.4's RTL (memory-reset-fault) | 13 cases pass on the repaired RTL, each cut 10 to 30 ps before the edge, and a write lands only after edge E+2 (memory-reset-1) | 13 cases pass on the derivative's RTL (compact-checks-4) |
| coverage | 90% lines and branches | lane 98.8% and 98.9%; top 99.0% and 98.7% | top 99.0% and 98.9% | lane 98.8% and 98.9%; top 99.0% and 98.9% | lane 98.8% and 97.0%; top 99.0% and 97.7% | lane 98.8% and 97.0%; top 99.0% and 97.7% (the change's RTL too) | top 99.0% and 97.7% | top 99.0% and 97.7% |
| mutants | 85% and 70% | lane 90% and 95%; top 96.7% and 75% (`runs/mutants.rst`) | top 96.7% and 75% | lane 90% and 95%; top 96.7% and 75% | lane 96.7% and 80%; top 96.7% and 80% | lane 96.7% and 80%; top 96.7% and 80% (the change's RTL too) | top 96.7% and 80%; the survivor that memhold-so-1 left (the chip enable's `~scan_mode` stuck at 1) is caught by the scan entry case (memhold-so-3) | top 96.7% and 80% (compact-so-8) |
| ECO size (1.1's own targets) | added at most 490, removed 26, moved and resized 0, rerouted nets 1,000 | | 456 added, 26 removed, 0 moved, 0 resized, 835 nets rerouted | |  | spare base: 272 and 669 cells added, none moved, removed or resized, 48 and 118 nets routed (the ties); change: none added, removed, moved or resized, 20 nets rerouted, V4 to M9 unchanged | no cell added, removed, moved or resized; three spares of two groups rewired, 9 nets rerouted below V4, V4 to M9 unchanged | no change in metal; the top's own spares: 402 spares and 86 ties in 43 groups, farthest logic cell **32.7 um** (limit 30, pending), ties on M2 and M3 only |
| lane partition size | about 30,000 cells | 22,274 synthesized at `TONES` = 8 (`runs/synthesis.rst`); 24,699 placed | the same | 22,551 synthesized; 25,115 placed | 22,465 synthesized; 25,076 placed | 22,465 synthesized; 25,348 placed with 272 spare cells | as 1.4 | as 1.4 |
| top logic size | about 16,000 cells | 14,193 synthesized; 27,895 placed | 14,653 synthesized; 28,325 placed | 14,787 synthesized; 29,309 placed | 14,589 synthesized; 28,713 placed | 14,564 synthesized (the change); 29,382 placed with 669 spare cells | 14,546 synthesized (the repaired RTL); 29,382 placed with 669 spare cells, 11 of them now used | 14,576 synthesized; 28,756 placed with 488 spare cells |
| unit size | about 256,000 cells as placed | 225,487 placed (eight partitions and the top) | 225,917 placed | 230,229 placed |  229,321 placed | 232,166 placed | 232,166 placed | 231,540 placed |
| outlines | frozen at RTL freeze | lane 63.684 x 94.446 um (60.1% with scan flops), top 603.936 x 209.520 um, both held by the floorplan check | unchanged, held by the ECO's frozen check | unchanged, held by the grade's frozen check | unchanged, held by the frozen check | unchanged, held by the frozen checks | unchanged, held by the frozen check | lane as 1.4; top 603.936 x 164.160 um, 99,142 um2 (goal at most 100,000), held by the floorplan check |
| CI (`make test`, 8 threads a step) | about 20 minutes | 8 passed, 11.6 minutes, empty HOME (961accb) | 9 passed, 0 failed, 17.0 minutes, empty HOME, with the ECO's lock, design and bench (45 s), while a release run shared the machine (1c2bf7c, ci-12) | 10 passed, 0 failed, 18.1 minutes, empty HOME, with the grade's lock, design and bench at both levels (353 s), beside release-1.2 (cb56091, ci-13) | passed at the landing of 0690ba7 in 19.3 minutes, with the power recovery's lock, design and bench at both levels | 12 passed, 0 failed, 9.4 minutes, empty HOME, two steps side by side, with the change's lock, design and bench (42 s) (e870ddf, ci-14) | 15 passed, 0 failed, 15 minutes, empty HOME, with the repair's lock, design and bench (35 s) and the memory reset test (3 s) (`.ci/run` by hand in a clean clone of 4b6243d, ci-16; CI of the landing not yet on record) | 13 passed, 0 failed, 9.8 minutes, empty HOME, with the own-check verdict test and the derivative's lock, design and bench (50 s) (85b1134, ci-15) |
| power on the workload at TT (1.3's own goals) | partition at most 6.98 mW, unit at most 99.3 mW | partition 7.76 mW, unit 116.7 mW | partition 7.76 mW, unit 116.85 mW | partition 8.35 mW, unit 123.8 mW | partition **6.08 mW** (-21.6%), unit **84.33 mW** (-27.8%), of which 19.12 mW of saving is the memory clocks, an estimate; 103.45 mW without it | partition 6.085 mW, unit 84.34 mW (spare base 84.335 mW), as 1.3 | unit 84.34 mW, as 1.4 | unit **85.91 mW** (goal 99.3); on compact-4 the memories' clock pins drew 5.16 mW of its 85.94 mW, and ungated would have drawn 34.30 mW (estimates) |

Placed counts are sign-off's `placed_cells` (taps, buffers and clock tree included, fill excluded).
Figures that rest on the memories' typical-only Liberty view are estimates. The top's bump map is
assumed (one bump a rail every 50 um both ways, each a 16 um pad over the M9 straps), since the
requirements give none.

## Release 1.4.1

Release 1.4.1 repairs release 1.4 and is the product. Every memory's chip enable, and from 1.3 the
enable of its clock gate, took the core reset synchronizer's output, which falls asynchronously
with `core_rst_n`; a core reset that fell 10 to 30 ps before an edge with a memory access could
break the macro's enable setup and clip its gated clock, and no check timed that path. A register
on the core clock (`memory_hold` in the reset control) now holds the enables, so they change only
at core clock edges. It is on no scan chain, and every scan clock edge clears it, so leaving scan
works as before. Its figures come from the layout memhold-1 and the sign-offs memhold-so-1 (with
`--record`) and memhold-so-2 (under the release bars) at 4e52b34, and memhold-so-3 under the
release bars with the bench's scan entry case at 10831b0; no release run has built it yet.

- How: `eco/memory_hold/` patches the RTL, the bench, the product's interface note and
  specification, the constraints (the reset's bound now ends at the synchronizer's clear pins) and
  the scan flow
  after `lowpower/` and `eco/hunt_limit/`, in `build/memhold/tree`. The layout change is an edit
  of release 1.4's routed top in metal alone (`eco/memory_hold/metal_edit.tcl`, `make -C
  build/lp/tree memhold-dry-run memhold-layout`, `mk/memhold.mk`): an INV, a spare scan flop and
  an AO22 of two groups, 10 to 18 um from their nets, routed as three branches and three new nets
  on M2 to M4 with every other wire held. Sign-off: `signoff/sheratan_mru_memhold.toml`, with
  1.4's limits and `base_layers`, V4 to M9 and the clock tree frozen but for the new sink; no cell
  added, removed, moved or resized, 9 nets rerouted. Record: `runs/release_1_4_1.rst`.
- Closed: SIGNOFF PASS of the repaired top under the release bars (memhold-so-3, 32 checks) over
  the spare partition (lane-spares-so-6, 30 checks); 1.4's own checks on it (memhold-checks-2:
  reset, clock gates, scan with the new flop held out of the chains by name and the scan check seen
  to fail without that name, SLVT, floorplan, flat timing in both modes at SS and FF with 1.4's
  skew and insertion, the hand-off constraint check, the Gray report, the clock-offset and error
  cause runs on the final netlists); the memory reset test (below); the lane clock's insertion
  and skew (below); hand-off views (`make release-1.4.1-handoff`, into
  `build/lp/build/handoff_1_4_1/`, with the release's interface note and specification).
- The memory reset test (`tests/memory_reset/`, `make memory-reset`, in CI): memory and clock gate
  models that check their pins against the kit's Liberty and corrupt the addressed word on a miss,
  and a run of the top that cuts weight reads in a window, record reads and a write's memory cycle
  10 to 30 ps before the edge. It passes on the repaired RTL (13 cases) and fails every cut case
  on 1.4's (`make memory-reset-fault`). A write has always landed when the reset falls 2 or more
  core cycles after its last beat.
- The lane clock (`make check-lane-clock`, in `make signoff` as item `lane_clock`): the delivered
  partition's `lane_rclk` tree from its final netlist and parasitics, at SS and FF with the
  sign-off's derates, seen to fail on a copy with a slowed leaf (`check-lane-clock-fault`). The
  spare partition reads 159.6 ps of insertion at SS (88.9 ps at FF) against 350 ps and 16.1 ps of
  skew (10.5 ps) against 80 ps (lane-clock-1), as does 1.3's partition (lane-clock-lp).
- The mutant check on the first sign-off left a new survivor, the wrapper's `~scan_mode` stuck at
  1, which only an access in flight when scan mode rises shows. The bench's `weight_rewrite` run
  now enters scan between a write's enables and its memory cycle, for a weight write of each
  memory pair and a record write of each pipeline (`eco/memory_hold/20-bench.patch`), the fault
  `memory_scan_unheld` must fail it, and memhold-so-3 caught the survivor (96.7% and 80%).
- Open: the clean release run, and `make signoff` end to end at this commit.

## Release 1.5

Release 1.5 is the compact derivative of the product: release 1.4.1's function, with each of the
four weight memories built of two 256x64 halves (bits 63:0 and 127:64 of one word, on one address,
enables and gated clock), in a top whose north band shrinks to the halves' 42 um. It reuses 1.4's
spare partition as it is. 1.4.1 stays the product in the requirements' memories and outline. Its
work is deferred behind the repair; the repair's patches come before its own, so its top was laid
out again with the memory hold (compact-6, at 4e52b34) and signed off (compact-so-6 with
`--record`, compact-so-7 and compact-so-8 under the release bars). No release run has built it yet.

- How: `compact/` patches a copy of the tree after `lowpower/`, `eco/hunt_limit/` and
  `eco/memory_hold/` (RTL wrapper, design description and constraints, floorplan, power grid,
  clock balance and trim, spares, floorplan check), and `mk/compact.mk` builds the top over the
  spare partition (`make compact-layout`), signs it off (`signoff/sheratan_mru_compact.toml`),
  runs the own checks (`make compact-checks`, `make compact-clock-skew`) and writes the hand-off
  (`make compact-handoff`, into `build/compact/build/handoff_1_5/`). `make signoff` runs it after
  the spare partition, beside the metal-only change and its repair. Record:
  `runs/release_1_5.rst`; floorplan derivation: `doc/spec.rst` (Top of the compact derivative);
  review rows 25 to 27 of `doc/design_review.rst`.
- Closed on compact-6: the outline (99,142 um2 against at most 100,000), SIGNOFF PASS of the top
  under the release bars (compact-so-8), the power goal (85.91 mW), and the own checks but two
  (compact-checks-4: reset, clock gates, scan, SLVT, floorplan with the pairs' rule, flat timing in
  both modes at SS and FF within the specification's limits, the hand-off constraint check, the
  Gray report, the clock-offset and error cause runs on the final netlists, the memory reset test
  on its RTL); with the scan entry case, compact-so-8 signed it off again (31 checks).
- Open: the core clock skew across the hierarchy is 86.5 ps at SS against the project's 85 ps
  (69.5 ps at FF; the specification's 100 ps is met), set by two partition registers whose spread
  the reused partition sets (`compact_clock_skew`; four attempts on compact-2 to compact-5, 89.4 ps
  on compact-4). One logic cell of the top, at (587.9, 161.9) um, is 32.7 um from the nearest
  spare against 30 um (`compact_checks`): the spares are planned before global routing, and cells
  that come later can fall outside the plan's reach. The release run and `runs/release_1_5.csv`
  are still to come.

## Release 1.4

Release 1.4 is release 1.3 made ready for changes in metal alone, with the first one made: spare
cells in the base layers of both levels and the marker hunt limit raised from 8,192 to 16,384 core
cycles (error cause 2). It was the product until release 1.4.1, commit 546e385: the release run
release-1.4 (`make release` in a fresh clone with an empty build folder, 205 minutes) gave SIGNOFF
PASS under the release bars for its three configurations and for the seven of 1.0 to 1.3, whose
figures matched their releases'. Its figures are in `runs/release_1_4.csv`, which `make
release-1.4-figures` compares with a rebuild. Its own checks passed but for the spare base's clock
arrival comparison (Open, below).

- The spare base (`make -C build/lp/tree spares`, `mk/spares.mk`): groups of tied-off spares put
  into 1.3's routed databases by a stage that moves no cell of 1.3 and reroutes no net but the
  new tie nets: 24 groups (272 cells) in the partition, every logic cell within 9.5 um of a spare
  against 15 um; 59 groups (669 cells) at the top, within 27.3 um against 30 um. Tables:
  `doc/spares_mru_lane.csv`, `doc/spares_sheratan_mru.csv`; the metal-only procedure is in
  `doc/integration.rst`. Sign-off: `signoff/mru_lane_spares.toml` (lane-spares-so-1) and
  `signoff/sheratan_mru_spares.toml` (top-spares-so-1 with `--record`, top-spares-so-3 under the
  release bars), SIGNOFF PASS with 1.3's figures.
- The change: `eco/hunt_limit/` patches the RTL, interface note, model, cases and bench (time-out
  bounded from both sides), and `eco/hunt_limit/metal_edit.tcl` writes the edit at named nets of
  the routed top: seven spare gates and one spare flop of two groups, routed as branches on M2 to
  M4 with every other wire held (`make -C build/lp/tree hunt-dry-run hunt-layout`). Sign-off:
  `signoff/sheratan_mru_hunt.toml` (hunt-so-1, and hunt-so-2 under the release bars), SIGNOFF PASS,
  `equiv` against the resynthesized RTL
  and `frozen` on `base_layers` and V4 to M9: no cell added, removed, moved or resized, 20 nets
  rerouted below V4. Record and pictures: `runs/release_1_4.rst`, `runs/mru_lane_spares.png`,
  `runs/sheratan_mru_spares.png`, `runs/sheratan_mru_hunt.png`.
- Also closed: every clock gate of 1.3 and 1.4 is checked in reset and when idle (`mk/gates.mk`,
  in the power recovery's checks); why 1.3's skew is worse at FF is recorded
  (`runs/clock_skew.rst`); `make signoff` and `make release` run the 1.0/1.1, 1.2 and 1.3/1.4
  chains side by side with a memory gate, and take in 1.4 and 1.3's recorded figures.
- Open: the clock arrival of every sink of the spare base is within 0.041 ps of 1.3's at SS and
  0.021 ps at FF, not equal as the plan asks (`signoff/pending`, three attempts; release-1.4 read
  0.0414 and 0.0212 ps). Flat skew and the latest arrival are unchanged at 0.1 ps. At 546e385
  `make release` exited on the sign-off verdicts alone, so that miss showed only in its log. The
  own checks are now named items with the sign-off command's verdicts: `make signoff` prints this
  miss as OPEN with its figure (item `spares_clock_arrival`) and fails only on an unlisted failure
  or a missing record.

## Release 1.3

Release 1.3 is the power recovery at 1.0625 GHz, the product until release 1.4: release 1.1's
function at every port, the same clocks, budgets, outlines, pins, partitions and memories, with
less power on the same workload. Releases 1.0, 1.1 and 1.2 are kept exactly as they were and
rebuild with their recorded figures.

- What changed: every register group of a tone clocks only in its own load cycle, counted from
  the release (a clock gate each, 77 a partition), the NCO settings, readout word, mixer inputs
  and next weights only when written, and each memory only in cycles with an access
  (`doc/spec.rst`, Clock gating in release 1.3; review rows 16 to 19 and D16 to D20 of
  `doc/design_review.rst`). The interface note is unchanged.
- How: `lowpower/` patches the RTL (with the assertions `slot_parity` and `add_source`), the
  partition's testbench runs, and the flow (the partition's tree bounded to 15 ps of skew, every
  partition pin padded, the top registers balanced to the deeper partition tree, each memory's
  gate on a branch of its own, a slew margin on the scan enable). `make lp-layout`,
  `make lp-signoff` and `make lp-handoff` build, sign off and hand off the patched copy in
  `build/lp/` with `signoff/mru_lane_lp.toml` and `signoff/sheratan_mru_lp.toml`, whose power
  goals are 6.98 mW (10% under 1.1) and 99.3 mW (15% under). Pictures:
  `runs/mru_lane_lp.png`, `runs/sheratan_mru_lp.png`. Record: `runs/release_1_3.rst`.
- Power at TT on the workload run: partition 6.08 mW against 7.76 (-21.6%), unit
  84.33 mW against 116.85 (-27.8%). The unit's figure rests on the memory model: its
  Liberty charges the clock pin 1.345 pJ on every edge, so gating the memory clocks takes
  19.12 mW off, an estimate. Without that part the unit would be 103.45 mW, over the goal;
  the logic alone saves 13.40 mW.
- Closed: the flat timing script now agrees with the partition's own session (the engine's
  joint-input delay is off; 1.0, 1.1 and 1.2 timed again in `runs/flat_arcs.rst`), the memory
  power figures of `doc/integration.rst`, and the grade's worst-path comparison.
- Runs: layouts lp-5 (commit 5084ce2); the partition's sign-off lp-so-lane-3 gave SIGNOFF PASS
  (29 checks); the top's lp-so-top-2 passed 30 checks and met its power goal but failed
  `gatesim`, where the new assertion `slot_parity` fired before the first reset in the top's
  gate-level runs, which start the partitions' RTL from random states. Both assertions now start
  after the first reset, on a flag that only they read and synthesis drops: the partition's
  synthesized netlist is byte for byte the same, so the layouts stand, and the top's and the
  partition's `design`, `bench` and `gatesim` then passed (lp-gatesim-2). The project's own checks passed but for the
  hand-off constraint check (lp-checks-2).
- Then, at 152a035, both whole sign-offs under the release bars: SIGNOFF PASS, 30 checks for the
  partition (lp-so-lane-4) and 32 for the top (lp-so-top-3), with the same figures.
- Release run release-1.3 (`make release` in a fresh clone of 3b06318, 201 minutes): SIGNOFF PASS
  under the release bars for all seven configurations, 1.0, 1.1 and 1.2 equal to
  `runs/release_1.csv`, `runs/release_1_1.csv` and `runs/release_1_2.csv`, the power recovery's
  figures equal to lp-so-lane-4 and lp-so-top-3 (now in `runs/release_1_3.csv`), every own check
  passed, and the hand-offs written.
- Weak points: the skew across the hierarchy keeps the project's 15 ps of margin with 0.9 ps to spare
  at SS and 0.1 ps at FF; the reset checks watch only each tone's sum gate; the top's own
  registers are not gated.
- The hand-off constraint check missed by 2.7 ps on the partition at typical (lp-checks-2): the
  hand-off output budgets carried only the credit of the clock trunk, and sign-off credits
  `scan_out[7]` with more of the tree. Each output port now carries its own credit, and the check
  passes on both levels of 1.0 and of the power recovery to 0.002 ps (hsc-1, lp-hsc-1, and again
  in release-1.3).

## Release 1.2

Release 1.2 keeps releases 1.0 and 1.1 exactly as they were and adds the 1.125 GHz speed grade.

- What it is: the RTL and function of 1.1 with `core_clk` at 888 ps and each `lane_rclk` at
  1.777 ns (562.5 MHz, 4.5 GS/s over the eight lanes), every other bar unchanged, in the outlines,
  pins and pin order of 1.0 so that it drops into the same chip floorplan. Placement and clock
  trees are its own (`runs/mru_lane_1125.png`, `runs/sheratan_mru_1125.png`).
- How: `grades/1125/` patches the constraints (periods, the partition's budget split at
  258/630 ps), the design descriptions (clocks, every bench run at `+period_ns=0.8889`) and two
  flow settings (setup repaired 30 ps past the period in the partition and 25 ps at the top, which
  flat timing needed). `make grade-layout`, `make grade-signoff` and `make grade-handoff` build the
  patched copy in `build/grade/1125/`, sign it off with `signoff/mru_lane_1125.toml` and
  `signoff/sheratan_mru_1125.toml`, run the own checks and write the hand-off
  (`doc/integration.rst`, Release 1.2).
- Closed: both levels at 888 ps with margin (partition +34.7 ps, top +40.8 ps, flat +34.7 ps), the
  skew across the hierarchy at 69.8 ps (30.2 ps of margin), the ECO's own netlist comparison
  replaced by the sign-off command's equivalence check, a fault planted for the error cause, and
  `runs/release_1_1.csv`, against which `make release` compares a rebuilt 1.1.
- Release run: release-1.2 (above), whose grade figures equal those of grade-so-lane,
  grade-so-top and grade-checks-2.
- Open: the points under Known weaknesses hold for the grade too, except the skew margin, which is
  wider (30.2 ps). The grade's testbench runs are zero-delay, so they check its function at the new
  clocks, not its timing.

## Release 1.1

Release 1.1 is commit 1c2bf7c. It changes the top alone, as an ECO on its signed-off routed
database, and leaves release 1.0 exactly as it was: `rtl/` of 1.0 is locked, and the 1.0 testbench,
model, constraints and flow scripts are unchanged, so `make signoff` still rebuilds 1.0 first.

- What changed: bits 7:0 of every error beat give its cause (lane not up at the start, hunt time-out,
  dropped at the second deskew count, error after the release, lane reset after the release), as
  `doc/interface.rst` (Error causes) specifies and review rows D11 to D13 of `doc/design_review.rst`
  record. The top now also takes each lane reset into the core clock through a synchronizer of its
  own. Decision beats, the other fields, the tone-cut lines and the timing of every beat are as in
  1.0.
- How: the RTL, testbench, cases and constraint changes are patches under `eco/error_cause/`, which
  `make eco-tree` applies to a copy of the tree. `make eco-layout` synthesizes the patched top,
  brings the changed registers' cones into the routed 1.0 database (`scripts/eco_plan.py`,
  `flow/scripts/eco_patch.tcl`), and routes, fills and writes the GDS. The partitions are not
  touched. `runs/sheratan_mru_error_cause.png` shows the added cells.
- Hand-off: `build/eco/error_cause/handoff/` from `make release`, with the top's views from the
  ECO's database and the partition's 1.0 views (`doc/integration.rst`).
- Closed in this release: the error cause; the lane reset bound now counts from the port, so flat
  timing applies it to both partitions' and the top's synchronizers.
- Open: the points under Known weaknesses below, and one new surviving mutant (`runs/mutants.rst`).

## Release 1.0

Release 1.0 is commit a5eb737: the RTL frozen at e603415, with the layouts, constraints and checks
of that commit. It holds both levels signed off under the release bars with the project's own
checks passing (release-1), the hand-off views of each level, the Gray-bus report of all sixteen
pointer buses and the eight-lane clock-offset run on the RTL and both final netlists. `make signoff`
and `make release` rebuild it first and compare its figures with those of release-1
(`runs/release_1.csv`).

## Known weaknesses

- Flat timing (the project's own, across the hierarchy) timed every release with the router
  engine's joint-input delay on, which the engine added on gates whose inputs it took as switching
  together and picked differently in each partition instance. It is now turned off, and the
  partition alone and every partition instance agree to 0.01 ps (runs flatfix-1 to flatfix-4).
  The released flat figures were up to 0.5 ps low in `func` at 1.0 and 1.1 and 1.3 ps low
  at the grade (9.0 ps in `shift`); the partitions' own figures were never optimistic against
  the corrected ones. The flow's own repair still times with the term on.
- The core clock skew across the hierarchy has 18.8 ps of margin at SS in both releases. What is
  left is set by the partitions' own tree (their gated integrators come about 30 ps after their
  earliest registers) and by the derates on the tree that two partitions do not share.
- In release 1.0 the top's reset bound to each partition's `lane_rst_n` pin names a hierarchical
  pin, which a flat netlist does not time; each level bounds its own half (`doc/integration.rst`).
  Release 1.1 bounds it from the port.
- The hand-off constraints of releases 1.0 to 1.2, as released, give each output budget only the
  credit of the clock trunk, so they are up to 43 ps more pessimistic than our sign-off's. Built
  from the current commit they carry each port's own credit (`runs/handoff_sdc.rst`).
- The worst hold paths of every level are scan links from Q straight to SI, at 10 to 15 ps, close
  to the 10 ps margin of hold repair (`runs/worst_paths.rst`). The ECO's new paths hold 11.4 ps.
- Ten mutants survive the sign-off command's mutant check in 1.0 and six in 1.1 at the top. None
  changes what the ports show in a two-state simulation; the four-state reset checks catch eight of
  1.0's, and three (a redundant term of the gather's stride decode, a snapshot request one cycle
  earlier than the interface allows, and 1.1's longer window for a recent lane reset) cannot be
  caught at the ports at all (`runs/mutants.rst`).
- The ECO's scan flops went into two of the top's chains, not one, since one chain would have left
  the balance limit of 5% (961 flops against a mean of 907).
- The memories have no layout and a typical Liberty view only.
- The spare base's clock arrivals differ from 1.3's by up to 0.041 ps: tie wires pass under and
  over the clock's M4 and M5 wires, which the extraction counts. Its flat skew is 1.3's, 84.1 ps
  at SS and 84.9 ps at FF against the project's 85 ps, with 0.9 and 0.1 ps to spare.
- The compact derivative misses the project's 85 ps of core clock skew at SS (86.5 ps on
  compact-6), set by two partition registers: the top times each partition's clock pin through its
  timing view, and the pads' slew moves the partition's registers by a few ps that the top does not
  see (`runs/release_1_5.rst`).
- Releases 1.0 to 1.4, as released, take the memory enables straight from the reset
  synchronizer, so a core reset that falls within a memory's setup window before an access can
  corrupt the addressed word; only 1.4.1 and the derivative carry the repair. The memory reset
  test ran on 1.4's RTL alone of these.
- The memory reset test needs four-state simulation (a clipped clock shows as an unknown level),
  so it runs in the simulator but not in Verilator. It does not reach a record write, the reads
  of segment 0 at arming or a reset around leaving scan, and its clock gate figures are one
  typical point of the gate's Liberty (the memories' Liberty is typical only).
- The scan entry case tests one timing point, scan mode rising between a write's enables and its
  memory cycle; an entry one cycle earlier does not show the fault it aims at.
- The lane clock check counts arrival from the partition's `lane_rclk` pin and times the rising
  edge, which every lane register takes; the top's few ps to the pin are not in it.
- The hand-off spare tables list the spares as the spare base placed them; the cells that 1.4's
  change and 1.4.1's repair took are listed beside them (`sheratan_mru.spares_used.txt`).
- A spare kind that only every second or third group holds reaches less far: the top's XOR2,
  XNOR2, AOI22 and OAI22 are up to 79 um from a logic cell, its clock gates 105 um.

## Layout of the repository

| folder | contents |
|---|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the memory macros and of the kit cells that the RTL instantiates |
| `model/` | bit-accurate reference model and the case generator |
| `tests/` | generated cases (`cases/`), fault patches, reset, scan and memory reset testbenches |
| `eco/` | the patches of each functional ECO to the 1.0 tree, and of release 1.4's change and release 1.4.1's repair with their edits in metal |
| `grades/` | the patches of each speed grade to the 1.1 tree |
| `lowpower/` | the patches of the power recovery (release 1.3) to the 1.1 tree |
| `compact/` | the patches of the compact derivative (release 1.5) after the power recovery's and the hunt limit's |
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
- `make signoff` rebuilds every release from a clean checkout in three chains side by side: both
  levels of 1.0 with the sign-off command and the project's own checks (reset, scan, SLVT, flat
  timing, the hand-off constraint check, the clock-offset run on both final netlists, the
  sixteen-bus Gray report), then 1.1's error cause ECO on the top's routed database; both levels
  of the 1.125 GHz grade (1.2); both levels of the power recovery (1.3), then the spare base,
  and then the metal-only change of 1.4 and its repair (1.4.1) beside the compact derivative's top
  (1.5), each with the same checks. A whole sign-off starts only when its
  expected peak (24 GB a top, 10 GB a partition) fits, with those of the sign-offs already
  running, in 48 GB, and that much is free. Each own check is a named item that leaves its
  result, a figure line and its log in `build/own_checks/`. `make signoff` prints the sign-off
  verdicts and the own-check verdict, and fails unless every sign-off verdict is PASS and every
  own check passed or is listed in `signoff/pending`. A listed miss is reported as OPEN with its
  figure, and an unlisted failure or an item without a record as FAIL. `make release` does all of
  it under the release bars, logs each sign-off's peak memory, compares the rebuilt 1.0's to
  1.4's figures with their releases' and builds every hand-off.
- `make -C build/lp/tree spares`, `hunt-dry-run`, `hunt-layout`, `spares-checks` and
  `hunt-checks`, and `make spares-signoff`, `hunt-signoff` and `release-1.4-handoff`, run 1.4's
  steps one at a time.
- `make -C build/lp/tree memhold-dry-run`, `memhold-layout` and `memhold-checks`, and `make
  memhold-signoff`, `memory-reset`, `memory-reset-fault` and `release-1.4.1-handoff`, run 1.4.1's
  steps; `make -C build/lp/tree check-lane-clock check-lane-clock-fault` checks the spare
  partition's lane clock.
- `make compact-tree`, `compact-layout`, `compact-checks`, `compact-clock-skew`,
  `compact-spares`, `compact-handoff`, `compact-pictures` and `compact-worst-paths`, and `make
  compact-signoff`, run release 1.5's steps; `make compact-check-TARGET` runs one check of the
  copy on the derivative's layout.
- `make eco-tree`, `make eco-synth`, `make eco-layout`, `make eco-checks` and `make eco-handoff` run
  the ECO's steps one at a time, in `build/eco/error_cause/`.
- `make handoff` (or `make handoff-LEVEL`) writes each level's hand-off views into
  `build/handoff/LEVEL/`; `doc/integration.rst` says how to integrate the unit with them.
- `make worst-paths WORST_LAYOUT_RUNS=... WORST_LAYOUT_COMMIT=...` writes `runs/worst_paths.rst`.
- Tools and which program runs each step: see `tools/README.rst`.
