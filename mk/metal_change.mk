# METAL-ONLY CHANGES OF THE TOP
# A change in metal alone on a routed top, in the power recovery's copy of the
# tree: a dry run that maps the edit onto the nearest spares, the edit written
# as DEF with the wiring as it was, the freed wiring cut back and the new
# connections routed as branches on M2 to M4 with every other wire held, and
# the routed DEF read back as the flow's filled database with its final report
# and GDS.
# $(call metal_change_rules,VAR,NAME,WORK,START,EDIT,EDIT_VARS,NEW_NETS,STEMS)
# defines VAR_RESULTS, VAR_FLOW, VAR_TOP_VIEWS, NAME-dry-run and NAME-layout for the edit EDIT
# on the final database in the folder START, with the metal edit's settings in
# the variable named EDIT_VARS, the new nets' name pattern NEW_NETS and the two
# flow log stems STEMS, into WORK.
METAL_REACH := 30
METAL_LEFS := $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS) $(SPARE_LANE_VIEWS)/mru_lane.lef

define metal_change_rules
$(1)_RESULTS := $(3)/results/asap7/sheratan_mru/base
$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/sheratan_mru/config.mk \
	WORK_HOME=$(3) \
	NUM_CORES=$$(NUM_CORES) \
	DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
	LANE_VIEWS_DIR=$$(SPARE_LANE_VIEWS) \
	ADDITIONAL_GDS=$$(SPARE_LANE_GDS) \
	$$(call router_flow_vars,sheratan_mru)

.PHONY: $(2)-dry-run $(2)-layout

# Dry run: the named nets and their drivers, the spare groups in reach and
# the spare that each gate of the edit takes. Nothing is written but the log.
$(3)/dry_run.log: $(4)/6_final.gds $(5) flow/scripts/metal_eco.tcl
	mkdir -p $(3)/dry
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/sheratan_mru/config.mk \
	  WORK_HOME=$(3)/dry NUM_CORES=$$(NUM_CORES) LANE_VIEWS_DIR=$$(SPARE_LANE_VIEWS) $$(ROUTER_FLOW_VARS) \
	  run RUN_SCRIPT=flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=metal_dry_run \
	  METAL_START_DB=$(4)/6_final.odb METAL_EDIT=$(5) METAL_REACH=$$(METAL_REACH) \
	  METAL_DRY_RUN=1 METAL_EDITED_DEF=/dev/null $$($(6)) > $$@.part 2>&1 || (tail -20 $$@.part; exit 1)
	sed -n '/^Metal edit/,$$$$p' $$@.part
	mv $$@.part $$@

$(2)-dry-run: $(3)/dry_run.log

# The edit on the start's database, written as DEF with the wiring as it was
$(3)/edited.def: $(3)/dry_run.log
	rm -rf $$($(1)_RESULTS)
	mkdir -p $$($(1)_RESULTS)
	$$($(1)_FLOW) run RUN_SCRIPT=flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=$(firstword $(8)) \
	  METAL_START_DB=$(4)/6_final.odb METAL_EDIT=$(5) METAL_REACH=$$(METAL_REACH) \
	  METAL_DRY_RUN=0 METAL_EDITED_DEF=$$@.part $$($(6)) > $(3)/edit.log 2>&1 || (tail -20 $(3)/edit.log; exit 1)
	mv $$@.part $$@

# Freed wiring cut back, branches and new nets routed with every other net held
$(3)/routed.def: $(3)/edited.def scripts/metal_branches.py scripts/held_wires.py flow/scripts/held_route.tcl
	python3 scripts/metal_branches.py prepare --start $(4)/6_final.def --edited $$< \
	  --lef $$(METAL_LEFS) --tech-lef $$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --ceiling 4 \
	  --plan $(3)/branches.json --merged $(3)/merged.def --scratch $(3)/scratch.def --new-nets '$(7)'
	HELD_LEFS="$$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $$(METAL_LEFS)" HELD_DEF_IN=$(3)/scratch.def \
	  HELD_DEF_OUT=$(3)/scratch_routed.def HELD_LAYERS=M2-M4 HELD_ROUTE_LAYERS=M2-M4 \
	  HELD_DRC_REPORT=$(3)/branches_drc.rpt $$(ROUTER) flow/scripts/held_route.tcl \
	  > $(3)/branches_route.log 2>&1 || (tail -20 $(3)/branches_route.log; exit 1)
	python3 scripts/metal_branches.py splice --start $(4)/6_final.def --plan $(3)/branches.json \
	  --merged $(3)/merged.def --routed $(3)/scratch_routed.def --report $(3)/branches_drc.rpt \
	  --ceiling 4 --layers M1 M2 M3 M4 --out $$@.part
	mv $$@.part $$@

# The routed DEF as the flow's filled database, then its final report and GDS
$$($(1)_RESULTS)/6_final.gds: $(3)/routed.def flow/scripts/read_routed_def.tcl $$(sheratan_mru_FINISH_SCRIPTS)
	rm -f $$(addprefix $$($(1)_RESULTS)/,6_*)
	$$($(1)_FLOW) run RUN_SCRIPT=flow/scripts/read_routed_def.tcl RUN_LOG_NAME_STEM=$(lastword $(8)) \
	  ROUTED_DEF=$$< > $(3)/read_routed.log 2>&1 || (tail -20 $(3)/read_routed.log; exit 1)
	cp $(4)/6_final.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$($(1)_FLOW) do-6_report do-gds
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc

$(2)-layout: $$($(1)_RESULTS)/6_final.gds

# The changed top's LEF and a Liberty view for each mode and corner, each
# written in a session of its own
$(1)_TOP_VIEWS := $(3)/views

$(3)/views/sheratan_mru.lef: $$($(1)_RESULTS)/6_final.gds flow/scripts/abstract.tcl
	for mode in $$(VIEW_MODES); do for view in WC:slow TC:typical BC:fast; do \
	  sdc=$$$$([ $$$$mode = func ] || echo constraints/sheratan_mru.$$$$mode.sdc); \
	  $$($(1)_FLOW) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$${mode}_$$$${view#*:} \
	    CORNERS=$$$${view%:*} VIEW_NAME=$$$${mode}_$$$${view#*:} VIEW_SDC=$$$$sdc LANE_VIEW_MODE=$$$$mode \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(3)/views || exit 1; \
	done; done
endef
