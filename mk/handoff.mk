# HAND-OFF SDC
# The hand-off SDC of each level and mode is the sign-off SDC with the clock
# arrivals that its port budgets count from written in as numbers, and each
# output port's reconvergence credit, measured on the final database at every
# corner, one corner a session. The measurements and the check's logs stay in
# HANDOFF_SDC_WORK.
HANDOFF_SDC_WORK ?= build/handoff_sdc
HANDOFF_LEVELS := mru_lane sheratan_mru
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

mru_lane_HANDOFF_DB ?= $(mru_lane_RESULTS)/6_final.odb
mru_lane_HANDOFF_SPEF ?= $(mru_lane_RESULTS)/6_final.spef
sheratan_mru_HANDOFF_DB ?= $(sheratan_mru_RESULTS)/6_final.odb
sheratan_mru_HANDOFF_SPEF ?= $(sheratan_mru_RESULTS)/6_final.spef
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS_DIR)
HANDOFF_CONSTRAINTS ?= constraints

# LIBRARIES OF EACH CORNER
# As the flow reads them: the cells' WC, TC or BC libraries, and at the top
# the memories' typical view and the partition's view of the same corner.
# The partition's views are one file a mode and corner where VIEW_LIBS
# lists them, one file a corner otherwise.
asap7_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,$(ASAP7_LIB_KINDS),$(firstword \
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*))))
handoff_cell_libs_slow := $(call asap7_libs,SS)
handoff_cell_libs_typical := $(call asap7_libs,TT)
handoff_cell_libs_fast := $(call asap7_libs,FF)
handoff_lane_view = $(HANDOFF_LANE_VIEWS)/mru_lane_$(if $(filter $(1)_$(2),$(VIEW_LIBS)),$(1)_)$(2).lib
handoff_libs_mru_lane = $(handoff_cell_libs_$(2))
handoff_libs_sheratan_mru = $(handoff_cell_libs_$(2)) $(sheratan_mru_MACRO_LIBS) $(call handoff_lane_view,$(1),$(2))

# $(call handoff_session,LEVEL,MODE,CORNER,SDC,SCRIPT): environment and command of one session
handoff_session = HANDOFF_DB=$($(1)_HANDOFF_DB) HANDOFF_SPEF=$($(1)_HANDOFF_SPEF) \
	HANDOFF_LIBS="$(call handoff_libs_$(1),$(2),$(3))" HANDOFF_SDC=$(4) HANDOFF_CORNER=$(3) \
	$(CHECK_ROUTER) $(5)

# ARRIVALS AND SDC
# $(call handoff_arrival_rules,LEVEL,MODE,CORNER)
define handoff_arrival_rules
$(HANDOFF_SDC_WORK)/$(1)/$(1).$(2).$(3).tsv: $(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc flow/scripts/handoff_sdc.tcl \
		$($(1)_HANDOFF_DB) $($(1)_HANDOFF_SPEF) $(call handoff_libs_$(1),$(2),$(3))
	mkdir -p $$(@D)
	@HANDOFF_ARRIVALS=$$@.part HANDOFF_CREDITS=$$(@:.tsv=.credits.tsv).part $$(call handoff_session,$(1),$(2),$(3),$(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc,flow/scripts/handoff_sdc.tcl) \
		> $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
	@grep '^handoff arrival \|^handoff credits ' $$(@:.tsv=.log)
	mv $$(@:.tsv=.credits.tsv).part $$(@:.tsv=.credits.tsv)
	mv $$@.part $$@
endef

# $(call handoff_sdc_rules,LEVEL,MODE)
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc scripts/handoff_sdc.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_WORK)/$(1)/$(1).$(2).$(corner).tsv)
	python3 scripts/handoff_sdc.py --sdc $(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc --database $$($(1)_HANDOFF_DB) --out $$@ \
		--arrivals $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_SDC_WORK)/$(1)/$(1).$(2).$(corner).tsv) \
		--credits $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_SDC_WORK)/$(1)/$(1).$(2).$(corner).credits.tsv)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arrival_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc))
handoff-sdc: $(HANDOFF_SDC_FILES)

# CHECK
# Each level, mode and corner is timed once with the sign-off SDC and once
# with the hand-off SDC. The worst setup and hold slack, those of every port
# group, and with the reconvergence credit off those of every input group and
# output port less its written credit, must agree to 1 ps.
HANDOFF_CHECK_DIR ?= $(HANDOFF_SDC_WORK)/check
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

