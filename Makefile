# Sheratan-MRU build. Tool commands live in tools/tools.mk, flow targets in flow/flow.mk.

LEVELS := mru_lane sheratan_mru

.PHONY: all test bench early signoff clean

all: test

include tools/tools.mk
include flow/flow.mk
include mk/checks.mk
include mk/test.mk

# SIGN-OFF FUNCTION CHECKS
bench:
	signoff run signoff/sheratan_mru.toml --only lock,design,bench --out build/signoff/bench_sheratan_mru
	signoff run signoff/mru_lane.toml --only lock,design,bench --out build/signoff/bench_mru_lane


clean:
	rm -rf build/*

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the partition first, then the sign-off command and
# the project's own checks. Each step runs whatever an earlier verdict, and the last line fails unless both are PASS.
signoff:
	$(MAKE) gds-mru_lane
	$(MAKE) views
	-$(MAKE) signoff-mru_lane
	$(MAKE) gds-sheratan_mru
	-$(MAKE) signoff-sheratan_mru
	$(MAKE) checks flat-timing SCAN_STAGE=eco GRAY_STAGE=final
	python3 -c "import json, sys; verdicts = [json.load(open(f'build/signoff/{level}/report.json'))['verdict'] for level in ('mru_lane', 'sheratan_mru')]; print('sign-off verdicts:', verdicts); sys.exit(0 if all(v == 'PASS' for v in verdicts) else 1)"
