# GRAY POINTER BUSES IN THE TOP
# The limits come from the partition's own report in checks.mk, which is included first.
GRAY_TOP_NETLIST ?= $(sheratan_mru_RESULTS)/6_final.v
GRAY_TOP_SPEF ?= $(sheratan_mru_RESULTS)/6_final.spef
GRAY_LANE_NETLIST ?= $(mru_lane_RESULTS)/6_final.v
GRAY_LANE_SPEF ?= $(mru_lane_RESULTS)/6_final.spef
GRAY_LAYOUT_RUN ?= lane-so7 top-so5
GRAY_LAYOUT_COMMIT ?= 7fa3e47
GRAY_DIR ?= build/gray
GRAY_REPORT ?= runs/gray_bus.rst
GRAY_LANES := 8
GRAY_BITS := 5

# Libraries of each corner in the platform's order, as flat timing reads them. The
# platform lists SEQ before SIMPLE at SS only.
gray_kinds_SS := AO INVBUF OA SEQ SIMPLE
gray_kinds_FF := AO INVBUF OA SIMPLE SEQ
gray_libs = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(gray_kinds_$(1)), \
	$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))) \
	$(sheratan_mru_MACRO_LIBS)
gray_libs_WC := $(call gray_libs,SS)
gray_libs_BC := $(call gray_libs,FF)

# $(call gray_session,CORNER)
gray_session = GRAY_CORNER=$(1) GRAY_LIBS="$(gray_libs_$(1))" \
	GRAY_LEFS="$(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)" \
	GRAY_TOP_NETLIST=$(GRAY_TOP_NETLIST) GRAY_TOP_SPEF=$(GRAY_TOP_SPEF) \
	GRAY_LANE_NETLIST=$(GRAY_LANE_NETLIST) GRAY_LANE_SPEF=$(GRAY_LANE_SPEF) \
	GRAY_SDC=constraints/sheratan_mru.func.sdc GRAY_LANE_SDC=constraints/mru_lane.func.sdc \
	GRAY_LANES=$(GRAY_LANES) GRAY_BITS=$(GRAY_BITS) GRAY_TABLE=$(GRAY_DIR)/$(1).tsv \
	$(CHECK_ROUTER) flow/scripts/gray_report.tcl > $(GRAY_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^gray ' $(GRAY_DIR)/$(1).log || tail -20 $(GRAY_DIR)/$(1).log;

.PHONY: gray-report
gray-report:
	@$(foreach input,$(GRAY_TOP_NETLIST) $(GRAY_TOP_SPEF) $(GRAY_LANE_NETLIST) $(GRAY_LANE_SPEF),$(call needs,$(input));)
	@rm -f $(GRAY_DIR)/WC.tsv $(GRAY_DIR)/BC.tsv $(GRAY_DIR)/report.log
	@mkdir -p $(GRAY_DIR) $(dir $(GRAY_REPORT))
	@status=0; \
	$(call gray_session,WC) \
	$(call gray_session,BC) \
	python3 scripts/gray_report.py --table SS=$(GRAY_DIR)/WC.tsv --table FF=$(GRAY_DIR)/BC.tsv \
		--lanes $(GRAY_LANES) --bits $(GRAY_BITS) \
		--delay-limit $(GRAY_DELAY_LIMIT) --spread-limit $(GRAY_SPREAD_LIMIT) \
		--runs "$(GRAY_LAYOUT_RUN)" --commit "$(GRAY_LAYOUT_COMMIT)" \
		--input "top netlist=$(GRAY_TOP_NETLIST)" --input "top parasitics=$(GRAY_TOP_SPEF)" \
		--input "partition netlist=$(GRAY_LANE_NETLIST)" --input "partition parasitics=$(GRAY_LANE_SPEF)" \
		--out $(GRAY_REPORT) > $(GRAY_DIR)/report.log 2>&1 || status=$$?; \
	$(call closing,$(GRAY_DIR)/report.log,gray report)
