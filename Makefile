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
# Every level from a clean checkout to GDS, the partition first, then the sign-off command and
# the project's own checks, then the error cause ECO on the top's routed 1.0 database, then both
# levels of the 1.125 GHz speed grade and of the power recovery. Each step runs whatever an
# earlier verdict, and the last line fails unless all seven are PASS. SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_RUN ?= make-signoff
SIGNOFF_REPORTS := mru_lane sheratan_mru sheratan_mru_error_cause mru_lane_1125 sheratan_mru_1125 \
	mru_lane_lp sheratan_mru_lp
signoff:
	$(MAKE) gds-mru_lane
	$(MAKE) views
	-$(MAKE) signoff-mru_lane
	$(MAKE) gds-sheratan_mru
	-$(MAKE) signoff-sheratan_mru
	$(MAKE) checks flat-timing handoff-sdc-check bench-netlist SCAN_STAGE=eco GRAY_STAGE=final
	$(MAKE) gray-report GRAY_LAYOUT_RUN="$(SIGNOFF_RUN)" GRAY_LAYOUT_COMMIT=$$(git rev-parse --short HEAD)
	$(MAKE) eco-signoff
	-$(MAKE) grade-signoff GRADE=1125
	-$(MAKE) lp-signoff
	python3 -c "import json, sys; verdicts = [json.load(open(f'build/signoff/{name}/report.json'))['verdict'] for name in sys.argv[1:]]; print('sign-off verdicts:', verdicts); sys.exit(0 if all(v == 'PASS' for v in verdicts) else 1)" $(SIGNOFF_REPORTS)

# RELEASE
# Release 1.3: the whole sign-off under the release bars, the rebuilt 1.0's, 1.1's and 1.2's
# figures against those of their releases, then the hand-off views of 1.1 (the ECO's top and the
# 1.0 partition), of both levels of the 1.125 GHz speed grade and of both levels of the power
# recovery.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=make-release
	$(MAKE) release-1.0-figures
	$(MAKE) release-1.1-figures
	$(MAKE) release-1.2-figures
	$(MAKE) eco-handoff
	$(MAKE) grade-handoff GRADE=1125
	$(MAKE) lp-handoff
