# CONTINUOUS INTEGRATION
# Every step runs even when another has failed, and a step that can't run
# counts as failed. The last line counts both.
include tools/ci.mk

# Threads of any one step
TEST_JOBS ?= 4
TEST_DIR := build/test
TEST_CHECKS := lock,design,bench,coverage,mutants
TEST_STEPS := flow-mru_lane function-sheratan_mru function-mru_lane function-error_cause function-grade_1125 \
	function-lp function-hunt function-memhold memory-reset function-compact equivalence-mru_lane early-mru_lane synthesis-sheratan_mru early-sheratan_mru \
	floorplan-mru_lane
# Steps that run side by side, each with TEST_JOBS threads: the partition's flow and the steps
# after it beside the function steps. Within a step make runs one job at a time, since the
# stock flow's rules do not run side by side.
TEST_PARALLEL ?= 2
STEP_MAKE = $(MAKE) -j1 --no-print-directory

# $(call test_step,STEP,COMMAND): run one step, keep its log, and record its
# result and time without stopping make
test_step = @mkdir -p $(TEST_DIR); start=$$(date +%s); \
	if ( $(2) ) > $(TEST_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(TEST_DIR)/$(1).result; \
	printf '%-4s  %-24s %5d s\n' $$result $(1) $$seconds; \
	if [ $$result = FAIL ]; then tail -15 $(TEST_DIR)/$(1).log | sed 's/^/      /'; fi

# $(call passed,STEP): a step that this one needs must have passed
passed = grep -qs '^pass' $(TEST_DIR)/$(1).result || { echo "not run: $(1) did not pass"; exit 1; }

# $(call early_verdict,LOG): the early run's verdict must be PARTIAL with no failed check
early_verdict = tail -1 $(1) | grep -q '^SIGNOFF PARTIAL' && ! grep -q '^FAIL' $(1)

.PHONY: test test-start $(addprefix test-,$(TEST_STEPS)) $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))

test: test-start
	@$(MAKE) --no-print-directory -j $(TEST_PARALLEL) $(addprefix test-,$(TEST_STEPS))
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if grep -qs '^pass' $(TEST_DIR)/$$step.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-start:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)

$(addprefix test-,$(TEST_STEPS)): test-start

