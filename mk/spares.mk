# SPARE BASE
# Release 1.4's base layers: release 1.3's routed levels with groups of
# tied-off spare cells, for later changes in metal alone. The rules run in
# the power recovery's copy of the tree (make -C build/lp/tree spares), on
# its final databases, into build/LEVEL_spares. A group sits within 15 um of
# every cell of the partition and within 30 um of every cell of the top's
# own logic. The tie nets are routed on M2 and M3 with every other net held
# as it was, the clock nets included.
SPARE_REACH_mru_lane := 15
SPARE_MARGIN_mru_lane := 3
SPARE_SEARCH_mru_lane := 12
SPARE_REACH_sheratan_mru := 30
SPARE_MARGIN_sheratan_mru := 2
SPARE_SEARCH_sheratan_mru := 15
# The ties keep 0.22 um from every clock wire on M1 to M3, where the extraction would count them
# in the clock's load (scripts/spare_plan.py).
SPARE_CLOCK_KEEP_OUT := 220
SPARE_LEFS_mru_lane := $(ASAP7_CELL_LEFS)
SPARE_LEFS_sheratan_mru := $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS) $(LANE_VIEWS_DIR)/mru_lane.lef
SPARE_LANE_VIEWS := build/mru_lane_spares/views
SPARE_LANE_GDS := build/mru_lane_spares/results/asap7/mru_lane/base/6_final.gds

.PHONY: spares spares-mru_lane spares-sheratan_mru spare-views

define spare_rules
$(1)_SPARES := build/$(1)_spares
$(1)_SPARE_RESULTS := build/$(1)_spares/results/asap7/$(1)/base
$(1)_SPARE_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1)_spares \
	NUM_CORES=$$(NUM_CORES) \
	DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
	LANE_VIEWS_DIR=$$(if $$(filter sheratan_mru,$(1)),$$(SPARE_LANE_VIEWS),$$(LANE_VIEWS_DIR)) \
	$$(if $$(filter sheratan_mru,$(1)),ADDITIONAL_GDS=$$(SPARE_LANE_GDS)) \
	$$(call router_flow_vars,$(1))

# Groups and their sites, from the routed layout
build/$(1)_spares/plan.tcl: $$($(1)_RESULTS)/6_final.gds scripts/spare_plan.py
	mkdir -p $$(@D)
	python3 scripts/spare_plan.py --def $$($(1)_RESULTS)/6_final.def --lef $$(SPARE_LEFS_$(1)) \
	  --reach $$(SPARE_REACH_$(1)) --margin $$(SPARE_MARGIN_$(1)) --search $$(SPARE_SEARCH_$(1)) --plan $$@.part
	mv $$@.part $$@

# Spares placed and tied, filler around them, written as DEF
build/$(1)_spares/placed.def: build/$(1)_spares/plan.tcl flow/scripts/spare_cells.tcl
	rm -rf $$($(1)_SPARE_RESULTS)
	mkdir -p $$($(1)_SPARE_RESULTS)
	$$($(1)_SPARE_FLOW) run RUN_SCRIPT=flow/scripts/spare_cells.tcl RUN_LOG_NAME_STEM=5_5_spares \
	  SPARE_START_DB=$$($(1)_RESULTS)/6_final.odb SPARE_PLAN=$$< SPARE_PLACED_DEF=$$@.part \
	  > build/$(1)_spares/spares.log 2>&1 || (tail -20 build/$(1)_spares/spares.log; exit 1)
	sed -n '/^Spare figures/,/^wrote/p' build/$(1)_spares/spares.log | grep -v '^wrote'
	mv $$@.part $$@