# $(call handoff_time,LEVEL,MODE,CORNER,KIND,SDC,OUT_DIR): one timing session, with its exit
# status at the end of its log
handoff_time = $(call handoff_session,$(1),$(2),$(3),$(5),flow/scripts/handoff_slack.tcl) \
	> $(6)/$(1).$(2).$(3).$(4).log 2>&1; echo "exit status $$?" >> $(6)/$(1).$(2).$(3).$(4).log;

# $(call handoff_compare,LEVELS,MODES,CORNERS,SDC_DIR,OUT_DIR): time every case with both SDC
# files, then judge them
define handoff_compare
	rm -rf $(5)
	mkdir -p $(5)
	@$(foreach level,$(1),$(foreach mode,$(2),$(foreach corner,$(3),\
		$(call handoff_time,$(level),$(mode),$(corner),signoff,$(HANDOFF_CONSTRAINTS)/$(level).$(mode).sdc,$(5)) \
		$(call handoff_time,$(level),$(mode),$(corner),handoff,$(4)/$(level)/$(level).$(mode).sdc,$(5)))))
	@status=0; python3 scripts/handoff_compare.py --dir $(5) \
		--cases $(foreach level,$(1),$(foreach mode,$(2),$(foreach corner,$(3),$(level).$(mode).$(corner)))) \
		> $(5)/compare.txt 2>&1 || status=$$?; cat $(5)/compare.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^handoff sdc check: PASS$$' $(5)/compare.txt; then \
		echo "handoff sdc check: FAIL, see $(5)"; exit 1; fi
endef

handoff-sdc-check: $(HANDOFF_SDC_FILES)
	$(call handoff_compare,$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

# FAULT
# A copy of the partition's functional hand-off SDC with the slow late
# arrival of core_clk 5 ps later. The input budgets on core_clk move with it.
HANDOFF_FAULT_DIR := $(HANDOFF_SDC_WORK)/fault
handoff-sdc-fault: $(HANDOFF_DIR)/mru_lane/mru_lane.func.sdc
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/sdc/mru_lane
	awk '$$1 == "slow" && $$2 == "core_clk" && NF == 6 { $$5 = sprintf("%.4f", $$5 + 5); moved++ } 1; \
		END { exit moved != 1 }' $< > $(HANDOFF_FAULT_DIR)/sdc/mru_lane/mru_lane.func.sdc
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-sdc-fault-run \
		> $(HANDOFF_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	$(call caught,$(HANDOFF_FAULT_DIR)/check.log,mru_lane func slow port setup in \S+ .*FAIL)

handoff-sdc-fault-run:
	$(call handoff_compare,mru_lane,func,slow,$(HANDOFF_FAULT_DIR)/sdc,$(HANDOFF_FAULT_DIR)/check)

# A copy of the partition's functional hand-off SDC without the budgets that
# the port credits set again, so that those ports keep only the trunk's
# credit. The comparison with the credit off must then fail on one of them.
HANDOFF_CREDIT_FAULT_DIR := $(HANDOFF_SDC_WORK)/credit_fault
handoff-sdc-credit-fault: $(HANDOFF_DIR)/mru_lane/mru_lane.func.sdc
	rm -rf $(HANDOFF_CREDIT_FAULT_DIR)
	mkdir -p $(HANDOFF_CREDIT_FAULT_DIR)/sdc/mru_lane
	awk '/^# PORT CREDITS$$/ { credits = 1 } credits && /^set_output_delay / { dropped++; next } 1; \
		END { exit dropped == 0 }' $< > $(HANDOFF_CREDIT_FAULT_DIR)/sdc/mru_lane/mru_lane.func.sdc
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-sdc-credit-fault-run \
		> $(HANDOFF_CREDIT_FAULT_DIR)/check.log 2>&1 || status=$$?; \
	$(call caught,$(HANDOFF_CREDIT_FAULT_DIR)/check.log,mru_lane func slow budget (setup|hold) out \S+ \S+: .*FAIL)

handoff-sdc-credit-fault-run:
	$(call handoff_compare,mru_lane,func,slow,$(HANDOFF_CREDIT_FAULT_DIR)/sdc,$(HANDOFF_CREDIT_FAULT_DIR)/check)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-fault handoff-sdc-fault-run handoff-sdc-credit-fault \
	handoff-sdc-credit-fault-run
