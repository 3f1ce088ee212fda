# METAL-ONLY CHANGE OF THE HUNT LIMIT
# The function change is the patch set eco/hunt_limit/, applied after
# lowpower/ to a copy of the tree in build/hunt, whose RTL is synthesized as
# the reference of the change's equivalence proof. The layout change is a
# stage on the spare base's routed top, which runs in the power recovery's
# copy (make -C build/lp/tree hunt-layout) into build/sheratan_mru_hunt: the
# edit of eco/hunt_limit/metal_edit.tcl on the nearest spares, found first in
# a dry run, and routed as branches on M2 to M4 with every other wire held.
$(eval $(call patched_copy,hunt,build/hunt,lowpower eco/hunt_limit))

.PHONY: hunt-synth

hunt-synth: hunt-tree
	$(MAKE) --no-print-directory -C build/hunt/tree synth-sheratan_mru

HUNT_EDIT := eco/hunt_limit/metal_edit.tcl
# The new flop joins bit 12's clock leaf and goes into the chain after it, so the next flop's scan
# input takes its QN.
HUNT_EDIT_VARS = METAL_CLOCK_REFERENCE='u_deskew.hunt_timer[12]$$$$_DFFE_PP_' METAL_NET_PREFIX=hunt_ \
	METAL_SCAN_LINK=hunt_qn13
HUNT := build/sheratan_mru_hunt
$(eval $(call metal_change_rules,HUNT,hunt,$(HUNT),$(sheratan_mru_SPARE_RESULTS),$(HUNT_EDIT),HUNT_EDIT_VARS,hunt_*,5_7_metal_edit 5_8_metal_db))

# OWN CHECKS OF THE CHANGE
# The spare base's checks on the changed top, with the partition of the spare base: those of the
# RTL and the bench in the patched copy (reset, clock gates, the clock-offset run on the final
# netlists), those of the layout here. Flat timing holds the skew to 85 ps at SS and FF, and the
# new flop's clock leaf must lie at neither end of it. The bench's time-out case passes on the
# changed netlist and must fail on the spare base's.
HUNT_COPY := $(CURDIR)/../../hunt/tree
HUNT_CHECK_VARS = CHECKS_DIR=build/checks_hunt LANE_VIEWS_DIR=$(SPARE_LANE_VIEWS) \
	scan_def_mru_lane=$(mru_lane_SPARE_RESULTS)/6_final.def scan_def_sheratan_mru=$(HUNT_RESULTS)/6_final.def \
	vt_def_mru_lane=$(mru_lane_SPARE_RESULTS)/6_final.def vt_def_sheratan_mru=$(HUNT_RESULTS)/6_final.def \
	floorplan_placed_mru_lane=$(mru_lane_SPARE_RESULTS)/6_final.def floorplan_placed_sheratan_mru=$(HUNT_RESULTS)/6_final.def \
	mru_lane_HANDOFF_DB=$(mru_lane_SPARE_RESULTS)/6_final.odb mru_lane_HANDOFF_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef \
	sheratan_mru_HANDOFF_DB=$(HUNT_RESULTS)/6_final.odb sheratan_mru_HANDOFF_SPEF=$(HUNT_RESULTS)/6_final.spef \
	GRAY_DEF=$(mru_lane_SPARE_RESULTS)/6_final.def GRAY_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef GRAY_STAGE=final \
	GRAY_TOP_NETLIST=$(HUNT_RESULTS)/6_final.v GRAY_TOP_SPEF=$(HUNT_RESULTS)/6_final.spef \
	GRAY_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v GRAY_LANE_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef \
	GRAY_DIR=build/gray_hunt GRAY_REPORT=build/gray_hunt/gray_bus.rst \
	GATE_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v GATE_TOP_NETLIST=$(HUNT_RESULTS)/6_final.v \
	HANDOFF_DIR=build/handoff_hunt HANDOFF_SDC_WORK=build/handoff_sdc_hunt HANDOFF_LANE_VIEWS=$(SPARE_LANE_VIEWS) \
	FLAT_DIR=build/flat_hunt CLOCK_SKEW_LIMIT=85 FLAT_TOP_RESULTS=$(HUNT_RESULTS) FLAT_LANE_RESULTS=$(mru_lane_SPARE_RESULTS)
HUNT_BENCH_VARS = BENCH_LANE_NETLIST=$(CURDIR)/$(mru_lane_SPARE_RESULTS)/6_final.v
HUNT_NEW_FLOP := spare_g19_sdfh
HUNT_LAYOUT_RUN ?= metal change
HUNT_LAYOUT_COMMIT ?= working tree

