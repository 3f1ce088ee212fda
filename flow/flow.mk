# LEVELS
FLOW_LEVELS := mru_lane sheratan_mru
NUM_CORES ?= 8

# LIBRARIES
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LIB_KINDS := AO INVBUF OA SEQ SIMPLE
ASAP7_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach kind,$(ASAP7_LIB_KINDS),$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))))

# Cells that synthesis and placement must leave alone. DFFHQx4 has no scan
# twin, and SDFH cells come in only through the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL
mru_lane_RTL := \
	rtl/mru_lane.v \
	rtl/mru_elastic_buffer.v \
	rtl/mru_nco.v \
	rtl/mru_sine_table.v \
	rtl/mru_mixer.v \
	rtl/mru_integrator.v \
	rtl/mru_lane_ctrl.v \
	rtl/mru_clock_gate.v \
	rtl/mru_clock_mux.v \
	rtl/mru_reset_sync.v \
	rtl/mru_sync.v
mru_lane_PARAMETERS := TONES=8 SCAN_CHAINS=8
mru_lane_MACRO_LIBS :=

sheratan_mru_RTL := \
	rtl/sheratan_mru.v \
	rtl/mru_lane.v \
	rtl/mru_seq_rx.v \
	rtl/mru_config.v \
	rtl/mru_deskew.v \
	rtl/mru_weight_fetch.v \
	rtl/mru_gather.v \
	rtl/mru_likelihood.v \
	rtl/mru_decision.v \
	rtl/mru_result_tx.v \
	rtl/mru_reset_ctrl.v \
	rtl/mru_sram_256x128.v \
	rtl/mru_sram_32x46.v \
	rtl/mru_clock_gate.v \
	rtl/mru_clock_mux.v \
	rtl/mru_reset_sync.v \
	rtl/mru_sync.v
sheratan_mru_PARAMETERS := SCAN_CHAINS=68
sheratan_mru_BLACKBOXES := mru_lane
sheratan_mru_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_32x46.lib

# SCRIPTS OF EACH STAGE
mru_lane_FLOORPLAN_SCRIPTS := flow/scripts/pins.tcl flow/scripts/lane_pins.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/lane_pdn.tcl
sheratan_mru_FLOORPLAN_SCRIPTS := flow/scripts/pins.tcl flow/scripts/top_pins.tcl \
	flow/scripts/top_geometry.tcl flow/scripts/top_macros.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/top_pdn.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/scan_enable.tcl \
	flow/scripts/place_checks.tcl
mru_lane_PLACE_SCRIPTS := $(PLACE_SCRIPTS)
sheratan_mru_PLACE_SCRIPTS := $(PLACE_SCRIPTS) flow/scripts/clock_root.tcl
CTS_SCRIPTS := flow/scripts/cts_wires.tcl flow/scripts/cts_repair.tcl
mru_lane_CTS_SCRIPTS := $(CTS_SCRIPTS)
sheratan_mru_CTS_SCRIPTS := $(CTS_SCRIPTS) flow/scripts/scan_clock.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_pads.tcl
GRT_SCRIPTS :=
ROUTE_SCRIPTS :=
ECO_SCRIPTS := flow/scripts/eco_hold.tcl
mru_lane_ECO_SCRIPTS := $(ECO_SCRIPTS)
sheratan_mru_ECO_SCRIPTS := $(ECO_SCRIPTS) flow/scripts/clock_trim.tcl flow/scripts/clock_pads.tcl
mru_lane_FINISH_SCRIPTS :=
sheratan_mru_FINISH_SCRIPTS := flow/scripts/final_layers.tcl

# The top reads the partition as an abstract: its LEF and one timing view a
# corner.
LANE_VIEWS_DIR ?= build/mru_lane/views
mru_lane_FLOORPLAN_INPUTS :=
sheratan_mru_FLOORPLAN_INPUTS := $(LANE_VIEWS_DIR)/mru_lane.lef

# LAYOUT PICTURES
# Scale in um a pixel, so that each picture stays small
mru_lane_PICTURE_RESOLUTION := 0.28
mru_lane_PICTURE_LEFS :=
sheratan_mru_PICTURE_RESOLUTION := 0.8
sheratan_mru_PICTURE_LEFS := $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef \
	$(LANE_VIEWS_DIR)/mru_lane.lef

