# SPARE CELLS
# Spare groups are added to copies of the layouts and netlists, never to the flow's own files.
# The scan check, the floorplan check and the chain tracer of the netlist bench must pass with
# every spare exempt, and fail on a spare flop on a clock net and on an unchained flop of
# another name.
SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_GROUPS := 24
SPARE_CLOCK_GATES := 3
SPARES_EXEMPT := $(SPARE_GROUPS) spare flops and $(SPARE_CLOCK_GATES) spare clock gates exempt

# $(call add_spares,SOURCE,COPY,OPTIONS)
add_spares = python3 tests/spares/add_spares.py $(1) $(2) --groups $(SPARE_GROUPS) \
	--clock-gates $(SPARE_CLOCK_GATES) $(3)

# $(call exempted,LOG): the check, logged in LOG with its exit status in status, must have
# passed with every spare exempt
exempted = if [ $$status -ne 0 ]; then echo "spares not accepted: the check failed, see $(1)"; tail -5 $(1); exit 1; fi; \
	grep -m1 -- '$(SPARES_EXEMPT)' $(1) || { echo "spares not accepted: no '$(SPARES_EXEMPT)' in $(1)"; exit 1; }

SPARE_RUNS := scan-spares-mru_lane scan-spares-sheratan_mru floorplan-spares-mru_lane floorplan-spares-sheratan_mru \
	bench-spares
SPARE_FAULTS := scan-spare-fault-clocked scan-spare-fault-unnamed floorplan-spare-fault-clocked \
	floorplan-spare-fault-unnamed bench-spare-fault-clocked bench-spare-fault-unnamed
.PHONY: spare-checks $(SPARE_RUNS) $(SPARE_FAULTS)
spare-checks: $(SPARE_RUNS) $(SPARE_FAULTS)

# SCAN
# The top runs on the partition's copy with spares as well.
scan-spares-mru_lane scan-spares-sheratan_mru: scan-spares-%:
	@$(call needs,$(scan_def_mru_lane))
	@$(call needs,$(scan_def_$*))
	mkdir -p $(SPARES_DIR)/scan_$*
	$(call add_spares,$(scan_def_mru_lane),$(SPARES_DIR)/scan_$*/mru_lane_spares.def)
	$(if $(filter sheratan_mru,$*),$(call add_spares,$(scan_def_sheratan_mru),$(SPARES_DIR)/scan_$*/sheratan_mru_spares.def))
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-$* CHECKS_DIR=$(SPARES_DIR)/scan_$* \
		$(foreach level,$(filter mru_lane $*,$(CHECK_LEVELS)),scan_def_$(level)=$(SPARES_DIR)/scan_$*/$(level)_spares.def) \
		> $(SPARES_DIR)/scan_$*.log 2>&1 || status=$$?; \
	$(call exempted,$(SPARES_DIR)/scan_$*.log)

# $(call spare_scan_fault,FAULT,TEXT)
define spare_scan_fault
scan-spare-fault-$(1):
	@$$(call needs,$$(scan_def_mru_lane))
	mkdir -p $$(SPARES_DIR)/scan_$(1)
	$$(call add_spares,$$(scan_def_mru_lane),$$(SPARES_DIR)/scan_$(1)/mru_lane_$(1).def,--fault $(1))
	@status=0; $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory check-scan-mru_lane CHECKS_DIR=$$(SPARES_DIR)/scan_$(1) \
		scan_def_mru_lane=$$(SPARES_DIR)/scan_$(1)/mru_lane_$(1).def > $$(SPARES_DIR)/scan_$(1).log 2>&1 || status=$$$$?; \
	$$(call caught,$$(SPARES_DIR)/scan_$(1).log,$(2))
endef
$(eval $(call spare_scan_fault,clocked,cannot trace: spare flop spare_g0_sdfh0 has its CLK on \S+. not on a tie))
$(eval $(call spare_scan_fault,unnamed,cannot trace: 1 scan flops on no chain. such as extra_g0_sdfh0))

