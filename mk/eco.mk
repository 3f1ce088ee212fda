# FUNCTIONAL ECO ON THE SIGNED-OFF TOP
# Release 1.0 stays as it is. Every change that an ECO needs is a patch
# under eco/NAME/, applied in name order to a copy of the tracked files in
# build/eco/NAME/tree. The copy's RTL is synthesized like the top, and the
# ECO stage brings the changed registers' cones into the top's routed 1.0
# database.
ECO ?= error_cause
ECO_DIR ?= build/eco/$(ECO)
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES := $(shell git ls-files rtl model tb tests designs constraints 2>/dev/null)

.PHONY: eco-tree eco-synth

# PATCHED COPY
# A fresh copy each time, so that a patch never applies twice.
$(ECO_DIR)/tree.stamp: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(ECO_TREE) && sha256sum rtl/*.v constraints/*.sdc > ../rtl.sums.new
	cmp -s $(ECO_DIR)/rtl.sums.new $(ECO_DIR)/rtl.sums || mv $(ECO_DIR)/rtl.sums.new $(ECO_DIR)/rtl.sums
	rm -f $(ECO_DIR)/rtl.sums.new
	touch $@

# The copy's RTL and constraints, whose sums change only with their content, so that a change
# to the bench alone synthesizes nothing again
$(ECO_DIR)/rtl.sums: $(ECO_DIR)/tree.stamp

eco-tree: $(ECO_DIR)/tree.stamp

# SYNTHESIS OF THE PATCHED TOP
# Same script, libraries and settings as the top of release 1.0.
ECO_RTL = $(addprefix $(ECO_TREE)/,$(sheratan_mru_RTL))

$(ECO_DIR)/synth/sheratan_mru.v: $(ECO_DIR)/rtl.sums tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=sheratan_mru \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_LIBS="$(ASAP7_SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(sheratan_mru_MACRO_LIBS)" \
	SYNTH_PARAMETERS="$(sheratan_mru_PARAMETERS)" \
	SYNTH_BLACKBOXES="$(sheratan_mru_BLACKBOXES)" \
	SYNTH_RTL="$(ECO_RTL)" \
	SYNTH_SDC=$(ECO_TREE)/constraints/sheratan_mru.func.sdc \
	$(call SYNTHESIS,$(@D)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	tail -4 $(@D)/synth.log

eco-synth: $(ECO_DIR)/synth/sheratan_mru.v

# DESIGN DESCRIPTION OF THE PATCHED COPY
# The sign-off command runs from the project's root, where the locked 1.0
# RTL stands, so the copy's description names its files by their path in the
# copy, and every bench run reads the copy's cases.
$(ECO_DIR)/design.json: $(ECO_DIR)/tree.stamp
	python3 scripts/eco_design.py $(ECO_TREE)/designs/sheratan_mru.json --tree $(ECO_TREE) --out $@

eco-design: $(ECO_DIR)/design.json

.PHONY: eco-design

# ECO LAYOUT
# The plan names the patched netlist's changed registers and the cells that
# bring their new cones into the routed database of release 1.0. The stage
# applies it to a copy of that database, which is only read, and hands the
# result to the stock flow's final report and GDS steps in the ECO's own
# results folder. Release 1.0 is built when it is missing, and never again
# when it stands, since it is signed off: no rule here names its files as
# prerequisites, because make would remake an order-only one too.
ECO_RESULTS := $(ECO_DIR)/results/asap7/sheratan_mru/base
ECO_START := $(sheratan_mru_RESULTS)/6_final.gds
ECO_LEFS := $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef $(LANE_VIEWS_DIR)/mru_lane.lef
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/sheratan_mru/config.mk \
	WORK_HOME=$(ECO_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	LANE_VIEWS_DIR=$(LANE_VIEWS_DIR) \
	$(ROUTER_FLOW_VARS)

.PHONY: eco-plan eco-layout

$(ECO_DIR)/plan.tcl: $(ECO_DIR)/synth/sheratan_mru.v scripts/eco_plan.py
	test -f $(ECO_START) || $(MAKE) --no-print-directory gds-sheratan_mru
	python3 scripts/eco_plan.py --start build/sheratan_mru/synth/sheratan_mru.v --patched $< \
	  --routed $(sheratan_mru_RESULTS)/6_final.v --liberty $(ASAP7_SLOW_LIBS) --lef $(ECO_LEFS) \
	  --plan $@.part > $(ECO_DIR)/plan.log 2>&1 || (cat $(ECO_DIR)/plan.log; exit 1)
	mv $@.part $@
	cat $(ECO_DIR)/plan.log

eco-plan: $(ECO_DIR)/plan.tcl

# The stage writes the flow's 6_1_fill.odb last, so a run that stops leaves
# none. Its constraints come from the patched copy of the tree. New paths
# are repaired to about the setup slack that release 1.0 met at its final
# report (18.8 ps), so that the ECO costs the release none of its margin.
ECO_SETUP_MARGIN ?= 20
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/plan.tcl flow/scripts/eco_patch.tcl
	rm -rf $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects
	mkdir -p $(ECO_RESULTS)
	$(ECO_FLOW) run RUN_SCRIPT=flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=5_5_eco_patch \
	  ECO_START_DB=$(sheratan_mru_RESULTS)/6_final.odb ECO_PLAN=$(ECO_DIR)/plan.tcl \
	  ECO_FROZEN_EXCEPT=$(ECO_DIR)/frozen_except.toml ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  LEVEL_SDC=$(ECO_TREE)/constraints/sheratan_mru.func.sdc \
	  ECO_SDC=$(ECO_TREE)/constraints/sheratan_mru.shift.sdc LANE_VIEW_MODE=shift \
	  > $(ECO_DIR)/eco_patch.log 2>&1 || true
	test -s $@ || (tail -30 $(ECO_DIR)/eco_patch.log; exit 1)
	sed -n '/^ECO figures/,$$p' $(ECO_DIR)/eco_patch.log

# Final report and GDS of the stock flow, as for release 1.0. The GDS stands
# only once the sign-off command proves the ECO's netlist equal to the patched
# RTL.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(ECO_DIR)/design.json
	rm -f $(addprefix $(ECO_RESULTS)/,6_final.* 6_1_merged.gds)
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	signoff run $(ECO_SIGNOFF) --only equiv -j $(NUM_CORES) --out build/signoff/eco_equiv > $(ECO_DIR)/equiv.log 2>&1 \
	  && python3 scripts/checks_passed.py build/signoff/eco_equiv/report.json equiv \
	  || (tail -20 $(ECO_DIR)/equiv.log; rm -f $@; exit 1)

eco-layout: $(ECO_RESULTS)/6_final.gds