# SYNTHESIS, PLACE AND ROUTE
# The stock flow runs each stage in its own results folder, from the netlist
# and SDC made here. When the inputs of a stage change, that stage and every
# later one are removed before it runs again.
define level_rules
build/$(1)/synth/$(1).v: $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) \
	SYNTH_NETLIST=$$@ \
	SYNTH_REPORTS=$$(@D) \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$$(FLOW_DONT_USE)" \
	SYNTH_LIBS="$$(ASAP7_SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_RTL="$$($(1)_RTL)" \
	SYNTH_SDC=constraints/$(1).func.sdc \
	$$(call SYNTHESIS,$$(@D)) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	tail -4 $$(@D)/synth.log

$(1)_RESULTS := build/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) \
	NUM_CORES=$$(NUM_CORES) \
	DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
	LANE_VIEWS_DIR=$$(LANE_VIEWS_DIR) \
	$$(call router_flow_vars,$(1)) \
	-o $$($(1)_RESULTS)/1_2_yosys.v \
	-o $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_RESULTS)/1_2_yosys.v: build/$(1)/synth/$(1).v constraints/$(1).func.sdc
	mkdir -p $$(@D)
	rm -f $$(addprefix $$(@D)/,1_* 2_* 3_* 4_* 5_* 6_*)
	cp build/$(1)/synth/$(1).v $$@
	cp constraints/$(1).func.sdc $$(@D)/1_2_yosys.sdc

build/$(1)/floorplan.def: $$($(1)_RESULTS)/1_2_yosys.v flow/$(1)/config.mk \
		$$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_FLOORPLAN_INPUTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,2_* 3_* 4_* 5_* 6_*)
	$$($(1)_FLOW) floorplan
	DB_IN=$$($(1)_RESULTS)/2_floorplan.odb DEF_OUT=$$@ $$(ROUTER) flow/scripts/write_def.tcl

build/$(1)/place.def: build/$(1)/floorplan.def $$($(1)_PLACE_SCRIPTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,3_* 4_* 5_* 6_*)
	$$($(1)_FLOW) place
	DB_IN=$$($(1)_RESULTS)/3_place.odb DEF_OUT=$$@ $$(ROUTER) flow/scripts/write_def.tcl