# FLOORPLAN
floorplan-spares-mru_lane floorplan-spares-sheratan_mru: floorplan-spares-%:
	@$(call needs,$(floorplan_placed_$*))
	mkdir -p $(SPARES_DIR)
	$(call add_spares,$(floorplan_placed_$*),$(SPARES_DIR)/floorplan_$*.def)
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-floorplan-$* \
		floorplan_placed_$*=$(SPARES_DIR)/floorplan_$*.def > $(SPARES_DIR)/floorplan_$*.log 2>&1 || status=$$?; \
	$(call exempted,$(SPARES_DIR)/floorplan_$*.log)

# $(call spare_floorplan_fault,FAULT,TEXT)
define spare_floorplan_fault
floorplan-spare-fault-$(1):
	@$$(call needs,$$(floorplan_placed_mru_lane))
	mkdir -p $$(SPARES_DIR)
	$$(call add_spares,$$(floorplan_placed_mru_lane),$$(SPARES_DIR)/floorplan_$(1).def,--fault $(1))
	@status=0; $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory check-floorplan-mru_lane \
		floorplan_placed_mru_lane=$$(SPARES_DIR)/floorplan_$(1).def > $$(SPARES_DIR)/floorplan_$(1).log 2>&1 || status=$$$$?; \
	$$(call caught,$$(SPARES_DIR)/floorplan_$(1).log,$(2))
endef
$(eval $(call spare_floorplan_fault,clocked,^MISS  chains .*spare flop spare_g0_sdfh0 has its CLK on \S+. not on a tie))
$(eval $(call spare_floorplan_fault,unnamed,^MISS  chains .*1 scan flops on no chain \(extra_g0_sdfh0\)))

# NETLIST BENCH
# The tracer stops the bench before its simulation, so only the run with proper spares simulates.
bench-spares:
	@$(call needs,$(BENCH_TOP_NETLIST))
	@$(call needs,$(BENCH_LANE_NETLIST))
	mkdir -p $(SPARES_DIR)/bench
	$(call add_spares,$(BENCH_TOP_NETLIST),$(SPARES_DIR)/bench/sheratan_mru_spares.v,--module sheratan_mru)
	$(call add_spares,$(BENCH_LANE_NETLIST),$(SPARES_DIR)/bench/mru_lane_spares.v,--module mru_lane)
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-netlist BENCH_DIR=$(SPARES_DIR)/bench \
		BENCH_TOP_NETLIST=$(SPARES_DIR)/bench/sheratan_mru_spares.v BENCH_LANE_NETLIST=$(SPARES_DIR)/bench/mru_lane_spares.v \
		> $(SPARES_DIR)/bench.log 2>&1 || status=$$?; \
	$(call exempted,$(SPARES_DIR)/bench.log)

# $(call spare_bench_fault,FAULT,TEXT)
define spare_bench_fault
bench-spare-fault-$(1):
	@$$(call needs,$$(BENCH_TOP_NETLIST))
	mkdir -p $$(SPARES_DIR)/bench_$(1)
	$$(call add_spares,$$(BENCH_TOP_NETLIST),$$(SPARES_DIR)/bench_$(1)/sheratan_mru_$(1).v,--module sheratan_mru --fault $(1))
	@status=0; $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory bench-netlist BENCH_DIR=$$(SPARES_DIR)/bench_$(1) \
		BENCH_TOP_NETLIST=$$(SPARES_DIR)/bench_$(1)/sheratan_mru_$(1).v > $$(SPARES_DIR)/bench_$(1).log 2>&1 || status=$$$$?; \
	$$(call caught,$$(SPARES_DIR)/bench_$(1).log,$(2))
endef
$(eval $(call spare_bench_fault,clocked,cannot trace: spare flop spare_g0_sdfh0 has its CLK on \S+. not on a tie))
$(eval $(call spare_bench_fault,unnamed,cannot trace: 1 scan flops on no chain. such as extra_g0_sdfh0))
