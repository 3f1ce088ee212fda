# PATCHED VARIANTS
# A variant is release 1.1 changed by its own patches: the tracked files, the
# error cause ECO's patches, then the variant's patches, applied to a copy in
# DIR/tree. Both levels are built there by this Makefile's own rules, into
# DIR/build, which the copy names as its build folder. Released 1.0 and 1.1
# are not touched. $(call variant_rules,PREFIX,DIR,PATCH_DIRS,SUFFIX,PLUSARGS,CHECK_ARGS),
# where CHECK_ARGS are variables and further targets of the copy's own checks,
# defines the targets PREFIX-tree, -design, -lane, -top, -layout, -signoff,
# -checks, -handoff, -pictures and -worst-paths, and the sign-off targets of
# signoff/mru_lane_SUFFIX.toml and signoff/sheratan_mru_SUFFIX.toml.

# Records and pictures under runs/ stay out, since some have rules of their own
# that would build the 1.0 layouts just to date them.
VARIANT_SOURCES := $(filter-out runs/%,$(shell git ls-files 2>/dev/null))
VARIANT_LEVELS := mru_lane sheratan_mru

# $(call patched_copy,PREFIX,DIR,PATCH_DIRS) defines the copy of the tracked
# files with the error cause ECO's patches and then those of each folder in
# PATCH_DIRS, in DIR/tree, its design descriptions, and the targets
# PREFIX-tree and PREFIX-design.
define patched_copy
$(1)_DIR := $(2)
$(1)_TREE := $(2)/tree
$(1)_BUILD := $(2)/build
$(1)_PATCHES = $$(sort $$(wildcard eco/error_cause/*.patch)) $$(foreach dir,$(3),$$(sort $$(wildcard $$(dir)/*.patch)))

.PHONY: $(1)-tree $(1)-design

# PATCHED COPY
# The copy is made afresh beside the old one and synchronized into it by
# content, so that a file that the patches leave as it was keeps its date
# and make rebuilds only what a changed file feeds.
$(2)/tree.stamp: $$($(1)_PATCHES) $$(VARIANT_SOURCES)
	rm -rf $(2)/tree.new
	mkdir -p $(2)/tree.new $(2)/tree $(2)/build
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(2)/tree.new
	for patch in $$($(1)_PATCHES); do \
	  patch -d $(2)/tree.new -p1 --no-backup-if-mismatch -s < $$$$patch || exit 1; \
	done
	rsync -rlc --delete --exclude /build $(2)/tree.new/ $(2)/tree/
	rm -rf $(2)/tree.new
	ln -sfn ../build $(2)/tree/build
	touch $$@

$(1)-tree: $(2)/tree.stamp

# DESIGN DESCRIPTIONS
# The sign-off command runs from the project's root, so each level's
# description names the copy's files by their path from there.
$(1)_DESIGNS := $$(FLOW_LEVELS:%=$(2)/%.json)

$$($(1)_DESIGNS): $(2)/%.json: $(2)/tree.stamp scripts/eco_design.py
	python3 scripts/eco_design.py $(2)/tree/designs/$$*.json --tree $(2)/tree --out $$@

$(1)-design: $$($(1)_DESIGNS)
endef

define variant_rules
$(call patched_copy,$(1),$(2),$(3))
$(1)_BENCH_PLUSARGS := $(5)
$(1)_SIGNOFF_NAMES := $$(VARIANT_LEVELS:%=%_$(4))

.PHONY: $(1)-lane $(1)-top $(1)-layout $(1)-signoff $(1)-checks \
	$(1)-handoff $(1)-pictures $(1)-worst-paths $$($(1)_SIGNOFF_NAMES:%=signoff-%)

# LAYOUT
# The partition to its final database and views, then the top on them
$(1)-lane: $(1)-tree
	$$(MAKE) --no-print-directory -C $(2)/tree gds-mru_lane views

$(1)-top: $(1)-lane
	$$(MAKE) --no-print-directory -C $(2)/tree gds-sheratan_mru

$(1)-layout: $(1)-top

# SIGN-OFF
# The sign-off command on each level from the project's root, the partition
# first, whose run the top's levels check reads. Each runs whatever the other's
# verdict, and the project's own checks follow in the copy.
$$($(1)_SIGNOFF_NAMES:%=signoff-%): signoff-%:
	$$(call memory_gate,$$*) signoff run signoff/$$*.toml -j $$(NUM_CORES) $$(SIGNOFF_FLAGS) --out build/signoff/$$*

$(1)-signoff: $(1)-layout $(1)-design
	-$$(MAKE) --no-print-directory signoff-mru_lane_$(4)
	-$$(MAKE) --no-print-directory signoff-sheratan_mru_$(4)
	$$(own_check) $(1)_checks -- $$(MAKE) --no-print-directory $(1)-checks

# OWN CHECKS
# The same checks as for 1.0, run by the copy's own rules on the copy's
# layouts: reset, scan and SLVT at each level, flat timing with the skew and
# insertion limits, the hand-off constraint check, the clock-offset run on the
# final netlists at the variant's clocks, and the Gray report.
$(1)-checks:
	@status=0; \
	$$(MAKE) --no-print-directory -C $(2)/tree checks flat-timing handoff-sdc-check SCAN_STAGE=eco GRAY_STAGE=final $(6) || status=1; \
	$$(MAKE) --no-print-directory -C $(2)/tree bench-netlist BENCH_PLUSARGS=$(5) || status=1; \
	$$(MAKE) --no-print-directory -C $(2)/tree gray-report GRAY_LAYOUT_RUN="$$(SIGNOFF_RUN)" GRAY_LAYOUT_COMMIT=$$$$(git rev-parse --short HEAD) \
	  && cp $(2)/tree/runs/gray_bus.rst runs/gray_bus_$(4).rst || status=1; \
	if [ $$$$status -ne 0 ]; then echo "$(1) checks: FAIL"; exit 1; fi; echo "$(1) checks: PASS"

# HAND-OFF
# Both levels' views from the copy's final databases, in DIR/build/handoff
$(1)-handoff: $(1)-layout
	$$(MAKE) --no-print-directory -C $(2)/tree handoff handoff-sdc
	ls -l $(2)/build/handoff/*

# LAYOUT PICTURES
$(1)-pictures: $(1)-layout
	$$(MAKE) --no-print-directory -C $(2)/tree picture-mru_lane picture-sheratan_mru
	cp $(2)/tree/runs/mru_lane.png runs/mru_lane_$(4).png
	cp $(2)/tree/runs/sheratan_mru.png runs/sheratan_mru_$(4).png

# WORST PATHS BY CLASS
# The copy's own record of its final layouts, which WORST_LAYOUT_RUNS and
# WORST_LAYOUT_COMMIT must name, as runs/worst_paths_SUFFIX.rst
$(1)-worst-paths: $(1)-layout
	$$(MAKE) --no-print-directory -C $(2)/tree handoff-sdc worst-paths WORST_LAYOUT_RUNS="$$(WORST_LAYOUT_RUNS)" WORST_LAYOUT_COMMIT=$$(WORST_LAYOUT_COMMIT)
	cp $(2)/tree/runs/worst_paths.rst runs/worst_paths_$(4).rst
endef