# Abstract of a hardened level from the stage that ABSTRACT_STAGE names,
# the routed database by default: its LEF and a timing view for each mode
# and corner, each view written in a session of its own. The functional
# view reads the stage's own constraints, the others the mode's file; the
# top reads the partition's views of the same mode.
abstract-$(1):
	for mode in $$(VIEW_MODES); do for view in WC:slow TC:typical BC:fast; do \
	  sdc=$$$$([ $$$$mode = func ] || echo constraints/$(1).$$$$mode.sdc); \
	  $$($(1)_FLOW) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$${mode}_$$$${view#*:} \
	    CORNERS=$$$${view%:*} VIEW_NAME=$$$${mode}_$$$${view#*:} VIEW_SDC=$$$$sdc LANE_VIEW_MODE=$$$$mode \
	    ABSTRACT_STAGE=$$(ABSTRACT_STAGE) VIEWS_DIR=build/$(1)/views || exit 1; \
	done; done

# The same views as files, from the final database. The sessions run
# together whenever one view is missing or older than the final GDS; the top
# also reads the memories' and the partition's Liberty views of each corner.
$(1)_VIEWS := build/$(1)/views/$(1).lef $$(VIEW_LIBS:%=build/$(1)/views/$(1)_%.lib)
$$($(1)_VIEWS) &: $$($(1)_RESULTS)/6_final.gds flow/scripts/abstract.tcl $$($(1)_VIEW_INPUTS)
	$$(MAKE) --no-print-directory abstract-$(1) ABSTRACT_STAGE=6_final

# Hand-off of a level: GDS, abstract LEF, a Liberty view for each corner,
# final netlist and parasitics, and the SDC of both modes. The netlist and
# parasitics come out of the finish stage with the GDS, so they hang on it.
$(1)_HANDOFF := $$(addprefix $$(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef \
	$$(VIEW_LIBS:%=$(1)_%.lib) $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc)

$$(HANDOFF_DIR)/$(1)/$(1).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_DIR)/$(1)/$(1).v: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.v $$@

$$(HANDOFF_DIR)/$(1)/$(1).spef: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.spef $$@

$$(HANDOFF_DIR)/$(1)/%.lef: build/$(1)/views/%.lef
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_DIR)/$(1)/%.lib: build/$(1)/views/%.lib
	mkdir -p $$(@D)
	cp $$< $$@

handoff-$(1): $$($(1)_HANDOFF)

build/$(1)/cts.def: build/$(1)/place.def $$($(1)_CTS_SCRIPTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,4_* 5_* 6_*)
	$$($(1)_FLOW) cts
	DB_IN=$$($(1)_RESULTS)/4_cts.odb DEF_OUT=$$@ $$(ROUTER) flow/scripts/write_def.tcl

build/$(1)/grt.def: build/$(1)/cts.def $$(GRT_SCRIPTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,5_* 6_*)
	$$($(1)_FLOW) grt
	DB_IN=$$($(1)_RESULTS)/5_1_grt.odb DEF_OUT=$$@ $$(ROUTER) flow/scripts/write_def.tcl

build/$(1)/route.def: build/$(1)/grt.def $$(ROUTE_SCRIPTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,5_2_* 5_3_* 5_route* 6_*)
	$$($(1)_FLOW) route
	DB_IN=$$($(1)_RESULTS)/5_route.odb DEF_OUT=$$@ $$(ROUTER) flow/scripts/write_def.tcl

# ECO on the routed database: hold repair in scan shift, which the flow's
# own repairs do not time. It replaces the routed database that the finish
# stage reads, and starts again from the flow's copy each time.
build/$(1)/eco.def: build/$(1)/route.def $$($(1)_ECO_SCRIPTS) constraints/$(1).shift.sdc
	rm -f $$(addprefix $$($(1)_RESULTS)/,6_*)
	$$($(1)_FLOW) run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SDC=constraints/$(1).shift.sdc LANE_VIEW_MODE=shift
	DB_IN=$$($(1)_RESULTS)/5_route.odb DEF_OUT=$$@ $$(ROUTER) flow/scripts/write_def.tcl

# Fill, final report, GDS. The final DEF and GDS are what sign-off reads.
$$($(1)_RESULTS)/6_final.gds: build/$(1)/eco.def $$($(1)_FINISH_SCRIPTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,6_*)
	$$($(1)_FLOW) finish

# Layout picture from the final DEF, drawn by OpenROAD
runs/$(1).png: $$($(1)_RESULTS)/6_final.gds flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$$($(1)_PICTURE_RESOLUTION) DEF_IN=$$($(1)_RESULTS)/6_final.def PICTURE=$$@ \
	PICTURE_LEFS="$$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $$(wildcard $$(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $$($(1)_PICTURE_LEFS)" \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl

synth-$(1): build/$(1)/synth/$(1).v
floorplan-$(1): build/$(1)/floorplan.def
place-$(1): build/$(1)/place.def
cts-$(1): build/$(1)/cts.def
grt-$(1): build/$(1)/grt.def
route-$(1): build/$(1)/route.def
eco-$(1): build/$(1)/eco.def
gds-$(1): $$($(1)_RESULTS)/6_final.gds
picture-$(1): runs/$(1).png

# Whole sign-off run of a level, alone on the machine
signoff-$(1):
	$$(call memory_gate,$(1)) signoff run signoff/$(1).toml -j $$(NUM_CORES) $$(SIGNOFF_FLAGS) --out build/signoff/$(1)

early-synth-$(1): build/$(1)/synth/$(1).v
	signoff run signoff/$(1).toml --early build/$(1)/synth/$(1).v --out build/signoff/$(1).early

early-$(1): build/$(1)/place.def
	signoff run signoff/$(1).toml --early build/$(1)/place.def --out build/signoff/$(1).early

clean-$(1):
	rm -rf build/$(1)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) gds-$(1) picture-$(1) \
	abstract-$(1) handoff-$(1) early-synth-$(1) early-$(1) signoff-$(1) clean-$(1)
endef

