# WORST PATHS BY CLASS
# The record names the layouts it was timed on, so WORST_LAYOUT_RUNS (such as
# lane-so7 / top-so5) and WORST_LAYOUT_COMMIT must be given.
WORST_DIR ?= build/worst_paths
WORST_RECORD ?= runs/worst_paths.rst
WORST_LAYOUT_RUNS ?=
WORST_LAYOUT_COMMIT ?=

# INPUTS
WORST_LANE_RESULTS ?= $(mru_lane_RESULTS)
WORST_TOP_RESULTS ?= $(sheratan_mru_RESULTS)
WORST_LANE_ODB ?= $(WORST_LANE_RESULTS)/6_final.odb
WORST_LANE_SPEF ?= $(WORST_LANE_RESULTS)/6_final.spef
WORST_LANE_NETLIST ?= $(WORST_LANE_RESULTS)/6_final.v
WORST_TOP_ODB ?= $(WORST_TOP_RESULTS)/6_final.odb
WORST_TOP_SPEF ?= $(WORST_TOP_RESULTS)/6_final.spef
WORST_TOP_NETLIST ?= $(WORST_TOP_RESULTS)/6_final.v
WORST_LANE_VIEWS ?= $(LANE_VIEWS_DIR)
WORST_SDC_DIR ?= constraints

# LIBRARIES
ASAP7_FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach kind,$(ASAP7_LIB_KINDS),\
	$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_FF_nldm_*.lib*))))
worst_cells_WC := $(ASAP7_SLOW_LIBS)
worst_cells_BC := $(ASAP7_FAST_LIBS)
worst_view_WC := slow
worst_view_BC := fast

# SESSIONS
WORST_LEVELS := mru_lane sheratan_mru flat
WORST_SESSIONS := $(foreach level,$(WORST_LEVELS),$(foreach mode,func shift,\
	$(foreach corner,WC BC,$(level)-$(mode)-$(corner))))

worst_sdc_mru_lane := mru_lane
worst_sdc_sheratan_mru := sheratan_mru
worst_sdc_flat := sheratan_mru
worst_inputs_mru_lane = $(WORST_LANE_ODB) $(WORST_LANE_SPEF)
worst_inputs_sheratan_mru = $(WORST_TOP_ODB) $(WORST_TOP_SPEF) \
	$(foreach mode,func shift,$(foreach view,slow fast,$(WORST_LANE_VIEWS)/mru_lane_$(mode)_$(view).lib))
worst_inputs_flat = $(WORST_TOP_NETLIST) $(WORST_TOP_SPEF) $(WORST_LANE_NETLIST) $(WORST_LANE_SPEF) \
	$(foreach mode,func shift,$(HANDOFF_DIR)/sheratan_mru/sheratan_mru.$(mode).sdc)

# $(call worst_libs,LEVEL,MODE,CORNER): the top reads the partition's views of the same mode
worst_libs = $(worst_cells_$(3)) $(if $(filter mru_lane,$(1)),,$(sheratan_mru_MACRO_LIBS)) \
	$(if $(filter sheratan_mru,$(1)),$(WORST_LANE_VIEWS)/mru_lane_$(2)_$(worst_view_$(3)).lib)

# The flat netlist reads the top's hand-off constraints, as flat timing does, so that the top's
# port budgets count from the top's own registers.
worst_sdc_file = $(if $(filter flat,$(1)),$(HANDOFF_DIR)/sheratan_mru/sheratan_mru.$(2).sdc,$(WORST_SDC_DIR)/$(worst_sdc_$(1)).$(2).sdc)

worst_design_mru_lane = WORST_ODB=$(WORST_LANE_ODB) WORST_SPEF=$(WORST_LANE_SPEF)
worst_design_sheratan_mru = WORST_ODB=$(WORST_TOP_ODB) WORST_SPEF=$(WORST_TOP_SPEF)
worst_design_flat = WORST_LEFS="$(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)" \
	WORST_TOP_NETLIST=$(WORST_TOP_NETLIST) WORST_TOP_SPEF=$(WORST_TOP_SPEF) \
	WORST_LANE_NETLIST=$(WORST_LANE_NETLIST) WORST_LANE_SPEF=$(WORST_LANE_SPEF)

# $(call worst_session,LEVEL,MODE,CORNER)
define worst_session
worst-paths-$(1)-$(2)-$(3):
	@$$(foreach input,$$(worst_inputs_$(1)),$$(call needs,$$(input));)
	mkdir -p $$(WORST_DIR)
	rm -f $$(WORST_DIR)/$(1)_$(2)_$(3).*
	@WORST_LEVEL=$(1) WORST_MODE=$(2) WORST_CORNER=$(3) WORST_DIR=$$(WORST_DIR) \
	WORST_LIBS="$$(call worst_libs,$(1),$(2),$(3))" $$(worst_design_$(1)) \
	WORST_SDC=$$(call worst_sdc_file,$(1),$(2)) WORST_LANE_SDC=$$(WORST_SDC_DIR)/mru_lane.$(2).sdc \
	$$(CHECK_ROUTER) flow/scripts/worst_paths.tcl > $$(WORST_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -20 $$(WORST_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	@grep '^worst paths ' $$(WORST_DIR)/$(1)_$(2)_$(3).log
endef
worst_session_of = $(call worst_session,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
$(foreach session,$(WORST_SESSIONS),$(eval $(call worst_session_of,$(subst -, ,$(session)))))

# RECORD
# Sessions run one after another to stay within CHECK_THREADS threads, and
# every one runs even after a failure. Any failure stops the target before
# the record is written.
worst-paths: flow/scripts/worst_paths.tcl scripts/worst_paths.py
	@test -n "$(WORST_LAYOUT_RUNS)" -a -n "$(WORST_LAYOUT_COMMIT)" \
		|| { echo "worst paths: name the layouts in WORST_LAYOUT_RUNS and WORST_LAYOUT_COMMIT"; exit 1; }
	@status=0; for session in $(WORST_SESSIONS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory worst-paths-$$session || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "worst paths: FAIL, see $(WORST_DIR)"; exit 1; fi
	python3 scripts/worst_paths.py --reports $(WORST_DIR) --layouts "$(WORST_LAYOUT_RUNS)" \
		--commit "$(WORST_LAYOUT_COMMIT)" --target worst-paths --out $(WORST_RECORD)

.PHONY: worst-paths $(addprefix worst-paths-,$(WORST_SESSIONS))