# Tie nets routed with every other net held, then spliced into the placed
# DEF
build/$(1)_spares/routed.def: build/$(1)_spares/placed.def scripts/held_wires.py flow/scripts/held_route.tcl
	python3 scripts/held_wires.py hold $$< build/$(1)_spares/held.def --tech-lef $$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  --route 'spare_*' --clock-keep-out $$(SPARE_CLOCK_KEEP_OUT) --keep-out-layers M2 M3
	HELD_LEFS="$$(SPARE_LEFS_$(1))" HELD_DEF_IN=build/$(1)_spares/held.def HELD_DEF_OUT=build/$(1)_spares/held_routed.def \
	  HELD_LAYERS=M2-M3 HELD_ROUTE_LAYERS=M2-M3 HELD_DRC_REPORT=build/$(1)_spares/held_drc.rpt \
	  $$(ROUTER) flow/scripts/held_route.tcl > build/$(1)_spares/held_route.log 2>&1 || (tail -20 build/$(1)_spares/held_route.log; exit 1)
	python3 scripts/held_wires.py splice $$< build/$(1)_spares/held_routed.def $$@.part \
	  --report build/$(1)_spares/held_drc.rpt --start $$($(1)_RESULTS)/6_final.def --nets 'spare_*' --layers M1 M2 M3
	mv $$@.part $$@

# The routed DEF as the flow's filled database, then its final report and GDS
$$($(1)_SPARE_RESULTS)/6_final.gds: build/$(1)_spares/routed.def flow/scripts/read_routed_def.tcl $$($(1)_FINISH_SCRIPTS)
	rm -f $$(addprefix $$($(1)_SPARE_RESULTS)/,6_*)
	$$($(1)_SPARE_FLOW) run RUN_SCRIPT=flow/scripts/read_routed_def.tcl RUN_LOG_NAME_STEM=5_6_spares_db \
	  ROUTED_DEF=$$< > build/$(1)_spares/read_routed.log 2>&1 || (tail -20 build/$(1)_spares/read_routed.log; exit 1)
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_SPARE_RESULTS)/6_1_fill.sdc
	$$($(1)_SPARE_FLOW) do-6_report do-gds
	cp $$($(1)_SPARE_RESULTS)/6_1_fill.sdc $$($(1)_SPARE_RESULTS)/6_final.sdc

# Table of the spares for the hand-off, and the reach of every logic cell to them
build/$(1)_spares/$(1).spares.csv: $$($(1)_SPARE_RESULTS)/6_final.gds scripts/spare_table.py
	python3 scripts/spare_table.py --def $$($(1)_SPARE_RESULTS)/6_final.def --lef $$(SPARE_LEFS_$(1)) --level $(1) \
	  --reach $$(SPARE_REACH_$(1)) --table $$@.part > build/$(1)_spares/spare_table.log || (cat build/$(1)_spares/spare_table.log; exit 1)
	cat build/$(1)_spares/spare_table.log
	mv $$@.part $$@

spares-$(1): $$($(1)_SPARE_RESULTS)/6_final.gds build/$(1)_spares/$(1).spares.csv
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call spare_rules,$(level))))

