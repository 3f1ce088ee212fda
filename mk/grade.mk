# SPEED GRADES
# A speed grade is release 1.1 at another clock: the tracked files, the
# error cause ECO's patches, then the grade's own patches under
# grades/GRADE/, applied to a copy in build/grade/GRADE/tree. Both levels are
# built there by this Makefile's own rules, into build/grade/GRADE/build,
# which the copy names as its build folder. Released 1.0 and 1.1 are not
# touched.
GRADE ?= 1125
GRADE_DIR := build/grade/$(GRADE)
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_BUILD := $(GRADE_DIR)/build
GRADE_PATCHES = $(sort $(wildcard eco/error_cause/*.patch)) $(sort $(wildcard grades/$(GRADE)/*.patch))
# Records and pictures under runs/ stay out, since some have rules of their own
# that would build the 1.0 layouts just to date them.
GRADE_SOURCES := $(filter-out runs/%,$(shell git ls-files 2>/dev/null))

# Runs in the copy take the grade's period on the testbench too
GRADE_PERIOD_NS_1125 := 0.8889
GRADE_BENCH_PLUSARGS = +period_ns=$(GRADE_PERIOD_NS_$(GRADE))

# $(call grade_make,TARGETS): a make of the copy
grade_make = $(MAKE) --no-print-directory -C $(GRADE_TREE) $(1)

.PHONY: grade-tree grade-design grade-lane grade-top grade-layout

# PATCHED COPY
# The copy is made afresh beside the old one and synchronized into it by
# content, so that a file that the patches leave as it was keeps its date
# and make rebuilds only what a changed file feeds.
$(GRADE_DIR)/tree.stamp: $(GRADE_PATCHES) $(GRADE_SOURCES)
	rm -rf $(GRADE_DIR)/tree.new
	mkdir -p $(GRADE_DIR)/tree.new $(GRADE_TREE) $(GRADE_BUILD)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(GRADE_DIR)/tree.new
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_DIR)/tree.new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	rsync -rlc --delete --exclude /build $(GRADE_DIR)/tree.new/ $(GRADE_TREE)/
	rm -rf $(GRADE_DIR)/tree.new
	ln -sfn ../build $(GRADE_TREE)/build
	touch $@

grade-tree: $(GRADE_DIR)/tree.stamp

# DESIGN DESCRIPTIONS
# The sign-off command runs from the project's root, so each level's
# description names the copy's files by their path from there.
GRADE_DESIGNS := $(FLOW_LEVELS:%=$(GRADE_DIR)/%.json)

$(GRADE_DESIGNS): $(GRADE_DIR)/%.json: $(GRADE_DIR)/tree.stamp scripts/eco_design.py
	python3 scripts/eco_design.py $(GRADE_TREE)/designs/$*.json --tree $(GRADE_TREE) --out $@

grade-design: $(GRADE_DESIGNS)

# LAYOUT
# The partition to its final database and views, then the top on them
grade-lane: grade-tree
	$(call grade_make,gds-mru_lane views)

grade-top: grade-lane
	$(call grade_make,gds-sheratan_mru)

grade-layout: grade-top

# SIGN-OFF OF THE GRADE
# The sign-off command on each level from the project's root, the partition
# first, whose run the top's levels check reads. Each runs whatever the other's
# verdict, and the project's own checks follow in the copy.
GRADE_LEVELS := mru_lane sheratan_mru
GRADE_SIGNOFF_NAMES := $(GRADE_LEVELS:%=%_$(GRADE))

.PHONY: grade-signoff grade-checks grade-handoff grade-pictures grade-worst-paths $(GRADE_SIGNOFF_NAMES:%=signoff-%)

$(GRADE_SIGNOFF_NAMES:%=signoff-%): signoff-%:
	signoff run signoff/$*.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$*

grade-signoff: grade-layout grade-design
	-$(MAKE) --no-print-directory signoff-mru_lane_$(GRADE)
	-$(MAKE) --no-print-directory signoff-sheratan_mru_$(GRADE)
	$(MAKE) --no-print-directory grade-checks

# OWN CHECKS AT THE GRADE
# The same checks as at 1.0625 GHz, run by the copy's own rules on the copy's
# layouts: reset, scan and SLVT at each level, flat timing with the skew and
# insertion limits, the hand-off constraint check, the clock-offset run on the
# final netlists at the grade's clocks, and the Gray report.
grade-checks:
	@status=0; \
	$(call grade_make,checks flat-timing handoff-sdc-check SCAN_STAGE=eco GRAY_STAGE=final) || status=1; \
	$(call grade_make,bench-netlist BENCH_PLUSARGS=$(GRADE_BENCH_PLUSARGS)) || status=1; \
	$(call grade_make,gray-report GRAY_LAYOUT_RUN="$(SIGNOFF_RUN)" GRAY_LAYOUT_COMMIT=$$(git rev-parse --short HEAD)) \
	  && cp $(GRADE_TREE)/runs/gray_bus.rst runs/gray_bus_$(GRADE).rst || status=1; \
	if [ $$status -ne 0 ]; then echo "grade $(GRADE) checks: FAIL"; exit 1; fi; echo "grade $(GRADE) checks: PASS"

# HAND-OFF OF THE GRADE
# Both levels' views from the copy's final databases, in build/grade/GRADE/build/handoff
grade-handoff: grade-layout
	$(call grade_make,handoff handoff-sdc)
	ls -l $(GRADE_BUILD)/handoff/*

# LAYOUT PICTURES
grade-pictures: grade-layout
	$(call grade_make,picture-mru_lane picture-sheratan_mru)
	cp $(GRADE_TREE)/runs/mru_lane.png runs/mru_lane_$(GRADE).png
	cp $(GRADE_TREE)/runs/sheratan_mru.png runs/sheratan_mru_$(GRADE).png

# WORST PATHS BY CLASS
# The copy's own record of its final layouts, which WORST_LAYOUT_RUNS and
# WORST_LAYOUT_COMMIT must name, as runs/worst_paths_GRADE.rst
grade-worst-paths: grade-layout
	$(call grade_make,handoff-sdc worst-paths WORST_LAYOUT_RUNS="$(WORST_LAYOUT_RUNS)" WORST_LAYOUT_COMMIT=$(WORST_LAYOUT_COMMIT))
	cp $(GRADE_TREE)/runs/worst_paths.rst runs/worst_paths_$(GRADE).rst
