# METAL-ONLY REPAIR OF THE MEMORY HOLD
# Release 1.4.1 repairs release 1.4: the memory enables took the reset
# synchronizer's asynchronous assertion. The function change is the patch set
# eco/memory_hold/, applied after lowpower/ and eco/hunt_limit/ to a copy of
# the tree in build/memhold, whose RTL is synthesized as the reference of the
# repair's equivalence proof. The layout change is a stage on release 1.4's
# routed top, which runs in the power recovery's copy (make -C build/lp/tree
# memhold-layout) into build/sheratan_mru_memhold: the edit of
# eco/memory_hold/metal_edit.tcl on the nearest spares, found first in a dry
# run, and routed as branches on M2 to M4 with every other wire held.
$(eval $(call patched_copy,memhold,build/memhold,lowpower eco/hunt_limit eco/memory_hold))

.PHONY: memhold-synth

memhold-synth: memhold-tree
	$(MAKE) --no-print-directory -C build/memhold/tree synth-sheratan_mru

MEMHOLD_EDIT := eco/memory_hold/metal_edit.tcl
# The new flop joins the clock leaf of the reset pipeline's first stage, and is on no chain.
MEMHOLD_EDIT_VARS = METAL_CLOCK_REFERENCE='u_reset_ctrl.common_stage$$$$_DFF_P_' METAL_NET_PREFIX=memory_hold_
MEMHOLD := build/sheratan_mru_memhold
MEMHOLD_START := $(HUNT_RESULTS)
$(eval $(call metal_change_rules,MEMHOLD,memhold,$(MEMHOLD),$(MEMHOLD_START),$(MEMHOLD_EDIT),MEMHOLD_EDIT_VARS,memory_hold_*,5_9_metal_edit 5_10_metal_db))

# The spare flops that the edit takes, which stay out of the chains
$(MEMHOLD)/held_out.txt: $(MEMHOLD)/edited.def
	sed -n 's/^ *flop *SDFH *\(spare_[A-Za-z0-9_]*\) .*/\1/p' $(MEMHOLD)/edit.log > $@.part
	test -s $@.part
	mv $@.part $@

$(MEMHOLD_RESULTS)/6_final.gds: $(MEMHOLD)/held_out.txt

# OWN CHECKS OF THE REPAIR
# Release 1.4's checks on the repaired top with the spare partition: those of the RTL and the
# bench in the patched copy (reset, clock gates, the memory reset test, the clock-offset and error
# cause runs on the final netlists), those of the layout here. The new flop is held out of the
# chains by name, and the scan check must fail without that list. Flat timing holds the skew to
# 85 ps at SS and FF, and the new flop's clock leaf must lie at neither end of it.
MEMHOLD_COPY := $(CURDIR)/../../memhold/tree
MEMHOLD_CHECK_VARS = CHECKS_DIR=build/checks_memhold LANE_VIEWS_DIR=$(SPARE_LANE_VIEWS) \
	SCAN_HELD_OUT_sheratan_mru=$(MEMHOLD)/held_out.txt \
	scan_def_mru_lane=$(mru_lane_SPARE_RESULTS)/6_final.def scan_def_sheratan_mru=$(MEMHOLD_RESULTS)/6_final.def \
	vt_def_mru_lane=$(mru_lane_SPARE_RESULTS)/6_final.def vt_def_sheratan_mru=$(MEMHOLD_RESULTS)/6_final.def \
	floorplan_placed_mru_lane=$(mru_lane_SPARE_RESULTS)/6_final.def floorplan_placed_sheratan_mru=$(MEMHOLD_RESULTS)/6_final.def \
	mru_lane_HANDOFF_DB=$(mru_lane_SPARE_RESULTS)/6_final.odb mru_lane_HANDOFF_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef \
	sheratan_mru_HANDOFF_DB=$(MEMHOLD_RESULTS)/6_final.odb sheratan_mru_HANDOFF_SPEF=$(MEMHOLD_RESULTS)/6_final.spef \
	GRAY_DEF=$(mru_lane_SPARE_RESULTS)/6_final.def GRAY_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef GRAY_STAGE=final \
	GRAY_TOP_NETLIST=$(MEMHOLD_RESULTS)/6_final.v GRAY_TOP_SPEF=$(MEMHOLD_RESULTS)/6_final.spef \
	GRAY_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v GRAY_LANE_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef \
	GRAY_DIR=build/gray_memhold GRAY_REPORT=build/gray_memhold/gray_bus.rst \
	GATE_LANE_NETLIST=$(mru_lane_SPARE_RESULTS)/6_final.v GATE_TOP_NETLIST=$(MEMHOLD_RESULTS)/6_final.v \
	HANDOFF_DIR=build/handoff_memhold HANDOFF_SDC_WORK=build/handoff_sdc_memhold HANDOFF_LANE_VIEWS=$(SPARE_LANE_VIEWS) \
	HANDOFF_CONSTRAINTS=$(MEMHOLD_COPY)/constraints \
	FLAT_DIR=build/flat_memhold CLOCK_SKEW_LIMIT=85 \
	FLAT_PATHS_TO='*/ce_in *.u_clock_gate.u_icg/ENA' FLAT_TOP_RESULTS=$(MEMHOLD_RESULTS) FLAT_LANE_RESULTS=$(mru_lane_SPARE_RESULTS)