# Views of the spare partition, one mode and corner a session, which the
# spare top reads
SPARE_VIEWS := $(SPARE_LANE_VIEWS)/mru_lane.lef $(VIEW_LIBS:%=$(SPARE_LANE_VIEWS)/mru_lane_%.lib)
$(SPARE_VIEWS) &: $(mru_lane_SPARE_RESULTS)/6_final.gds flow/scripts/abstract.tcl
	for mode in $(VIEW_MODES); do for view in WC:slow TC:typical BC:fast; do \
	  sdc=$$([ $$mode = func ] || echo constraints/mru_lane.$$mode.sdc); \
	  $(mru_lane_SPARE_FLOW) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${mode}_$${view#*:} \
	    CORNERS=$${view%:*} VIEW_NAME=$${mode}_$${view#*:} VIEW_SDC=$$sdc LANE_VIEW_MODE=$$mode \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(SPARE_LANE_VIEWS) || exit 1; \
	done; done

spare-views: $(SPARE_VIEWS)

# The top's spares go in once the spare partition's views stand.
$(sheratan_mru_SPARE_RESULTS)/6_final.gds: $(SPARE_VIEWS)

spares: spares-mru_lane spare-views spares-sheratan_mru

# The tables of both levels as committed in doc/, from the power recovery's copy
.PHONY: spare-tables
spare-tables:
	$(MAKE) --no-print-directory -C build/lp/tree spares
	cp build/lp/build/mru_lane_spares/mru_lane.spares.csv doc/spares_mru_lane.csv
	cp build/lp/build/sheratan_mru_spares/sheratan_mru.spares.csv doc/spares_sheratan_mru.csv

# OWN CHECKS OF THE SPARE BASE
# Release 1.3's checks on the spare layouts: scan through every chain and the floorplan check
# with the spares exempt, SLVT share, the clock gates, flat timing with the project's 85 ps of skew,
# the hand-off constraint check, the eight-lane clock-offset run on the final netlists and the Gray
# report, and the exemption's own passing and failing runs on copies of release 1.3's layouts. The
# spare tables come with the layouts. spares-clock-arrival then compares every sink's clock arrival
# with release 1.3's at SS and FF, from the trees of both flat timing runs, so release 1.3's
# (build/flat) must stand and spares-checks must have run.
SPARE_CHECKS_DIR := build/checks_spares
SPARE_FLAT_DIR := build/flat_spares
SPARE_CLOCK_REFERENCE := build/flat
SPARE_LAYOUT_RUN ?= spare base
SPARE_LAYOUT_COMMIT ?= working tree
SPARE_CHECK_VARS = CHECKS_DIR=$(SPARE_CHECKS_DIR) LANE_VIEWS_DIR=$(SPARE_LANE_VIEWS) \
	$(foreach level,$(FLOW_LEVELS),scan_def_$(level)=$($(level)_SPARE_RESULTS)/6_final.def \
	  vt_def_$(level)=$($(level)_SPARE_RESULTS)/6_final.def floorplan_placed_$(level)=$($(level)_SPARE_RESULTS)/6_final.def \
	  $(level)_HANDOFF_DB=$($(level)_SPARE_RESULTS)/6_final.odb $(level)_HANDOFF_SPEF=$($(level)_SPARE_RESULTS)/6_final.spef) \
	GRAY_DEF=$(mru_lane_SPARE_RESULTS)/6_final.def GRAY_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef GRAY_STAGE=final \
	GRAY_TOP_NETLIST=$(sheratan_mru_SPARE_RESULTS)/6_final.v GRAY_TOP_SPEF=$(sheratan_mru_SPARE_RESULTS)/6_final.spef \
	GRAY_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v GRAY_LANE_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef \
	GRAY_DIR=build/gray_spares GRAY_REPORT=build/gray_spares/gray_bus.rst \
	GATE_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v GATE_TOP_NETLIST=$(sheratan_mru_SPARE_RESULTS)/6_final.v \
	HANDOFF_DIR=build/handoff_spares HANDOFF_SDC_WORK=build/handoff_sdc_spares HANDOFF_LANE_VIEWS=$(SPARE_LANE_VIEWS) \
	BENCH_TOP_NETLIST=$(sheratan_mru_SPARE_RESULTS)/6_final.v BENCH_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v \
	BENCH_DIR=build/bench_spares FLAT_DIR=$(SPARE_FLAT_DIR) CLOCK_SKEW_LIMIT=85 \
	FLAT_TOP_RESULTS=$(sheratan_mru_SPARE_RESULTS) FLAT_LANE_RESULTS=$(mru_lane_SPARE_RESULTS)

.PHONY: spares-checks
spares-checks: spares
	@status=0; \
	for target in checks check-floorplan-mru_lane check-floorplan-sheratan_mru check-gates flat-timing \
	    handoff-sdc-check bench-netlist gray-report; do \
	  $(MAKE) --no-print-directory $$target $(SPARE_CHECK_VARS) GRAY_LAYOUT_RUN="$(SPARE_LAYOUT_RUN)" \
	    GRAY_LAYOUT_COMMIT="$(SPARE_LAYOUT_COMMIT)" || { echo "spares: $$target FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory spare-checks SCAN_STAGE=eco CHECKS_DIR=build/checks_spare_faults || status=1; \
	if [ $$status -ne 0 ]; then echo "spare base checks: FAIL"; exit 1; fi; echo "spare base checks: PASS"

.PHONY: spares-clock-arrival
spares-clock-arrival:
	@status=0; \
	for corner in WC BC; do \
	  python3 scripts/clock_compare.py $(SPARE_CLOCK_REFERENCE)/tree_$$corner.tsv $(SPARE_FLAT_DIR)/tree_$$corner.tsv \
	    --corner $$corner || status=1; \
	done; \
	exit $$status
