include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_SOURCE ?= .

ASAP7_CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_MACRO_LEFS := $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef
ASAP7_CELL_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MEMORY_MODELS := sim/fakeram_256x128.v sim/fakeram_32x46.v

CHECK_LEVELS := mru_lane sheratan_mru

.PHONY: checks check-faults gray-bus-report \
	$(foreach level,$(CHECK_LEVELS),check-reset-$(level) check-scan-$(level) check-vt-$(level))

checks: $(foreach level,$(CHECK_LEVELS),check-reset-$(level) check-scan-$(level) check-vt-$(level)) \
	gray-bus-report

# $(call closing,LOG,CHECK): show the figures of a run, and pass only on exit status 0 and the
# line 'CHECK: PASS'. The run's exit status must be in the shell variable status.
closing = grep -E '^(reset|scan|gray|vt) ' $(1) || tail -20 $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^$(2): PASS$$' $(1); then echo "$(2): FAIL, see $(1)"; exit 1; fi

# $(call needs,FILE): fail at once on a missing input instead of building it
needs = test -f $(1) || { echo "missing input $(1)"; exit 1; }

# RESET
# Four-state runs of the RTL from an unknown start, with the clocks and every reset applied
reset_bench_mru_lane := reset_lane_tb
reset_files_mru_lane := $(mru_lane_RTL) sim/kit_cells.v tests/reset/reset_lane_tb.sv
reset_bench_sheratan_mru := reset_top_tb
reset_files_sheratan_mru := $(sheratan_mru_RTL) $(filter-out $(sheratan_mru_RTL),$(mru_lane_RTL)) \
	sim/kit_cells.v $(MEMORY_MODELS) tests/reset/reset_top_tb.sv

define reset_rules
check-reset-$(1):
	mkdir -p $$(CHECKS_DIR)/reset
	@status=0; $$(call check_simulate,$$(reset_bench_$(1)),$$(addprefix $$(CHECK_SOURCE)/,$$(reset_files_$(1)))) \
		> $$(CHECKS_DIR)/reset/$(1).log 2>&1 || status=$$$$?; \
	$$(call closing,$$(CHECKS_DIR)/reset/$(1).log,reset check $(1))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_rules,$(level))))

# SCAN
# A netlist is written from each level's DEF, its chains are traced, and every chain is
# shifted through in simulation. The top runs on the partition's netlist of the same stage.
SCAN_STAGE ?= place
scan_lefs_mru_lane := $(ASAP7_CELL_LEFS)
scan_lefs_sheratan_mru := $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS) $(LANE_VIEWS_DIR)/mru_lane.lef
scan_blocks_mru_lane :=
scan_blocks_sheratan_mru := mru_lane
scan_define_sheratan_mru := SCAN_TOP
scan_def_mru_lane = build/mru_lane/$(SCAN_STAGE).def
scan_def_sheratan_mru = build/sheratan_mru/$(SCAN_STAGE).def
# A change may keep scan flops of a level out of the chains on purpose. SCAN_HELD_OUT_LEVEL names
# a file that lists them, and the chain tracer holds each to no chain and a tied scan enable.
scan_held_out = $(if $(SCAN_HELD_OUT_$(1)),--held-out $(SCAN_HELD_OUT_$(1)))

# $(call write_netlist,LEVEL,DIR): Verilog of a level from its DEF
define write_netlist
	@$(call needs,$(scan_def_$(1)))
	@NETLIST_LEFS="$(scan_lefs_$(1))" DEF_IN=$(scan_def_$(1)) NETLIST_OUT=$(2)/$(1).v \
		$(CHECK_ROUTER) flow/scripts/write_netlist.tcl > $(2)/$(1).netlist.log 2>&1 \
		|| { tail -20 $(2)/$(1).netlist.log; exit 1; }
endef

# $(call scan_simulate,LEVEL,DIR,NETLIST,PLUSARGS,LOG)
scan_simulate = $(call check_simulate_netlist,scan_tb,$(ASAP7_CELL_MODELS) $(2)/cell_flavors.v $(MEMORY_MODELS) \
	$(foreach block,$(scan_blocks_$(1)),$(2)/$(block).v) $(3) tests/scan/scan_tb.sv,$(2),$(scan_define_$(1)),$(4)) \
	> $(5) 2>&1

