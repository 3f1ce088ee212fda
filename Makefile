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
include mk/metal_change.mk
include mk/hunt.mk
include mk/memhold.mk
include mk/memory_reset.mk
include mk/lane_clock.mk
include mk/compact.mk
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
# spare base, and then the metal-only change (1.4) and its repair (1.4.1) beside the compact
# derivative (1.5) in theirs. Each step runs whatever an earlier verdict. Every own check is an
# item that leaves a record in build/own_checks/, and the last line fails unless all twelve
# verdicts are PASS and the own-check
# verdict over OWN_CHECK_ITEMS passes: a
# failed item is OPEN when signoff/pending lists it, and FAIL otherwise, as is an item without a
# record (a stopped chain). SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_RUN ?= make-signoff
SIGNOFF_REPORTS := mru_lane sheratan_mru sheratan_mru_error_cause mru_lane_1125 sheratan_mru_1125 \
	mru_lane_lp sheratan_mru_lp mru_lane_spares sheratan_mru_spares sheratan_mru_hunt sheratan_mru_memhold \
	sheratan_mru_compact
SIGNOFF_CHAINS := signoff-chain-1.0 signoff-chain-1.2 signoff-chain-1.3
OWN_CHECK_ITEMS := checks_1_0 gray_1_0 eco_checks grade_checks lp_checks spares_checks spares_clock_arrival lane_clock \
	hunt_checks memhold_checks memory_reset compact_checks compact_clock_skew
OWN_CHECKS_DIR := build/own_checks
# $(own_check) ITEM [--figure PATTERN] -- COMMAND
own_check = python3 scripts/own_checks.py run --records $(OWN_CHECKS_DIR)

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
	mkdir -p build && rm -rf $(OWN_CHECKS_DIR)
	$(MAKE) -k -j $(words $(SIGNOFF_CHAINS)) $(SIGNOFF_CHAINS) || echo "a chain stopped"
	python3 -c "import json, sys; verdicts = [json.load(open(f'build/signoff/{name}/report.json'))['verdict'] for name in sys.argv[1:]]; print('sign-off verdicts:', verdicts); sys.exit(0 if all(v == 'PASS' for v in verdicts) else 1)" $(SIGNOFF_REPORTS); \
	  verdicts=$$?; \
	  python3 scripts/own_checks.py verdict --records $(OWN_CHECKS_DIR) --pending signoff/pending $(OWN_CHECK_ITEMS) \
	    || verdicts=1; \
	  exit $$verdicts

signoff-chain-1.0:
	$(CHAIN_MAKE) gds-mru_lane
	$(CHAIN_MAKE) views
	-$(CHAIN_MAKE) signoff-mru_lane
	$(CHAIN_MAKE) gds-sheratan_mru
	-$(CHAIN_MAKE) signoff-sheratan_mru
	-$(own_check) checks_1_0 -- $(CHAIN_MAKE) checks flat-timing handoff-sdc-check bench-netlist SCAN_STAGE=eco \
	  GRAY_STAGE=final
	-$(own_check) gray_1_0 -- $(CHAIN_MAKE) gray-report GRAY_LAYOUT_RUN="$(SIGNOFF_RUN)" \
	  GRAY_LAYOUT_COMMIT=$$(git rev-parse --short HEAD)
	-$(CHAIN_MAKE) eco-signoff

signoff-chain-1.2:
	-$(CHAIN_MAKE) grade-signoff GRADE=1125

# The metal-only change, with its repair after it, and the compact derivative both start from the
# spare partition, and run side by side in their own copies.
signoff-chain-1.3:
	-$(CHAIN_MAKE) lp-signoff
	-$(CHAIN_MAKE) spares-signoff
	-$(MAKE) -k -j2 signoff-chain-1.4 compact-signoff

.PHONY: signoff-chain-1.4
signoff-chain-1.4:
	-$(CHAIN_MAKE) hunt-signoff
	-$(CHAIN_MAKE) memhold-signoff

# OWN-CHECK VERDICT ON STAND-INS
# Records of stand-in items and stand-in pending lists in a scratch folder: an unlisted failure, a
# missing record and an unreadable record must fail the verdict, and a listed failure must leave
# it open.
OWN_CHECKS_TEST := build/own_checks_test
own_check_stand_in = python3 scripts/own_checks.py run --records $(OWN_CHECKS_TEST)/records
# $(call own_checks_case,TITLE,PENDING,ITEMS,EXIT,LINE)
own_checks_case = echo "$(1):"; \
	python3 scripts/own_checks.py verdict --records $(OWN_CHECKS_TEST)/records --pending $(OWN_CHECKS_TEST)/$(2) \
	  $(3) > $(OWN_CHECKS_TEST)/verdict.txt; result=$$?; \
	sed 's/^/  /' $(OWN_CHECKS_TEST)/verdict.txt; \
	if [ $$result -ne $(4) ] || ! grep -Eq '$(5)' $(OWN_CHECKS_TEST)/verdict.txt; then \
	  echo "own-checks-test: $(1) should exit $(4) and print $(5)"; exit 1; fi

.PHONY: own-checks-test
own-checks-test:
	@rm -rf $(OWN_CHECKS_TEST) && mkdir -p $(OWN_CHECKS_TEST)
	@$(own_check_stand_in) clean -- echo 'stand-in check: PASS' > /dev/null
	@$(own_check_stand_in) arrival --figure 'largest difference' -- sh -c \
	  'echo "clock compare WC: largest difference 0.0414 ps"; echo "clock compare WC: FAIL"; exit 1' > /dev/null || true
	@echo '{"item": "garbled", "result":' > $(OWN_CHECKS_TEST)/records/garbled.json
	@printf 'other  a miss of an item that no chain runs\n' > $(OWN_CHECKS_TEST)/unlisted
	@printf 'arrival  within 0.041 ps\nclean  passed before\ngarbled  stands\ntool:drc  a row of the sign-off command\n' \
	  > $(OWN_CHECKS_TEST)/listed
	@$(call own_checks_case,unlisted failure,unlisted,clean arrival,1,^FAIL +arrival )
	@$(call own_checks_case,missing record,listed,clean arrival hunt,1,^FAIL +hunt +no record)
	@$(call own_checks_case,unreadable record,listed,clean garbled,1,^FAIL +garbled +unreadable)
	@$(call own_checks_case,listed failure,listed,clean arrival,0,^OPEN +arrival +clock compare WC: largest difference 0.0414 ps$$)
	@echo "own-checks-test: PASS"

# RELEASE
# The whole sign-off under the release bars, with the peak memory of each sign-off logged, the
# rebuilt 1.0's, 1.1's, 1.2's, 1.3's and 1.4's figures against those of their releases, then
# the hand-off views of 1.1 (the ECO's top and the 1.0 partition), of both levels of the speed
# grade, of both levels of the power recovery, of release 1.4 (the spare partition and the
# changed top), of release 1.4.1 (the same partition and the repaired top) and of release 1.5
# (the spare partition and the derivative's top).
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
	$(MAKE) release-1.4.1-handoff
	$(MAKE) compact-handoff
	test "$$(cat build/release_signoff.status)" = 0