ABSTRACT_STAGE ?= 6_final
HANDOFF_DIR := build/handoff
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach role,slow typical fast,$(mode)_$(role)))
# The top's timing views read the memories' and the partition's Liberty views.
mru_lane_VIEW_INPUTS :=
sheratan_mru_VIEW_INPUTS := $(sheratan_mru_MACRO_LIBS) $(VIEW_LIBS:%=$(LANE_VIEWS_DIR)/mru_lane_%.lib)
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Views of the routed partition that the top reads (the rule of each
# level's views is in level_rules)
views: $(LANE_VIEWS_DIR)/mru_lane.lef $(VIEW_LIBS:%=$(LANE_VIEWS_DIR)/mru_lane_%.lib)

# Hand-off views of both levels, in build/handoff/LEVEL/
handoff: $(foreach level,$(FLOW_LEVELS),handoff-$(level))

# Supply feed points of the partition, from the top's floorplan, for the
# partition's IR drop analysis
feed-points: build/sheratan_mru/floorplan.def
	DB_IN=$(sheratan_mru_RESULTS)/2_floorplan.odb FEED_INSTANCE=u_lane_0 \
	FEED_OUT=build/mru_lane/feed_points.toml $(ROUTER) flow/scripts/feed_points.tcl

# Supply bumps of the top on its M9 straps, for the top's IR drop analysis
bump-points: build/sheratan_mru/floorplan.def
	DB_IN=$(sheratan_mru_RESULTS)/2_floorplan.odb BUMP_PITCH=50 BUMP_PAD=16 \
	BUMP_OUT=build/sheratan_mru/bump_points.toml $(ROUTER) flow/scripts/bump_points.tcl

# Flat timing of the top with every partition's netlist and parasitics,
# one mode and corner a session. It reads what the finish stages left, with
# the top's hand-off constraints, whose port budgets count from the top's
# own registers as its sign-off does. In the functional mode it also lists the core clock
# tree, and the skew script holds the tree to the specification's limits of
# insertion delay and skew across the hierarchy (Clocks and test).
FLAT_DIR ?= build/flat
FLAT_TOP_RESULTS ?= $(sheratan_mru_RESULTS)
FLAT_LANE_RESULTS ?= $(mru_lane_RESULTS)
CLOCK_INSERTION_LIMIT := 595
CLOCK_SKEW_LIMIT := 100
# Pins whose worst paths the flat report lists as well, for a change that asks for them
FLAT_PATHS_TO ?=
export FLAT_PATHS_TO
flat-timing: flow/scripts/flat_timing.tcl scripts/clock_skew.py \
		$(HANDOFF_DIR)/sheratan_mru/sheratan_mru.func.sdc $(HANDOFF_DIR)/sheratan_mru/sheratan_mru.shift.sdc
	mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in func shift; do for corner in WC BC; do \
	  tree=$$([ $$mode = func ] && echo $(FLAT_DIR)/tree_$$corner.tsv); \
	  $(mru_lane_FLOW) run RUN_SCRIPT=flow/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_$${mode}_$$corner \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.txt FLAT_TREE=$$tree \
	    FLAT_SDC=$(HANDOFF_DIR)/sheratan_mru/sheratan_mru.$$mode.sdc FLAT_LANE_SDC=constraints/mru_lane.$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_RESULTS)/6_final.v FLAT_LANE_SPEF=$(FLAT_LANE_RESULTS)/6_final.spef \
	    FLAT_MACRO_LEFS="$(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef" \
	    FLAT_MACRO_LIBS="$(sheratan_mru_MACRO_LIBS)" > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^flat (func|shift) ' $(FLAT_DIR)/$${mode}_$$corner.log || status=1; \
	  grep -q '^flat timing check: PASS$$' $(FLAT_DIR)/$${mode}_$$corner.log || status=1; \
	  if [ -n "$$tree" ]; then \
	    python3 scripts/clock_skew.py $$tree --corner $$corner --insertion-limit $(CLOCK_INSERTION_LIMIT) \
	      --skew-limit $(CLOCK_SKEW_LIMIT) | tee $(FLAT_DIR)/clock_$$corner.txt; \
	    grep -q '^clock check: PASS$$' $(FLAT_DIR)/clock_$$corner.txt || status=1; \
	  fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL, see $(FLAT_DIR)"; exit 1; fi; echo "flat timing: PASS"

.PHONY: views handoff feed-points bump-points flat-timing