define scan_rules
check-scan-$(1):
	rm -rf $$(CHECKS_DIR)/scan/$(1)
	mkdir -p $$(CHECKS_DIR)/scan/$(1)
	$(foreach block,$(scan_blocks_$(1)),$$(call write_netlist,$(block),$$(CHECKS_DIR)/scan/$(1)))
	$$(call write_netlist,$(1),$$(CHECKS_DIR)/scan/$(1))
	@python3 scripts/scan_chains.py --netlist $$(CHECKS_DIR)/scan/$(1)/$(1).v --top $(1) \
		$(foreach block,$(scan_blocks_$(1)),--block $(block)=$$(CHECKS_DIR)/scan/$(1)/$(block).v) \
		--models $$(ASAP7_CELL_MODELS) $$(MEMORY_MODELS) --out $$(CHECKS_DIR)/scan/$(1) $$(SCAN_TRACE_OPTIONS) $$(call scan_held_out,$(1)) \
		> $$(CHECKS_DIR)/scan/$(1)/trace.log 2>&1 || { cat $$(CHECKS_DIR)/scan/$(1)/trace.log; exit 1; }
	@grep -E '^(traced [0-9]+ chains|scan: [0-9]+ spare|broken copy)' $$(CHECKS_DIR)/scan/$(1)/trace.log
	@status=0; $$(call scan_simulate,$(1),$$(CHECKS_DIR)/scan/$(1),$$(CHECKS_DIR)/scan/$(1)/$$(or $$(SCAN_NETLIST),$(1)).v,$$(SCAN_OPTIONS),$$(CHECKS_DIR)/scan/$(1)/sim.log) \
		|| status=$$$$?; \
	$$(call closing,$$(CHECKS_DIR)/scan/$(1)/sim.log,scan check $(1))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# GRAY POINTER BUSES
# The requirements bound every Gray pointer bus at 470 ps of datapath delay and 120 ps of
# bit-to-bit spread at the first synchronizer flop. Both buses of a lane sit in the
# partition, so its database covers all eight lanes. GRAY_STAGE is a flow stage of the
# partition (place, cts, grt, route) or final, which reads the extracted parasitics.
GRAY_DELAY_LIMIT := 470
GRAY_SPREAD_LIMIT := 120
GRAY_STAGE ?= place
GRAY_DEF = $(if $(filter final,$(GRAY_STAGE)),$(mru_lane_RESULTS)/6_final.def,build/mru_lane/$(GRAY_STAGE).def)
GRAY_SPEF = $(if $(filter final,$(GRAY_STAGE)),$(mru_lane_RESULTS)/6_final.spef)
GRAY_PROPAGATED = $(if $(filter floorplan place,$(GRAY_STAGE)),0,1)

gray-bus-report:
	@$(call needs,$(GRAY_DEF))
	@$(if $(GRAY_SPEF),$(call needs,$(GRAY_SPEF)))
	mkdir -p $(CHECKS_DIR)/gray
	@status=0; GRAY_LEFS="$(ASAP7_CELL_LEFS)" GRAY_DEF=$(GRAY_DEF) GRAY_SPEF="$(GRAY_SPEF)" \
		GRAY_LIBS="$(ASAP7_SLOW_LIBS)" GRAY_SDC=constraints/mru_lane.func.sdc \
		GRAY_PROPAGATED=$(GRAY_PROPAGATED) PLATFORM_DIR=$(ASAP7_DIR) \
		GRAY_DELAY_LIMIT=$(GRAY_DELAY_LIMIT) GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) \
		$(CHECK_ROUTER) flow/scripts/gray_bus.tcl > $(CHECKS_DIR)/gray/$(GRAY_STAGE).log 2>&1 || status=$$?; \
	sed -n '/^Gray pointer buses/,/^gray bus check/p' $(CHECKS_DIR)/gray/$(GRAY_STAGE).log \
		> $(CHECKS_DIR)/gray/gray_bus_$(GRAY_STAGE).txt; \
	sed -n '/^Gray pointer buses/,/^gray /p' $(CHECKS_DIR)/gray/gray_bus_$(GRAY_STAGE).txt | grep -v '^gray '; \
	$(call closing,$(CHECKS_DIR)/gray/$(GRAY_STAGE).log,gray bus check)

# THRESHOLD FLAVORS AND UTILIZATION
# The requirements allow at most 25% of cells in SLVT. Utilization is only reported here,
# because the floorplan check holds the partition's starting figure.
SLVT_LIMIT := 25
VT_STAGE ?= place
vt_def_mru_lane = build/mru_lane/$(VT_STAGE).def
vt_def_sheratan_mru = build/sheratan_mru/$(VT_STAGE).def
vt_options_mru_lane = --lef $(ASAP7_CELL_LEFS)
vt_options_sheratan_mru = --lef $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS) $(LANE_VIEWS_DIR)/mru_lane.lef \
	--block mru_lane=build/mru_lane/$(VT_STAGE).def

define vt_rules
check-vt-$(1):
	mkdir -p $$(CHECKS_DIR)/vt
	@status=0; python3 scripts/vt_share.py --level $(1) --def $$(vt_def_$(1)) --slvt-limit $$(SLVT_LIMIT) \
		$$(vt_options_$(1)) > $$(CHECKS_DIR)/vt/$(1).log 2>&1 || status=$$$$?; \
	$$(call closing,$$(CHECKS_DIR)/vt/$(1).log,vt check $(1))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call vt_rules,$(level))))

