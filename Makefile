# Sheratan-MRU build. Tool commands live in tools/tools.mk, flow targets in flow/flow.mk.

LEVELS := mru_lane sheratan_mru

.PHONY: all test bench early signoff release clean

all: test

include tools/tools.mk
include flow/flow.mk
include mk/checks.mk
include mk/worst_paths.mk
include mk/handoff.mk
include mk/gray.mk
include mk/test.mk
include mk/bench.mk
include mk/eco.mk
include mk/eco_release.mk
include mk/variant.mk
include mk/grade.mk
include mk/lowpower.mk
include mk/spares.mk
include mk/hunt.mk
include mk/spares_checks.mk
include mk/gates.mk

# SIGN-OFF FUNCTION CHECKS
bench:
	signoff run signoff/sheratan_mru.toml --only lock,design,bench --out build/signoff/bench_sheratan_mru
	signoff run signoff/mru_lane.toml --only lock,design,bench --out build/signoff/bench_mru_lane


clean:
	rm -rf build/*

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, ECOs included, then the sign-off command and the
# project's own checks, in three chains that run side by side: release 1.0 then 1.1's ECO in
# this tree; the 1.125 GHz speed grade (1.2) in its copy; the power recovery (1.3), then the
# spare base and the metal-only change (1.4) in theirs. Each step runs whatever an earlier
# verdict; a failed step of the project's own checks is listed in build/signoff_steps.failed, and
# the last line fails unless all ten verdicts are PASS and no step failed. SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_RUN ?= make-signoff
SIGNOFF_REPORTS := mru_lane sheratan_mru sheratan_mru_error_cause mru_lane_1125 sheratan_mru_1125 \
	mru_lane_lp sheratan_mru_lp mru_lane_spares sheratan_mru_spares sheratan_mru_hunt
SIGNOFF_CHAINS := signoff-chain-1.0 signoff-chain-1.2 signoff-chain-1.3

# A whole sign-off starts only once its expected peak fits, with those of the sign-offs already
# running, in SIGNOFF_MEMORY_BUDGET, and the machine has that much free, one start at a time and
# SIGNOFF_START_GAP seconds apart. A top's sign-off took up to 23.7 GB and a partition's 9.4 GB;
# two tops side by side left 14 GB free (top-spares-so-1 and hunt-so-1), since their peaks fell at
# different times, but three killed one (release-1.4a). build/signoff_memory.txt has each run's
# peak from a release.
SIGNOFF_TOP_GB ?= 24
SIGNOFF_LANE_GB ?= 10
SIGNOFF_MEMORY_BUDGET ?= 48
SIGNOFF_START_GAP ?= 0
# $(call memory_gate,NAME)
memory_gate = mkdir -p build && python3 scripts/memory_gate.py --name $(1) --folder build/.signoff_memory \
	--gb $(if $(filter mru_lane%,$(1)),$(SIGNOFF_LANE_GB),$(SIGNOFF_TOP_GB)) --budget $(SIGNOFF_MEMORY_BUDGET) \
	--gap $(SIGNOFF_START_GAP) &&

# Each chain runs its own steps one at a time.
CHAIN_MAKE = $(MAKE) -j1

.PHONY: $(SIGNOFF_CHAINS)
signoff:
	mkdir -p build && rm -f build/signoff_steps.failed
	$(MAKE) -k -j $(words $(SIGNOFF_CHAINS)) $(SIGNOFF_CHAINS) || echo "a chain stopped" >> build/signoff_steps.failed
	python3 -c "import json, sys; verdicts = [json.load(open(f'build/signoff/{name}/report.json'))['verdict'] for name in sys.argv[1:]]; print('sign-off verdicts:', verdicts); sys.exit(0 if all(v == 'PASS' for v in verdicts) else 1)" $(SIGNOFF_REPORTS); \
	  verdicts=$$?; \
	  if [ -s build/signoff_steps.failed ]; then echo "failed steps:"; cat build/signoff_steps.failed; exit 1; fi; \
	  exit $$verdicts

signoff-chain-1.0:
	$(CHAIN_MAKE) gds-mru_lane
	$(CHAIN_MAKE) views
	-$(CHAIN_MAKE) signoff-mru_lane
	$(CHAIN_MAKE) gds-sheratan_mru
	-$(CHAIN_MAKE) signoff-sheratan_mru
	$(CHAIN_MAKE) checks flat-timing handoff-sdc-check bench-netlist SCAN_STAGE=eco GRAY_STAGE=final
	$(CHAIN_MAKE) gray-report GRAY_LAYOUT_RUN="$(SIGNOFF_RUN)" GRAY_LAYOUT_COMMIT=$$(git rev-parse --short HEAD)
	$(CHAIN_MAKE) eco-signoff || echo eco-signoff >> build/signoff_steps.failed

signoff-chain-1.2:
	$(CHAIN_MAKE) grade-signoff GRADE=1125 || echo grade-signoff >> build/signoff_steps.failed

signoff-chain-1.3:
	$(CHAIN_MAKE) lp-signoff || echo lp-signoff >> build/signoff_steps.failed
	$(CHAIN_MAKE) spares-signoff || echo spares-signoff >> build/signoff_steps.failed
	$(CHAIN_MAKE) hunt-signoff || echo hunt-signoff >> build/signoff_steps.failed

# RELEASE
# The whole sign-off under the release bars, with the peak memory of each sign-off logged, the
# rebuilt 1.0's, 1.1's, 1.2's, 1.3's and 1.4's figures against those of their releases, then
# the hand-off views of 1.1 (the ECO's top and the 1.0 partition), of both levels of the speed
# grade, of both levels of the power recovery and of release 1.4 (the spare partition and the
# changed top).
release:
	mkdir -p build
	rm -f build/signoff_memory.stop
	python3 scripts/memory_log.py --stop build/signoff_memory.stop --out build/signoff_memory.txt &
	-$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=make-release SIGNOFF_START_GAP=120; \
	  echo $$? > build/release_signoff.status
	touch build/signoff_memory.stop
	sleep 10
	cat build/signoff_memory.txt
	$(MAKE) release-1.0-figures
	$(MAKE) release-1.1-figures
	$(MAKE) release-1.2-figures
	$(MAKE) release-1.3-figures
	$(MAKE) release-1.4-figures
	$(MAKE) eco-handoff
	$(MAKE) grade-handoff GRADE=1125
	$(MAKE) lp-handoff
	$(MAKE) release-1.4-handoff
	test "$$(cat build/release_signoff.status)" = 0
