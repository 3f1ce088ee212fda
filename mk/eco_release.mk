# OWN CHECKS ON THE ECO DATABASE
# The project's checks of the top, on the ECO's layout with the partition's
# 1.0 layout. Each runs in a make of its own, with the top's results folder
# pointed at the ECO's and the ECO's GDS taken as built, so that no rule of
# the 1.0 flow runs there. The reset check reads the patched RTL, and the
# netlist bench the patched testbench and cases.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF := signoff/sheratan_mru_$(ECO).toml
eco_make = $(MAKE) --no-print-directory -o $(ECO_RESULTS)/6_final.gds sheratan_mru_RESULTS=$(ECO_RESULTS) \
	HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SDC_WORK=$(ECO_DIR)/handoff_sdc HANDOFF_LEVELS=sheratan_mru \
	HANDOFF_CONSTRAINTS=$(ECO_TREE)/constraints

.PHONY: eco-checks eco-handoff eco-signoff eco-views

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-reset-sheratan_mru CHECK_SOURCE=$(ECO_TREE) CHECKS_DIR=$(ECO_CHECKS_DIR) || status=1; \
	$(MAKE) --no-print-directory check-scan-sheratan_mru CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_STAGE=eco \
	  scan_def_sheratan_mru=$(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory check-vt-sheratan_mru CHECKS_DIR=$(ECO_CHECKS_DIR) VT_STAGE=eco \
	  vt_def_sheratan_mru=$(ECO_RESULTS)/6_final.def || status=1; \
	$(eco_make) flat-timing FLAT_DIR=$(ECO_DIR)/flat || status=1; \
	$(eco_make) handoff-sdc-check || status=1; \
	$(MAKE) --no-print-directory bench-netlist BENCH_TOP_NETLIST=$(ECO_RESULTS)/6_final.v BENCH_DIR=$(ECO_DIR)/bench \
	  BENCH_TB=$(ECO_TREE)/tb/mru_tb.sv BENCH_PLUSARGS=+cases=$(ECO_TREE)/tests/cases/ || status=1; \
	$(MAKE) --no-print-directory gray-report GRAY_TOP_NETLIST=$(ECO_RESULTS)/6_final.v GRAY_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	  GRAY_DIR=$(ECO_DIR)/gray GRAY_REPORT=$(ECO_DIR)/gray_bus.rst GRAY_LAYOUT_RUN="$(SIGNOFF_RUN)" \
	  GRAY_LAYOUT_COMMIT=$$(git rev-parse --short HEAD) || status=1; \
	if [ $$status -ne 0 ]; then echo "ECO checks: FAIL"; exit 1; fi; echo "ECO checks: PASS"

# HAND-OFF OF THE ECO
# The top's views from the ECO's database, each timing view in a session of
# its own as for 1.0, and the partition's 1.0 views unchanged.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_TOP_HANDOFF := $(addprefix $(ECO_HANDOFF_DIR)/sheratan_mru/,sheratan_mru.gds sheratan_mru.lef \
	$(VIEW_LIBS:%=sheratan_mru_%.lib) sheratan_mru.v sheratan_mru.spef sheratan_mru.func.sdc sheratan_mru.shift.sdc)

eco-views: $(ECO_RESULTS)/6_final.gds
	for mode in $(VIEW_MODES); do for view in WC:slow TC:typical BC:fast; do \
	  sdc=$$([ $$mode = func ] || echo constraints/sheratan_mru.$$mode.sdc); \
	  $(ECO_FLOW) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${mode}_$${view#*:} \
	    CORNERS=$${view%:*} VIEW_NAME=$${mode}_$${view#*:} VIEW_SDC=$$sdc LANE_VIEW_MODE=$$mode \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(ECO_DIR)/views || exit 1; \
	done; done

eco-handoff: eco-views
	$(eco_make) $(ECO_HANDOFF_DIR)/sheratan_mru/sheratan_mru.func.sdc $(ECO_HANDOFF_DIR)/sheratan_mru/sheratan_mru.shift.sdc
	mkdir -p $(ECO_HANDOFF_DIR)/sheratan_mru $(ECO_HANDOFF_DIR)/mru_lane
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF_DIR)/sheratan_mru/sheratan_mru.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF_DIR)/sheratan_mru/sheratan_mru.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_HANDOFF_DIR)/sheratan_mru/sheratan_mru.spef
	cp $(ECO_DIR)/views/sheratan_mru.lef $(ECO_DIR)/views/sheratan_mru_*.lib $(ECO_HANDOFF_DIR)/sheratan_mru/
	$(MAKE) --no-print-directory handoff-mru_lane
	cp $(mru_lane_HANDOFF) $(ECO_HANDOFF_DIR)/mru_lane/
	ls -l $(ECO_TOP_HANDOFF) $(ECO_HANDOFF_DIR)/mru_lane

# SIGN-OFF OF THE ECO
# The ECO's layout, the sign-off command on it with the partition's 1.0 views,
# and the project's own checks
eco-signoff:
	$(MAKE) --no-print-directory eco-layout eco-design
	-$(call memory_gate,sheratan_mru_$(ECO)) signoff run $(ECO_SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/sheratan_mru_$(ECO)
	$(own_check) eco_checks -- $(MAKE) --no-print-directory eco-checks

# FIGURES OF RELEASE 1.0
# A rebuilt 1.0 must give every figure of the release-1 run, to the record's precision.
release-1.0-figures:
	python3 scripts/compare_figures.py --record runs/release_1.csv \
	  mru_lane=build/signoff/mru_lane/report.json sheratan_mru=build/signoff/sheratan_mru/report.json

# FIGURES OF RELEASE 1.1
# The rebuilt ECO's top and the 1.0 partition under it must give every figure of the
# release-1.1 run.
release-1.1-figures:
	python3 scripts/compare_figures.py --record runs/release_1_1.csv \
	  mru_lane=build/signoff/mru_lane/report.json sheratan_mru_error_cause=build/signoff/sheratan_mru_error_cause/report.json

.PHONY: release-1.0-figures release-1.1-figures

# LAYOUT PICTURE OF THE ECO
# The top's final layout with the ECO's cells highlighted: the new cone's
# gates and buffers (eco_*) and the patch's flops.
ECO_PICTURE_CELLS := eco_* lane_reset_watch* u_deskew.cause* u_deskew.reset_age* u_lane_reset_seen_sync*

runs/sheratan_mru_$(ECO).png: $(ECO_RESULTS)/6_final.gds flow/scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(sheratan_mru_PICTURE_RESOLUTION) DEF_IN=$(ECO_RESULTS)/6_final.def PICTURE=$@ \
	PICTURE_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(sheratan_mru_PICTURE_LEFS)" \
	PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" openroad -no_init -no_splash -exit flow/scripts/eco_picture.tcl

eco-picture: runs/sheratan_mru_$(ECO).png

.PHONY: eco-picture