.PHONY: hunt-checks hunt-timeout-fault
hunt-checks: hunt-layout
	@status=0; \
	for target in check-scan-mru_lane check-scan-sheratan_mru check-vt-mru_lane check-vt-sheratan_mru \
	    check-floorplan-sheratan_mru check-gates-mru_lane-netlist check-gates-sheratan_mru-netlist flat-timing \
	    handoff-sdc-check gray-report; do \
	  $(MAKE) --no-print-directory $$target $(HUNT_CHECK_VARS) GRAY_LAYOUT_RUN="$(HUNT_LAYOUT_RUN)" \
	    GRAY_LAYOUT_COMMIT="$(HUNT_LAYOUT_COMMIT)" || { echo "change: $$target FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -C $(HUNT_COPY) check-reset-mru_lane check-reset-sheratan_mru \
	  check-gates-mru_lane-rtl check-gates-sheratan_mru-rtl CHECKS_DIR=build/checks_hunt || status=1; \
	for test in clock_offset error_cause; do \
	  $(MAKE) --no-print-directory -C $(HUNT_COPY) bench-netlist BENCH_TEST=$$test $(HUNT_BENCH_VARS) \
	    BENCH_TOP_NETLIST=$(CURDIR)/$(HUNT_RESULTS)/6_final.v BENCH_DIR=build/bench_hunt || status=1; \
	done; \
	$(MAKE) --no-print-directory hunt-timeout-fault || status=1; \
	for corner in WC BC; do \
	  python3 scripts/clock_compare.py $(SPARE_FLAT_DIR)/tree_$$corner.tsv build/flat_hunt/tree_$$corner.tsv --corner $$corner \
	    --new-sinks '$(HUNT_NEW_FLOP)/*' --differences-only --leaf-of '$(HUNT_NEW_FLOP)/CLK' \
	    --skew-report build/flat_hunt/clock_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "change checks: FAIL"; exit 1; fi; echo "change checks: PASS"

# The patched bench's time-out case on the spare base's netlists, which keep the old limit
hunt-timeout-fault:
	@status=0; $(MAKE) --no-print-directory -C $(HUNT_COPY) bench-netlist BENCH_TEST=error_cause $(HUNT_BENCH_VARS) \
	  BENCH_TOP_NETLIST=$(CURDIR)/$(sheratan_mru_SPARE_RESULTS)/6_final.v BENCH_DIR=build/bench_hunt_fault \
	  > build/hunt_timeout_fault.log 2>&1 || status=$$?; \
	grep -m1 'before the hunt limit' build/hunt_timeout_fault.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'before the hunt limit' build/hunt_timeout_fault.log; then \
	  echo "hunt time-out fault: FAIL, the bench passed the old limit"; exit 1; fi; \
	echo "hunt time-out fault: PASS, the bench failed on the spare base's netlists"

# HAND-OFF OF RELEASE 1.4
# The spare partition with the changed top: their GDS, netlists and parasitics, LEF and a Liberty
# view for each mode and corner, each written in a session of its own, the hand-off constraints of
# both modes and the spare tables, in build/handoff_1_4/LEVEL/.
HUNT_HANDOFF := build/handoff_1_4

.PHONY: hunt-handoff
hunt-handoff: $(HUNT_TOP_VIEWS)/sheratan_mru.lef $(SPARE_VIEWS) spares
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(HUNT_HANDOFF) HANDOFF_SDC_WORK=build/handoff_sdc_1_4 \
	  HANDOFF_LANE_VIEWS=$(SPARE_LANE_VIEWS) mru_lane_HANDOFF_DB=$(mru_lane_SPARE_RESULTS)/6_final.odb \
	  mru_lane_HANDOFF_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef sheratan_mru_HANDOFF_DB=$(HUNT_RESULTS)/6_final.odb \
	  sheratan_mru_HANDOFF_SPEF=$(HUNT_RESULTS)/6_final.spef
	cp $(SPARE_LANE_VIEWS)/mru_lane.lef $(SPARE_LANE_VIEWS)/mru_lane_*.lib $(HUNT_HANDOFF)/mru_lane/
	cp $(HUNT_TOP_VIEWS)/sheratan_mru.lef $(HUNT_TOP_VIEWS)/sheratan_mru_*.lib $(HUNT_HANDOFF)/sheratan_mru/
	for file in gds v spef; do \
	  cp $(mru_lane_SPARE_RESULTS)/6_final.$$file $(HUNT_HANDOFF)/mru_lane/mru_lane.$$file; \
	  cp $(HUNT_RESULTS)/6_final.$$file $(HUNT_HANDOFF)/sheratan_mru/sheratan_mru.$$file; \
	done
	cp build/mru_lane_spares/mru_lane.spares.csv $(HUNT_HANDOFF)/mru_lane/
	cp build/sheratan_mru_spares/sheratan_mru.spares.csv $(HUNT_HANDOFF)/sheratan_mru/
	ls -l $(HUNT_HANDOFF)/*

# RELEASE 1.4 FROM THE PROJECT'S ROOT
# The spare base and the change after the power recovery, in its copy of the tree: the layouts,
# the sign-off command on each configuration, whatever the other's verdict, and the project's own
# checks. The change's Gray report goes to runs/gray_bus_1_4.rst.
HUNT_SIGNOFF_NAMES := mru_lane_spares sheratan_mru_spares sheratan_mru_hunt
.PHONY: spares-signoff hunt-signoff release-1.4-handoff $(HUNT_SIGNOFF_NAMES:%=signoff-%)

$(HUNT_SIGNOFF_NAMES:%=signoff-%): signoff-%:
	$(call memory_gate,$*) signoff run signoff/$*.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$*

spares-signoff: lp-layout lp-design
	$(MAKE) --no-print-directory -C build/lp/tree spares
	-$(MAKE) --no-print-directory signoff-mru_lane_spares
	-$(MAKE) --no-print-directory signoff-sheratan_mru_spares
	status=0; \
	$(own_check) spares_checks -- $(MAKE) --no-print-directory -C build/lp/tree spares-checks \
	  SPARE_LAYOUT_RUN="$(SIGNOFF_RUN)" SPARE_LAYOUT_COMMIT=$$(git rev-parse --short HEAD) || status=1; \
	$(own_check) spares_clock_arrival --figure 'largest difference' -- \
	  $(MAKE) --no-print-directory -C build/lp/tree spares-clock-arrival || status=1; \
	$(own_check) lane_clock -- $(MAKE) --no-print-directory -C build/lp/tree check-lane-clock check-lane-clock-fault \
	  LANE_CLOCK_DIR=build/lane_clock_spares || status=1; \
	exit $$status

hunt-signoff: hunt-tree hunt-design hunt-synth
	$(MAKE) --no-print-directory -C build/lp/tree hunt-layout
	-$(MAKE) --no-print-directory signoff-sheratan_mru_hunt
	$(own_check) hunt_checks -- $(MAKE) --no-print-directory -C build/lp/tree hunt-checks \
	  HUNT_LAYOUT_RUN="$(SIGNOFF_RUN)" HUNT_LAYOUT_COMMIT=$$(git rev-parse --short HEAD)
	cp build/lp/build/gray_hunt/gray_bus.rst runs/gray_bus_1_4.rst

# Release 1.4's sign-off figures against those of its release run, for a later
# release that rebuilds it
.PHONY: release-1.4-figures
release-1.4-figures:
	python3 scripts/compare_figures.py --record runs/release_1_4.csv \
	  $(foreach name,$(HUNT_SIGNOFF_NAMES),$(name)=build/signoff/$(name)/report.json)

release-1.4-handoff:
	$(MAKE) --no-print-directory -C build/lp/tree hunt-handoff

# LAYOUT PICTURES
# Both spare levels with their spares marked, and the changed top with the spares that the change
# uses and the nets that it changed marked, drawn from the final DEFs as the layout pictures are
picture_lefs = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
# $(call spare_picture,DEF,PICTURE,RESOLUTION,LEFS,CELLS,NETS)
spare_picture = QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(3) DEF_IN=$(1) PICTURE=$(2) \
	PICTURE_LEFS="$(picture_lefs) $(4)" PICTURE_HIGHLIGHT="$(5)" PICTURE_HIGHLIGHT_NETS="$(6)" \
	openroad -no_init -no_splash -exit flow/scripts/eco_picture.tcl
HUNT_PICTURE_NETS = hunt_* $(shell python3 -c "import json, sys; print(' '.join(sorted({entry['parent'] for entry in json.load(open(sys.argv[1]))['branches'].values()})))" $(HUNT)/branches.json 2>/dev/null)

.PHONY: release-1.4-pictures
release-1.4-pictures: $(HUNT_RESULTS)/6_final.gds
	mkdir -p build/pictures_1_4
	$(call spare_picture,$(mru_lane_SPARE_RESULTS)/6_final.def,build/pictures_1_4/mru_lane_spares.png,$(mru_lane_PICTURE_RESOLUTION),,spare_*)
	$(call spare_picture,$(sheratan_mru_SPARE_RESULTS)/6_final.def,build/pictures_1_4/sheratan_mru_spares.png,$(sheratan_mru_PICTURE_RESOLUTION),$(ASAP7_MACRO_LEFS) $(SPARE_LANE_VIEWS)/mru_lane.lef,spare_*)
	$(call spare_picture,$(HUNT_RESULTS)/6_final.def,build/pictures_1_4/sheratan_mru_hunt.png,$(sheratan_mru_PICTURE_RESOLUTION),$(ASAP7_MACRO_LEFS) $(SPARE_LANE_VIEWS)/mru_lane.lef,$(shell grep -o 'spare_g[0-9]*_[a-z0-9]*' $(HUNT)/edit.log 2>/dev/null | sort -u),$(HUNT_PICTURE_NETS))

# The pictures of release 1.4 into runs/, from the power recovery's copy
.PHONY: pictures-1.4
pictures-1.4:
	$(MAKE) --no-print-directory -C build/lp/tree release-1.4-pictures
	cp build/lp/build/pictures_1_4/mru_lane_spares.png build/lp/build/pictures_1_4/sheratan_mru_spares.png \
	  build/lp/build/pictures_1_4/sheratan_mru_hunt.png runs/
