# COMPACT DERIVATIVE
# Release 1.5 is release 1.4's function with each weight memory built of two
# 256x64 halves and a shorter top. The patches under compact/ follow those of
# the power recovery, the hunt limit and the memory hold in a copy of the tree
# in build/compact.
# Only the top is laid out again: it reads the spare partition of release 1.4,
# as the power recovery's copy builds it, and its spares go in after the
# clock tree (flow/scripts/spare_groups.tcl in the copy).
$(eval $(call patched_copy,compact,build/compact,lowpower eco/hunt_limit eco/memory_hold compact))

COMPACT_COPY := build/compact/tree
COMPACT_LANE := $(CURDIR)/build/lp/build/mru_lane_spares
COMPACT_LANE_RESULTS := $(COMPACT_LANE)/results/asap7/mru_lane/base
COMPACT_RESULTS := build/sheratan_mru/results/asap7/sheratan_mru/base
COMPACT_FLOW_VARS = LANE_VIEWS_DIR=$(COMPACT_LANE)/views

.PHONY: compact-synth compact-layout compact-bump-points compact-spares compact-checks compact-signoff \
	compact-handoff compact-pictures release-1.5-figures signoff-sheratan_mru_compact

compact-synth: compact-tree
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) synth-sheratan_mru

# The spare partition and its views come from the power recovery's copy.
compact-layout: compact-tree
	$(MAKE) --no-print-directory -C build/lp/tree spares-mru_lane spare-views
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) gds-sheratan_mru $(COMPACT_FLOW_VARS)

# Supply bumps on the derivative's M9 straps, for its configuration's power sources
compact-bump-points: compact-tree
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) bump-points $(COMPACT_FLOW_VARS)