# DELIBERATE FAULTS
# Each check runs once on a broken input and must fail on the item named here. Broken
# copies are made under FAULTS_DIR, never in the flow's folders.
FAULTS_DIR := $(CHECKS_DIR)/faults

# $(call caught,LOG,TEXT): the check, logged in LOG with its exit status in status, must have
# failed on a line matching TEXT
caught = if [ $$status -eq 0 ]; then echo "fault not caught: the check passed, see $(1)"; exit 1; fi; \
	grep -E -m1 -- '$(2)' $(1) || { echo "fault not caught: no line matching '$(2)' in $(1)"; tail -5 $(1); exit 1; }

FAULTS := fault-reset-mru_lane fault-reset-sheratan_mru fault-scan-mru_lane fault-scan-sheratan_mru \
	fault-gray-bus fault-vt-mru_lane
.PHONY: $(FAULTS)
check-faults: $(FAULTS)

# $(call patched_reset,LEVEL,PATCH,TEXT)
define patched_reset
fault-reset-$(1):
	rm -rf $$(FAULTS_DIR)/$(2)
	mkdir -p $$(FAULTS_DIR)/$(2)/tests
	cp -r rtl sim $$(FAULTS_DIR)/$(2)/
	cp -r tests/reset $$(FAULTS_DIR)/$(2)/tests/
	patch -s -p1 -d $$(FAULTS_DIR)/$(2) < tests/faults/$(2).patch
	@status=0; $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory check-reset-$(1) CHECK_SOURCE=$$(FAULTS_DIR)/$(2) \
		CHECKS_DIR=$$(FAULTS_DIR)/$(2)/out > $$(FAULTS_DIR)/$(2).log 2>&1 || status=$$$$?; \
	$$(call caught,$$(FAULTS_DIR)/$(2).log,$(3))
endef
$(eval $(call patched_reset,mru_lane,reset_gate_not_forced,tone 0 running sum .*FAIL))
$(eval $(call patched_reset,sheratan_mru,reset_ready_unheld,seq_ready .*FAIL))

# A copy of the partition's netlist with one flop cut out of its chain, against the
# lengths traced from the real one
fault-scan-mru_lane:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-mru_lane CHECKS_DIR=$(FAULTS_DIR) \
		SCAN_TRACE_OPTIONS="--broken-copy $(FAULTS_DIR)/scan/mru_lane/broken.v" SCAN_NETLIST=broken \
		> $(FAULTS_DIR)/scan_mru_lane.log 2>&1 || status=$$?; \
	$(call caught,$(FAULTS_DIR)/scan_mru_lane.log,scan chain .*FAIL)

# Leaving scan before core_rst_n is asserted, which the interface forbids, lets the
# flops of the last pattern write the memories.
fault-scan-sheratan_mru:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-sheratan_mru CHECKS_DIR=$(FAULTS_DIR) \
		SCAN_OPTIONS=+leave_scan_before_reset > $(FAULTS_DIR)/scan_sheratan_mru.log 2>&1 || status=$$?; \
	$(call caught,$(FAULTS_DIR)/scan_sheratan_mru.log,scan memory .*words changed +[1-9].*FAIL)

# A copy of the placed partition with one bit's launch and capture flops in opposite corners
fault-gray-bus:
	@$(call needs,build/mru_lane/place.def)
	mkdir -p $(FAULTS_DIR)
	sed -E -e 's/^( +- u_buffer\.u_write_pointer_sync\.stage1\\\[2\\\]\S* \S+ \+ PLACED \( )[0-9]+ [0-9]+/\158000 88020/' \
		-e 's/^( +- u_buffer\.write_gray\\\[2\\\]\S* \S+ \+ PLACED \( )[0-9]+ [0-9]+/\11080 1080/' \
		build/mru_lane/place.def > $(FAULTS_DIR)/gray_bus.def
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gray-bus-report GRAY_DEF=$(FAULTS_DIR)/gray_bus.def GRAY_STAGE=place \
		CHECKS_DIR=$(FAULTS_DIR) > $(FAULTS_DIR)/gray_bus.log 2>&1 || status=$$?; \
	$(call caught,$(FAULTS_DIR)/gray_bus.log,gray write_pointer +spread .*FAIL)

# A copy of the placed partition with every RVT cell renamed to its SLVT twin
fault-vt-mru_lane:
	@$(call needs,build/mru_lane/place.def)
	mkdir -p $(FAULTS_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/mru_lane/place.def > $(FAULTS_DIR)/vt_mru_lane.def
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-vt-mru_lane vt_def_mru_lane=$(FAULTS_DIR)/vt_mru_lane.def \
		CHECKS_DIR=$(FAULTS_DIR) > $(FAULTS_DIR)/vt_mru_lane.log 2>&1 || status=$$?; \
	$(call caught,$(FAULTS_DIR)/vt_mru_lane.log,slvt_share .*FAIL)
