# MEMORY ACCESSES CUT BY A CORE RESET
# The top's RTL runs on memory and clock gate models that check their pin timing against the
# kit's Liberty figures and corrupt the addressed word when a check fails. The run needs
# four-state simulation, because a clipped memory clock shows as an unknown level. The release
# 1.4 tree is the copy of mk/hunt.mk, and the repaired one that of mk/memhold.mk.

MEMORY_RESET_TREE ?= build/memhold/tree
MEMORY_RESET_DIR ?= build/memory_reset
MEMORY_RESET_MODELS := tests/memory_reset/checked_macro.v tests/memory_reset/fakeram_256x128.v \
	tests/memory_reset/fakeram_256x64.v tests/memory_reset/fakeram_32x46.v tests/memory_reset/checked_cells.v

# $(call memory_reset_sources,TREE): the files of the tree's design description, after the
# define of the weight memory halves when the design's macros are 256x64
memory_reset_sources = python3 -c 'import json, sys; tree = sys.argv[1]; \
	design = json.load(open(tree + "/designs/sheratan_mru.json")); \
	halves = ["tests/memory_reset/weight_halves.vh"] if "fakeram_256x64" in design["macros"] else []; \
	print(" ".join(halves + [tree + "/" + name for name in design["files"]]))' $(1)

.PHONY: memory-reset memory-reset-models memory-reset-fault

# The models' own cases: each check must fire inside its window and stay quiet outside it.
memory-reset-models:
	@mkdir -p $(MEMORY_RESET_DIR)
	@status=0; $(call check_simulate,model_check_tb,$(MEMORY_RESET_MODELS) tests/memory_reset/model_check_tb.sv) \
		> $(MEMORY_RESET_DIR)/models.log 2>&1 || status=$$?; \
	grep '^memory model check' $(MEMORY_RESET_DIR)/models.log; \
	if [ $$status -ne 0 ] || ! grep -q '^memory model check: PASS' $(MEMORY_RESET_DIR)/models.log; then \
		echo "memory model check: FAIL, see $(MEMORY_RESET_DIR)/models.log"; exit 1; fi

memory-reset: memory-reset-models $(if $(filter build/memhold/tree,$(MEMORY_RESET_TREE)),memhold-tree)
	@$(call needs,$(MEMORY_RESET_TREE)/designs/sheratan_mru.json)
	@sources=$$($(call memory_reset_sources,$(MEMORY_RESET_TREE))) || exit 1; \
	status=0; $(call check_simulate,memory_reset_tb,$$sources $(MEMORY_RESET_MODELS) tests/memory_reset/memory_reset_tb.sv) \
		> $(MEMORY_RESET_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(memory reset|  [a-z])' $(MEMORY_RESET_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^memory reset check: PASS' $(MEMORY_RESET_DIR)/run.log; then \
		echo "memory reset on $(MEMORY_RESET_TREE): FAIL (exit status $$status), see $(MEMORY_RESET_DIR)/run.log"; exit 1; fi; \
	echo "memory reset on $(MEMORY_RESET_TREE): PASS"

# The same run on the release 1.4 tree must end and fail every case with a cut access, while
# the models' cases and the control write pass.
MEMORY_RESET_FAULT_DIR := $(MEMORY_RESET_DIR)/release_1_4

memory-reset-fault: hunt-tree
	@mkdir -p $(MEMORY_RESET_FAULT_DIR)
	@if $(MAKE) --no-print-directory memory-reset MEMORY_RESET_TREE=$(hunt_TREE) MEMORY_RESET_DIR=$(MEMORY_RESET_FAULT_DIR) \
		> $(MEMORY_RESET_FAULT_DIR)/make.log 2>&1; then \
		echo "memory reset fault: FAIL, the release 1.4 tree passed"; exit 1; fi
	@log=$(MEMORY_RESET_FAULT_DIR)/run.log; \
	grep -E '^memory reset (cut|control)' $$log | sed -E 's/: .*(PASS|FAIL)$$/: \1/'; \
	if ! grep -q '^memory model check: PASS' $(MEMORY_RESET_FAULT_DIR)/models.log || ! grep -q 'memory reset check: FAIL' $$log \
		|| ! grep -q '^memory reset control write: .*PASS$$' $$log || ! grep -q '^memory reset cut' $$log \
		|| grep -q '^memory reset cut .*PASS$$' $$log; then \
		echo "memory reset fault: FAIL, the release 1.4 tree did not fail every cut case, see $$log"; exit 1; fi; \
	echo "memory reset fault: PASS, every cut case fails on the release 1.4 tree"