# FUNCTION
test-function-sheratan_mru:
	$(call test_step,function-sheratan_mru,signoff run signoff/sheratan_mru.toml --only $(TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_sheratan_mru)

test-function-mru_lane:
	$(call test_step,function-mru_lane,signoff run signoff/mru_lane.toml --only $(TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_mru_lane)

# The error cause ECO's testbench on its patched copy of the tree, from the project's root,
# where the 1.0 RTL stands under the lock
ECO_TEST_CHECKS := lock,design,bench
test-function-error_cause:
	$(call test_step,function-error_cause,$(STEP_MAKE) eco-tree eco-design && \
	  signoff run signoff/sheratan_mru_error_cause.toml --only $(ECO_TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_error_cause && \
	  python3 scripts/checks_passed.py build/signoff/test_error_cause/report.json $(subst $(comma), ,$(ECO_TEST_CHECKS)))

# A patched variant's testbench at both levels, on its own copy of the tree:
# the 1.125 GHz speed grade and the power recovery
VARIANT_TEST_CHECKS := lock,design,bench
# $(call variant_test,PREFIX,SUFFIX)
variant_test = $(STEP_MAKE) $(1)-tree $(1)-design && \
	  signoff run signoff/sheratan_mru_$(2).toml --only $(VARIANT_TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_sheratan_mru_$(2) && \
	  python3 scripts/checks_passed.py build/signoff/test_sheratan_mru_$(2)/report.json $(subst $(comma), ,$(VARIANT_TEST_CHECKS)) && \
	  signoff run signoff/mru_lane_$(2).toml --only $(VARIANT_TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_mru_lane_$(2) && \
	  python3 scripts/checks_passed.py build/signoff/test_mru_lane_$(2)/report.json $(subst $(comma), ,$(VARIANT_TEST_CHECKS))

test-function-grade_1125:
	$(call test_step,function-grade_1125,$(call variant_test,grade,1125))

test-function-lp:
	$(call test_step,function-lp,$(call variant_test,lp,lp))

# Release 1.4's change: its patched bench on the patched RTL. The spare base's RTL and bench are
# the power recovery's.
test-function-hunt:
	$(call test_step,function-hunt,$(STEP_MAKE) hunt-tree hunt-design && \
	  signoff run signoff/sheratan_mru_hunt.toml --only $(VARIANT_TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_sheratan_mru_hunt && \
	  python3 scripts/checks_passed.py build/signoff/test_sheratan_mru_hunt/report.json $(subst $(comma), ,$(VARIANT_TEST_CHECKS)))

# Release 1.4.1's repair: the same bench on the repaired RTL, and the memory reset test on it, which
# must fail on release 1.4's RTL
test-function-memhold:
	$(call test_step,function-memhold,$(STEP_MAKE) memhold-tree memhold-design && \
	  signoff run signoff/sheratan_mru_memhold.toml --only $(VARIANT_TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_sheratan_mru_memhold && \
	  python3 scripts/checks_passed.py build/signoff/test_sheratan_mru_memhold/report.json $(subst $(comma), ,$(VARIANT_TEST_CHECKS)))

test-memory-reset:
	$(call test_step,memory-reset,$(STEP_MAKE) memory-reset memory-reset-fault)

# Release 1.5's compact derivative: the same bench on the RTL with the weight memory pairs
test-function-compact:
	$(call test_step,function-compact,$(STEP_MAKE) compact-tree compact-design && \
	  signoff run signoff/sheratan_mru_compact.toml --only $(VARIANT_TEST_CHECKS) \
	  -j $(TEST_JOBS) --out build/signoff/test_sheratan_mru_compact && \
	  python3 scripts/checks_passed.py build/signoff/test_sheratan_mru_compact/report.json $(subst $(comma), ,$(VARIANT_TEST_CHECKS)))

# PARTITION THROUGH PLACEMENT
test-flow-mru_lane:
	$(call test_step,flow-mru_lane,$(STEP_MAKE) place-mru_lane \
	  NUM_CORES=$(TEST_JOBS) SYNTH_THREADS=$(TEST_JOBS) && \
	  $(STEP_MAKE) place-logs-mru_lane)

test-equivalence-mru_lane: test-flow-mru_lane
	$(call test_step,equivalence-mru_lane,$(call passed,flow-mru_lane) && \
	  $(STEP_MAKE) equivalence-mru_lane EQUIVALENCE_THREADS=$(TEST_JOBS) NUM_CORES=$(TEST_JOBS))

test-floorplan-mru_lane: test-flow-mru_lane
	$(call test_step,floorplan-mru_lane,$(call passed,flow-mru_lane) && \
	  $(STEP_MAKE) check-floorplan-mru_lane)

# EARLY SIGN-OFF
test-early-mru_lane: test-flow-mru_lane
	$(call test_step,early-mru_lane,$(call passed,flow-mru_lane) && \
	  signoff run signoff/mru_lane.toml --early build/mru_lane/place.def -j $(TEST_JOBS) \
	    --out build/signoff/test_early_mru_lane > $(TEST_DIR)/early-mru_lane.run 2>&1; \
	  cat $(TEST_DIR)/early-mru_lane.run; $(call early_verdict,$(TEST_DIR)/early-mru_lane.run))

test-synthesis-sheratan_mru:
	$(call test_step,synthesis-sheratan_mru,$(STEP_MAKE) synth-sheratan_mru SYNTH_THREADS=$(TEST_JOBS))

test-early-sheratan_mru: test-synthesis-sheratan_mru
	$(call test_step,early-sheratan_mru,$(call passed,synthesis-sheratan_mru) && \
	  signoff run signoff/sheratan_mru.toml --early build/sheratan_mru/synth/sheratan_mru.v -j $(TEST_JOBS) \
	    --out build/signoff/test_early_sheratan_mru > $(TEST_DIR)/early-sheratan_mru.run 2>&1; \
	  cat $(TEST_DIR)/early-sheratan_mru.run; $(call early_verdict,$(TEST_DIR)/early-sheratan_mru.run))

# FLOORPLAN AND SCAN TARGETS
# The check reads what the flow built and never starts the flow, so that a
# changed setting is judged as written.
floorplan_lefs_mru_lane :=
floorplan_lefs_sheratan_mru = $(LANE_VIEWS_DIR)/mru_lane.lef
floorplan_placed_mru_lane = build/mru_lane/place.def
floorplan_placed_sheratan_mru = build/sheratan_mru/place.def

define floorplan_rules
check-floorplan-$(1):
	python3 scripts/check_floorplan.py $(1) --placed $$(floorplan_placed_$(1)) \
	  --floorplan build/$(1)/floorplan.def --config flow/$(1)/config.mk \
	  $$(addprefix --lef ,$$(floorplan_lefs_$(1))) $$(call scan_held_out,$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call floorplan_rules,$(level))))