# SPARES
# The spare table of the final layout, with the distance from every logic cell of the top to its
# nearest group, and the layers of every tie net, which must stay on M1 to M3.
COMPACT_SPARES := build/compact/build/spares
COMPACT_SPARE_LEFS := $(ASAP7_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef \
	$(COMPACT_LANE)/views/mru_lane.lef

compact-spares:
	@$(call needs,$(COMPACT_COPY)/$(COMPACT_RESULTS)/6_final.def)
	mkdir -p $(COMPACT_SPARES)
	python3 scripts/spare_table.py --def $(COMPACT_COPY)/$(COMPACT_RESULTS)/6_final.def --lef $(COMPACT_SPARE_LEFS) \
	  --level sheratan_mru --reach 30 --table $(COMPACT_SPARES)/sheratan_mru.spares.csv \
	  > $(COMPACT_SPARES)/spare_table.log || { cat $(COMPACT_SPARES)/spare_table.log; exit 1; }
	cat $(COMPACT_SPARES)/spare_table.log
	python3 scripts/net_layers.py $(COMPACT_COPY)/$(COMPACT_RESULTS)/6_final.def --nets 'spare_*_tie*' \
	  --layers M1 M2 M3

# OWN CHECKS
# Release 1.4's checks on the derivative's top with the spare partition, each in the copy, whose
# scripts know the 256x64 halves: reset with the clock gates, scan and the floorplan with the
# spares exempt, SLVT, the clock gates of both netlists, flat timing in both modes at SS and FF with
# the specification's skew and insertion limits, the hand-off constraint check, the Gray report,
# the spares, and the clock-offset and error cause runs on the final netlists. compact-clock-skew
# then holds flat timing's tree to the project's 85 ps at SS and FF.
COMPACT_CHECK_VARS = $(COMPACT_FLOW_VARS) CHECKS_DIR=build/checks_compact \
	scan_def_mru_lane=$(COMPACT_LANE_RESULTS)/6_final.def scan_def_sheratan_mru=$(COMPACT_RESULTS)/6_final.def \
	vt_def_mru_lane=$(COMPACT_LANE_RESULTS)/6_final.def vt_def_sheratan_mru=$(COMPACT_RESULTS)/6_final.def \
	vt_options_sheratan_mru="--lef $(ASAP7_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef \
	  $(COMPACT_LANE)/views/mru_lane.lef --block mru_lane=$(COMPACT_LANE_RESULTS)/6_final.def" \
	floorplan_placed_sheratan_mru=$(COMPACT_RESULTS)/6_final.def \
	mru_lane_HANDOFF_DB=$(COMPACT_LANE_RESULTS)/6_final.odb mru_lane_HANDOFF_SPEF=$(COMPACT_LANE_RESULTS)/6_final.spef \
	GRAY_DEF=$(COMPACT_LANE_RESULTS)/6_final.def GRAY_SPEF=$(COMPACT_LANE_RESULTS)/6_final.spef GRAY_STAGE=final \
	GRAY_TOP_NETLIST=$(COMPACT_RESULTS)/6_final.v GRAY_TOP_SPEF=$(COMPACT_RESULTS)/6_final.spef \
	GRAY_LANE_NETLIST=$(COMPACT_LANE_RESULTS)/6_final.v GRAY_LANE_SPEF=$(COMPACT_LANE_RESULTS)/6_final.spef \
	GRAY_DIR=build/gray_compact GRAY_REPORT=build/gray_compact/gray_bus.rst \
	GATE_LANE_NETLIST=$(COMPACT_LANE_RESULTS)/6_final.v GATE_TOP_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	HANDOFF_DIR=build/handoff_compact HANDOFF_SDC_WORK=build/handoff_sdc_compact HANDOFF_LANE_VIEWS=$(COMPACT_LANE)/views \
	BENCH_LANE_NETLIST=$(COMPACT_LANE_RESULTS)/6_final.v BENCH_TOP_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	BENCH_DIR=build/bench_compact FLAT_DIR=build/flat_compact CLOCK_SKEW_LIMIT=100 \
	FLAT_TOP_RESULTS=$(COMPACT_RESULTS) FLAT_LANE_RESULTS=$(COMPACT_LANE_RESULTS)
COMPACT_LAYOUT_RUN ?= compact derivative
COMPACT_LAYOUT_COMMIT ?= working tree
COMPACT_CHECK_TARGETS := check-reset-sheratan_mru check-gates-sheratan_mru-rtl check-scan-mru_lane check-scan-sheratan_mru \
	check-vt-sheratan_mru check-floorplan-sheratan_mru check-gates-mru_lane-netlist check-gates-sheratan_mru-netlist \
	flat-timing handoff-sdc-check gray-report

compact-checks:
	@status=0; \
	for target in $(COMPACT_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -C $(COMPACT_COPY) $$target $(COMPACT_CHECK_VARS) GRAY_LAYOUT_RUN="$(COMPACT_LAYOUT_RUN)" \
	    GRAY_LAYOUT_COMMIT="$(COMPACT_LAYOUT_COMMIT)" || { echo "compact: $$target FAIL"; status=1; }; \
	done; \
	for test in clock_offset error_cause; do \
	  $(MAKE) --no-print-directory -C $(COMPACT_COPY) bench-netlist BENCH_TEST=$$test $(COMPACT_CHECK_VARS) \
	    || { echo "compact: bench-netlist $$test FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory compact-spares || { echo "compact: spares FAIL"; status=1; }; \
	$(MAKE) --no-print-directory memory-reset MEMORY_RESET_TREE=$(compact_TREE) MEMORY_RESET_DIR=build/memory_reset_compact \
	  || { echo "compact: memory-reset FAIL"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "compact derivative checks: FAIL"; exit 1; fi; echo "compact derivative checks: PASS"

COMPACT_SKEW_LIMIT := 85

.PHONY: compact-clock-skew
compact-clock-skew:
	@status=0; \
	for corner in WC BC; do \
	  python3 scripts/clock_skew.py build/compact/build/flat_compact/tree_$$corner.tsv --corner $$corner \
	    --insertion-limit $(CLOCK_INSERTION_LIMIT) --skew-limit $(COMPACT_SKEW_LIMIT) \
	    > build/compact/build/flat_compact/skew_$$corner.txt || status=1; \
	  grep -E '^clock [A-Z]+: (skew|latest)' build/compact/build/flat_compact/skew_$$corner.txt; \
	  grep -q '^clock check: PASS$$' build/compact/build/flat_compact/skew_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "compact clock skew: FAIL (limit $(COMPACT_SKEW_LIMIT) ps)"; exit 1; fi; \
	echo "compact clock skew: PASS (limit $(COMPACT_SKEW_LIMIT) ps)"

# SIGN-OFF
# The derivative's top after the spare partition's sign-off, whose run its levels check reads,
# then its own checks. The Gray report goes to runs/gray_bus_1_5.rst.
signoff-sheratan_mru_compact:
	$(call memory_gate,sheratan_mru_compact) signoff run signoff/sheratan_mru_compact.toml -j $(NUM_CORES) \
	  $(SIGNOFF_FLAGS) --out build/signoff/sheratan_mru_compact

compact-signoff: compact-design compact-layout
	-$(MAKE) --no-print-directory signoff-sheratan_mru_compact
	status=0; \
	$(own_check) compact_checks -- $(MAKE) --no-print-directory compact-checks \
	  COMPACT_LAYOUT_RUN="$(SIGNOFF_RUN)" COMPACT_LAYOUT_COMMIT=$$(git rev-parse --short HEAD) || status=1; \
	$(own_check) compact_clock_skew --figure 'clock (WC|BC): skew' -- \
	  $(MAKE) --no-print-directory compact-clock-skew || status=1; \
	cp build/compact/build/gray_compact/gray_bus.rst runs/gray_bus_1_5.rst || status=1; \
	exit $$status

# HAND-OFF
# The derivative's top and the spare partition: GDS, netlists and parasitics, LEF and a Liberty
# view for each mode and corner, each written in a session of its own, the hand-off constraints of
# both modes and the spare tables, in build/compact/build/handoff_1_5/LEVEL/.
COMPACT_HANDOFF := build/compact/build/handoff_1_5

compact-handoff: compact-layout
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) abstract-sheratan_mru $(COMPACT_FLOW_VARS)
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) handoff-sdc $(COMPACT_CHECK_VARS) HANDOFF_DIR=build/handoff_1_5 \
	  HANDOFF_SDC_WORK=build/handoff_sdc_1_5
	mkdir -p $(COMPACT_HANDOFF)/mru_lane $(COMPACT_HANDOFF)/sheratan_mru
	cp $(COMPACT_LANE)/views/mru_lane.lef $(COMPACT_LANE)/views/mru_lane_*.lib $(COMPACT_HANDOFF)/mru_lane/
	cp build/compact/build/sheratan_mru/views/sheratan_mru.lef build/compact/build/sheratan_mru/views/sheratan_mru_*.lib \
	  $(COMPACT_HANDOFF)/sheratan_mru/
	for file in gds v spef; do \
	  cp $(COMPACT_LANE_RESULTS)/6_final.$$file $(COMPACT_HANDOFF)/mru_lane/mru_lane.$$file; \
	  cp $(COMPACT_COPY)/$(COMPACT_RESULTS)/6_final.$$file $(COMPACT_HANDOFF)/sheratan_mru/sheratan_mru.$$file; \
	done
	cp $(COMPACT_LANE)/mru_lane.spares.csv $(COMPACT_HANDOFF)/mru_lane/
	cp $(COMPACT_SPARES)/sheratan_mru.spares.csv $(COMPACT_HANDOFF)/sheratan_mru/
	ls -l $(COMPACT_HANDOFF)/*

# LAYOUT PICTURE
# The derivative's top with its weight memory halves and spares marked
compact-pictures:
	@$(call needs,$(COMPACT_COPY)/$(COMPACT_RESULTS)/6_final.def)
	$(call spare_picture,$(COMPACT_COPY)/$(COMPACT_RESULTS)/6_final.def,runs/sheratan_mru_compact.png,$(sheratan_mru_PICTURE_RESOLUTION),$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_32x46.lef $(COMPACT_LANE)/views/mru_lane.lef,spare_* *u_macro_low *u_macro_high)

# Release 1.5's sign-off figures against those of its release run
release-1.5-figures:
	python3 scripts/compare_figures.py --record runs/release_1_5.csv \
	  sheratan_mru_compact=build/signoff/sheratan_mru_compact/report.json

# One check of the copy alone, such as compact-check-flat-timing
compact-check-%:
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) $* $(COMPACT_CHECK_VARS) GRAY_LAYOUT_RUN="$(COMPACT_LAYOUT_RUN)" \
	  GRAY_LAYOUT_COMMIT="$(COMPACT_LAYOUT_COMMIT)"

# WORST PATHS BY CLASS
# The copy's record of the derivative's top with the spare partition, as runs/worst_paths_1_5.rst;
# WORST_LAYOUT_RUNS and WORST_LAYOUT_COMMIT must name the layouts.
.PHONY: compact-worst-paths
compact-worst-paths:
	$(MAKE) --no-print-directory -C $(COMPACT_COPY) worst-paths $(COMPACT_FLOW_VARS) HANDOFF_DIR=build/handoff_compact \
	  WORST_LANE_RESULTS=$(COMPACT_LANE_RESULTS) WORST_TOP_RESULTS=$(COMPACT_RESULTS) WORST_LANE_VIEWS=$(COMPACT_LANE)/views \
	  WORST_LAYOUT_RUNS="$(WORST_LAYOUT_RUNS)" WORST_LAYOUT_COMMIT="$(WORST_LAYOUT_COMMIT)"
	cp $(COMPACT_COPY)/runs/worst_paths.rst runs/worst_paths_1_5.rst