MEMHOLD_BENCH_VARS = BENCH_LANE_NETLIST=$(CURDIR)/$(mru_lane_SPARE_RESULTS)/6_final.v \
	SCAN_HELD_OUT_sheratan_mru=$(CURDIR)/$(MEMHOLD)/held_out.txt
MEMHOLD_LAYOUT_RUN ?= metal repair
MEMHOLD_LAYOUT_COMMIT ?= working tree

.PHONY: memhold-checks memhold-held-out-fault
memhold-checks: memhold-layout
	@status=0; new_flop=$$(cat $(MEMHOLD)/held_out.txt); \
	for target in check-scan-mru_lane check-scan-sheratan_mru check-vt-mru_lane check-vt-sheratan_mru \
	    check-floorplan-sheratan_mru check-gates-mru_lane-netlist check-gates-sheratan_mru-netlist flat-timing \
	    handoff-sdc-check gray-report; do \
	  $(MAKE) --no-print-directory $$target $(MEMHOLD_CHECK_VARS) GRAY_LAYOUT_RUN="$(MEMHOLD_LAYOUT_RUN)" \
	    GRAY_LAYOUT_COMMIT="$(MEMHOLD_LAYOUT_COMMIT)" || { echo "repair: $$target FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory memhold-held-out-fault || status=1; \
	$(MAKE) --no-print-directory -C $(MEMHOLD_COPY) check-reset-mru_lane check-reset-sheratan_mru \
	  check-gates-mru_lane-rtl check-gates-sheratan_mru-rtl CHECKS_DIR=build/checks_memhold || status=1; \
	for test in clock_offset error_cause; do \
	  $(MAKE) --no-print-directory -C $(MEMHOLD_COPY) bench-netlist BENCH_TEST=$$test $(MEMHOLD_BENCH_VARS) \
	    BENCH_TOP_NETLIST=$(CURDIR)/$(MEMHOLD_RESULTS)/6_final.v BENCH_DIR=build/bench_memhold || status=1; \
	done; \
	for corner in WC BC; do \
	  python3 scripts/clock_compare.py build/flat_hunt/tree_$$corner.tsv build/flat_memhold/tree_$$corner.tsv --corner $$corner \
	    --new-sinks "$$new_flop/*" --differences-only --leaf-of "$$new_flop/CLK" \
	    --skew-report build/flat_memhold/clock_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "repair checks: FAIL"; exit 1; fi; echo "repair checks: PASS"

# The scan check on the repaired top without the list of held-out flops, which must fail on the
# new flop
memhold-held-out-fault:
	@status=0; $(MAKE) --no-print-directory check-scan-sheratan_mru $(MEMHOLD_CHECK_VARS) SCAN_HELD_OUT_sheratan_mru= \
	  CHECKS_DIR=build/checks_memhold_fault > build/memhold_held_out_fault.log 2>&1 || status=$$?; \
	grep -m1 'spare flop spare_.* has its CLK on' build/memhold_held_out_fault.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'spare flop spare_.* has its CLK on' build/memhold_held_out_fault.log; then \
	  echo "held-out fault: FAIL, the scan check passed an unchained flop"; exit 1; fi; \
	echo "held-out fault: PASS, the scan check failed on the unlisted flop"

# HAND-OFF OF RELEASE 1.4.1
# The spare partition with the repaired top, as for release 1.4, in build/handoff_1_4_1/LEVEL/,
# with the repair's constraints and the interface note and specification as the patches leave them.
MEMHOLD_HANDOFF := build/handoff_1_4_1

.PHONY: memhold-handoff
memhold-handoff: $(MEMHOLD_TOP_VIEWS)/sheratan_mru.lef $(SPARE_VIEWS) spares
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(MEMHOLD_HANDOFF) HANDOFF_SDC_WORK=build/handoff_sdc_1_4_1 \
	  HANDOFF_CONSTRAINTS=$(MEMHOLD_COPY)/constraints HANDOFF_LANE_VIEWS=$(SPARE_LANE_VIEWS) mru_lane_HANDOFF_DB=$(mru_lane_SPARE_RESULTS)/6_final.odb \
	  mru_lane_HANDOFF_SPEF=$(mru_lane_SPARE_RESULTS)/6_final.spef sheratan_mru_HANDOFF_DB=$(MEMHOLD_RESULTS)/6_final.odb \
	  sheratan_mru_HANDOFF_SPEF=$(MEMHOLD_RESULTS)/6_final.spef
	cp $(SPARE_LANE_VIEWS)/mru_lane.lef $(SPARE_LANE_VIEWS)/mru_lane_*.lib $(MEMHOLD_HANDOFF)/mru_lane/
	cp $(MEMHOLD_TOP_VIEWS)/sheratan_mru.lef $(MEMHOLD_TOP_VIEWS)/sheratan_mru_*.lib $(MEMHOLD_HANDOFF)/sheratan_mru/
	for file in gds v spef; do \
	  cp $(mru_lane_SPARE_RESULTS)/6_final.$$file $(MEMHOLD_HANDOFF)/mru_lane/mru_lane.$$file; \
	  cp $(MEMHOLD_RESULTS)/6_final.$$file $(MEMHOLD_HANDOFF)/sheratan_mru/sheratan_mru.$$file; \
	done
	cp build/mru_lane_spares/mru_lane.spares.csv $(MEMHOLD_HANDOFF)/mru_lane/
	cp build/sheratan_mru_spares/sheratan_mru.spares.csv $(MEMHOLD_HANDOFF)/sheratan_mru/
	grep -ho 'spare_g[0-9]*_[a-z0-9]*' $(HUNT)/edit.log $(MEMHOLD)/edit.log | sort -u \
	  > $(MEMHOLD_HANDOFF)/sheratan_mru/sheratan_mru.spares_used.txt
	mkdir -p $(MEMHOLD_HANDOFF)/doc
	cp $(MEMHOLD_COPY)/doc/interface.rst $(MEMHOLD_COPY)/doc/spec.rst $(MEMHOLD_HANDOFF)/doc/
	ls -l $(MEMHOLD_HANDOFF)/*

# RELEASE 1.4.1 FROM THE PROJECT'S ROOT
# The repair after release 1.4's change, in the power recovery's copy of the tree: the layout, the
# sign-off command and the project's own checks. The partition is the spare base's, whose sign-off
# runs earlier in the chain.
.PHONY: memhold-signoff signoff-sheratan_mru_memhold release-1.4.1-handoff release-1.4.1-pictures

signoff-sheratan_mru_memhold:
	$(call memory_gate,sheratan_mru_memhold) signoff run signoff/sheratan_mru_memhold.toml -j $(NUM_CORES) \
	  $(SIGNOFF_FLAGS) --out build/signoff/sheratan_mru_memhold

memhold-signoff: memhold-tree memhold-design memhold-synth
	$(MAKE) --no-print-directory -C build/lp/tree memhold-layout
	-$(MAKE) --no-print-directory signoff-sheratan_mru_memhold
	status=0; \
	$(own_check) memhold_checks -- $(MAKE) --no-print-directory -C build/lp/tree memhold-checks \
	  MEMHOLD_LAYOUT_RUN="$(SIGNOFF_RUN)" MEMHOLD_LAYOUT_COMMIT=$$(git rev-parse --short HEAD) || status=1; \
	$(own_check) memory_reset -- $(MAKE) --no-print-directory memory-reset memory-reset-fault || status=1; \
	cp build/lp/build/gray_memhold/gray_bus.rst runs/gray_bus_1_4_1.rst || status=1; \
	exit $$status

release-1.4.1-handoff:
	$(MAKE) --no-print-directory -C build/lp/tree memhold-handoff

# The repaired top with the spares that the repair uses and the nets that it changed marked
MEMHOLD_PICTURE_NETS = memory_hold_* $(shell python3 -c "import json, sys; print(' '.join(sorted({entry['parent'] for entry in json.load(open(sys.argv[1]))['branches'].values()})))" $(MEMHOLD)/branches.json 2>/dev/null)

release-1.4.1-pictures: $(MEMHOLD_RESULTS)/6_final.gds
	mkdir -p build/pictures_1_4_1
	$(call spare_picture,$(MEMHOLD_RESULTS)/6_final.def,build/pictures_1_4_1/sheratan_mru_memhold.png,$(sheratan_mru_PICTURE_RESOLUTION),$(ASAP7_MACRO_LEFS) $(SPARE_LANE_VIEWS)/mru_lane.lef,$(shell grep -o 'spare_g[0-9]*_[a-z0-9]*' $(MEMHOLD)/edit.log 2>/dev/null | sort -u),$(MEMHOLD_PICTURE_NETS))

# The picture of release 1.4.1 into runs/, from the power recovery's copy
.PHONY: pictures-1.4.1
pictures-1.4.1:
	$(MAKE) --no-print-directory -C build/lp/tree release-1.4.1-pictures
	cp build/lp/build/pictures_1_4_1/sheratan_mru_memhold.png runs/
