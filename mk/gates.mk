# CLOCK GATES
# Four-state runs from an unknown start of the RTL and of the routed netlists. A watcher is
# bound into every ICG cell, so the gates are found by cell and named by the wrapper's
# instance. Each level must have exactly its list of gates (77 in a partition, 8 memory gates
# at the top). Every gate whose enable has the reset term must follow the clock in reset,
# the others must stay closed in reset, and every gate must stay closed when idle. The lists
# are those of release 1.3, so the check runs in the power recovery's copy.
# GATE_OPTIONS=+gate_detail prints every gate's samples.
GATE_RTL ?= rtl
GATE_LANE_NETLIST ?= $(mru_lane_RESULTS)/6_final.v
GATE_TOP_NETLIST ?= $(sheratan_mru_RESULTS)/6_final.v
GATE_DIR ?= $(CHECKS_DIR)/gates
GATE_WATCH := tests/reset/gate_watch.sv
GATE_OPTIONS ?=

gate_bench_mru_lane := gate_lane_tb
gate_bench_sheratan_mru := gate_top_tb
gate_rtl_mru_lane = $(patsubst rtl/%,$(GATE_RTL)/%,$(mru_lane_RTL)) sim/kit_cells.v
gate_rtl_sheratan_mru = $(patsubst rtl/%,$(GATE_RTL)/%,$(sheratan_mru_RTL) $(filter-out $(sheratan_mru_RTL),$(mru_lane_RTL))) \
	sim/kit_cells.v $(MEMORY_MODELS)
gate_netlists_mru_lane = $(GATE_LANE_NETLIST)
gate_netlists_sheratan_mru = $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST)
gate_blocks_mru_lane :=
gate_blocks_sheratan_mru = --block mru_lane=$(GATE_LANE_NETLIST)

.PHONY: check-gates check-gates-fault \
	$(foreach level,$(CHECK_LEVELS),check-gates-$(level) check-gates-$(level)-rtl check-gates-$(level)-netlist)

# $(call gate_closing,LOG,CHECK): show the summary lines, and pass only on exit status 0 and the
# line 'CHECK: PASS'. The run's exit status must be in the shell variable status.
gate_closing = grep -E '^(gates|gate check) ' $(1) || tail -20 $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^$(2): PASS$$' $(1); then echo "$(2): FAIL, see $(1)"; exit 1; fi

# The chain tracer writes cell_flavors.v, which maps the L and SL cells onto their RVT models.
define gate_rules
check-gates-$(1)-rtl:
	@$$(foreach file,$$(gate_rtl_$(1)),$$(call needs,$$(file));)
	rm -rf $$(GATE_DIR)/$(1)/rtl
	mkdir -p $$(GATE_DIR)/$(1)/rtl
	@status=0; $$(call check_simulate,$$(gate_bench_$(1)),$$(gate_rtl_$(1)) $$(GATE_WATCH) \
		tests/reset/$$(gate_bench_$(1)).sv +view=rtl $$(GATE_OPTIONS)) > $$(GATE_DIR)/$(1)/rtl/sim.log 2>&1 || status=$$$$?; \
	$$(call gate_closing,$$(GATE_DIR)/$(1)/rtl/sim.log,gate check $(1) rtl)

check-gates-$(1)-netlist:
	@$$(foreach netlist,$$(gate_netlists_$(1)),$$(call needs,$$(netlist));)
	rm -rf $$(GATE_DIR)/$(1)/netlist
	mkdir -p $$(GATE_DIR)/$(1)/netlist
	@python3 scripts/scan_chains.py --netlist $$(lastword $$(gate_netlists_$(1))) --top $(1) $$(gate_blocks_$(1)) \
		--models $$(ASAP7_CELL_MODELS) $$(MEMORY_MODELS) --out $$(GATE_DIR)/$(1)/netlist $$(call scan_held_out,$(1)) \
		> $$(GATE_DIR)/$(1)/netlist/trace.log 2>&1 || { cat $$(GATE_DIR)/$(1)/netlist/trace.log; exit 1; }
	@status=0; $$(call check_simulate_netlist,$$(gate_bench_$(1)),$$(ASAP7_CELL_MODELS) $$(GATE_DIR)/$(1)/netlist/cell_flavors.v \
		$$(MEMORY_MODELS) $$(gate_netlists_$(1)) $$(GATE_WATCH) tests/reset/$$(gate_bench_$(1)).sv,$$(GATE_DIR)/$(1)/netlist,GATE_NETLIST,+view=netlist $$(GATE_OPTIONS)) \
		> $$(GATE_DIR)/$(1)/netlist/sim.log 2>&1 || status=$$$$?; \
	$$(call gate_closing,$$(GATE_DIR)/$(1)/netlist/sim.log,gate check $(1) netlist)

# Both views run whatever the other's verdict.
check-gates-$(1):
	@status=0; \
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory check-gates-$(1)-rtl || status=1; \
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory check-gates-$(1)-netlist || status=1; \
	if [ $$$$status -ne 0 ]; then echo "gate check $(1): FAIL"; exit 1; fi; echo "gate check $(1): PASS"
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call gate_rules,$(level))))

# DELIBERATE FAULT
# A copy of the RTL with the reset term taken out of the readout word's gate must fail on
# that gate alone.
gate_fault_line = ^gate check mru_lane rtl: FAIL, u_ctrl\.u_readout_gate$$

check-gates-fault:
	rm -rf $(GATE_DIR)/fault
	mkdir -p $(GATE_DIR)/fault/copy
	cp -r $(GATE_RTL) $(GATE_DIR)/fault/copy/rtl
	patch -s -p1 -d $(GATE_DIR)/fault/copy < tests/faults/gate_reset_removed.patch
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-gates-mru_lane-rtl \
		GATE_RTL=$(GATE_DIR)/fault/copy/rtl GATE_DIR=$(GATE_DIR)/fault > $(GATE_DIR)/fault/check.log 2>&1 || status=$$?; \
	grep '^gates .*FAIL' $(GATE_DIR)/fault/check.log; \
	$(call caught,$(GATE_DIR)/fault/check.log,$(gate_fault_line)); \
	echo "gate check fault: PASS, the check failed on u_ctrl.u_readout_gate alone"

check-gates:
	@status=0; \
	for target in $(CHECK_LEVELS:%=check-gates-%) check-gates-fault; do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate checks: FAIL"; exit 1; fi; echo "gate checks: PASS"
