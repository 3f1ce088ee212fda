# CI STEPS THAT READ THE TOOLS' OWN OUTPUT
# Included by mk/test.mk, after flow/flow.mk and mk/checks.mk.

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# INSTALLED TOOLS
# They come with the machine and no registry has them, so CI stops at once
# when one is missing.
tools-present:
	@for program in $(SYNTHESIS_EXE) $(ROUTER_EXE) $(EQUIVALENCE); do \
	  command -v $$program > /dev/null || { echo "CI: $$program is not installed" >&2; exit 1; }; \
	done

.PHONY: tools-present

# PLACEMENT LOGS
# The flow stops on most of these itself (flow/scripts/place_checks.tcl).
# These lines show that the checks ran, and catch what the router only warns of.
#  - check_setup found no unconstrained endpoint, unclocked register or loop
#  - no SDC line named an object that does not exist, in synthesis or after it
#  - check_placement found nothing, and no placement or supply check complained
#  - both supply nets are in one piece
define place_log_rules
place-logs-$(1):
	test -f $$($(1)_REPORTS)/3_place_checks.txt
	test ! -s $$($(1)_REPORTS)/3_place_checks.txt
	! grep -E 'SDC-[0-9]+' build/$(1)/synth/synth.log
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $$($(1)_LOGS)/2_*.log $$($(1)_LOGS)/3_*.log
	grep -q 'FLW-0012\] Placement violations \.$$$$' $$($(1)_LOGS)/3_5_place_dp.log
	! grep -E '\[(WARNING|ERROR) (DPL|PSM)-[0-9]+\]' $$($(1)_LOGS)/3_*.log
	grep -q 'PSM-0040\] All shapes on net VDD are connected' $$($(1)_LOGS)/3_5_place_dp.log
	grep -q 'PSM-0040\] All shapes on net VSS are connected' $$($(1)_LOGS)/3_5_place_dp.log
	@echo "placement logs of $(1): constraints, placement and supply nets clean"

.PHONY: place-logs-$(1)
endef

# EQUIVALENCE
# eqcheck proves the netlist of the placed DEF equal to the RTL in functional
# mode: scan_en is held low, and the scan outputs, which the RTL ties low, are
# taken off both designs. The stages that synthesis writes beside its netlist
# guide the search. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 900
mru_lane_CLOCKS := core_clk lane_rclk scan_clk
sheratan_mru_CLOCKS := core_clk lane_rclk scan_clk
mru_lane_NETLIST_LEFS = $(ASAP7_CELL_LEFS)
sheratan_mru_NETLIST_LEFS = $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS) $(LANE_VIEWS_DIR)/mru_lane.lef

define equivalence_rules
equivalence-$(1):
	rm -rf build/equivalence/$(1)
	mkdir -p build/equivalence/$(1)/in
	test -f build/$(1)/place.def
	test -d build/$(1)/synth/stages
	cp -r build/$(1)/synth/stages build/equivalence/$(1)/in/stages
	$$(SYNTHESIS_EXE) ref --top $(1) $$(addprefix -G ,$$($(1)_PARAMETERS)) \
	  $$(addprefix --lib ,$$(ASAP7_SLOW_LIBS) $$($(1)_MACRO_LIBS)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) --remove-port scan_out \
	  --findings build/equivalence/$(1)/in/ref.findings -o build/equivalence/$(1)/in/ref.v \
	  $$($(1)_RTL) > build/equivalence/$(1)/ref.log 2>&1
	NETLIST_LEFS="$$($(1)_NETLIST_LEFS)" DEF_IN=build/$(1)/place.def NETLIST_OUT=build/equivalence/$(1)/placed.v \
	  $$(CHECK_ROUTER) flow/scripts/write_netlist.tcl > build/equivalence/$(1)/netlist.log 2>&1
	perl -0pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\);/);/; s/\boutput (\[\d+:0\] )?scan_out;/wire $$$$1scan_out;/' \
	  build/equivalence/$(1)/placed.v > build/equivalence/$(1)/in/net.v
	! grep -q '^ *output .*scan_out' build/equivalence/$(1)/in/net.v
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$$(call quoted_list,$$(ASAP7_SLOW_LIBS) $$($(1)_MACRO_LIBS))|" \
	    -e "s|@CLOCKS@|$$(call quoted_list,$$($(1)_CLOCKS))|" \
	    -e "s|@THREADS@|$$(EQUIVALENCE_THREADS)|" \
	    -e "s|@WALL@|$$(EQUIVALENCE_WALL_S)|" \
	    tools/eqcheck_job.tmpl > build/equivalence/$(1)/job.yaml
	cd "$$$$(realpath build/equivalence/$(1))" && \
	  { $$(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; tail -1 eqcheck.out; exit $$$$status; }

.PHONY: equivalence-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(level)_REPORTS := build/$(level)/reports/asap7/$(level)/base))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_LOGS := build/$(level)/logs/asap7/$(level)/base))
$(foreach level,$(FLOW_LEVELS),$(eval $(call place_log_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call equivalence_rules,$(level))))
