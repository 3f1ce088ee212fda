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
