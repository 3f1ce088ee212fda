# LANE CLOCK INSERTION AND SKEW
# The partition's lane clock tree, from its final netlist and parasitics at
# SS and FF, held to the specification's insertion delay and skew limits in
# each partition (Clocks and test). The default is release 1.4's spare
# partition, which is built in the power recovery's copy of the tree. Run
# from the main tree, LANE_CLOCK_RESULTS must name the copy's results folder.
LANE_CLOCK_RESULTS ?= $(mru_lane_SPARE_RESULTS)
LANE_CLOCK_NETLIST ?= $(LANE_CLOCK_RESULTS)/6_final.v
LANE_CLOCK_SPEF ?= $(LANE_CLOCK_RESULTS)/6_final.spef
LANE_CLOCK_SDC ?= constraints/mru_lane.func.sdc
LANE_CLOCK_DIR ?= build/lane_clock
LANE_CLOCK_CORNERS ?= WC BC
LANE_CLOCK_THREADS ?= 4
LANE_CLOCK_INSERTION_LIMIT := 350
LANE_CLOCK_SKEW_LIMIT := 80

# The sessions keep their flow logs in the output folder, so that the check
# never writes into a layout's build.
LANE_CLOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/mru_lane/config.mk \
	WORK_HOME=$(abspath $(LANE_CLOCK_DIR))/flow \
	NUM_CORES=$(LANE_CLOCK_THREADS) \
	$(call router_flow_vars,mru_lane)

# $(call lane_clock_corner,NETLIST,STEM) runs one session at $$corner and
# then the skew script on the tree it lists. A corner passes only on the
# script's PASS with parasitics on every tree net, so a session that stops
# early, lists no sink or reads a foreign SPEF fails.
lane_clock_corner = rm -f $(2)_$$corner.tsv $(2)_$$corner.txt $(2)_$$corner.figures; \
	$(LANE_CLOCK_FLOW) run RUN_SCRIPT=flow/scripts/lane_clock.tcl RUN_LOG_NAME_STEM=$(notdir $(2))_$$corner \
	  LANE_CLOCK_CORNER=$$corner LANE_CLOCK_NETLIST=$(1) LANE_CLOCK_SPEF=$(LANE_CLOCK_SPEF) \
	  LANE_CLOCK_SDC=$(LANE_CLOCK_SDC) LANE_CLOCK_TREE=$(2)_$$corner.tsv LANE_CLOCK_REPORT=$(2)_$$corner.txt \
	  > $(2)_$$corner.log 2>&1; \
	grep -E '^(lane clock |Error|\[ERROR)' $(2)_$$corner.log; \
	python3 scripts/clock_skew.py $(2)_$$corner.tsv --corner $$corner \
	  --insertion-limit $(LANE_CLOCK_INSERTION_LIMIT) --skew-limit $(LANE_CLOCK_SKEW_LIMIT) \
	  | sed -e "s/^clock check: /lane clock figures $$corner: /" -e 's/^clock /lane clock /' > $(2)_$$corner.figures; \
	if grep -q "^lane clock figures $$corner: PASS$$" $(2)_$$corner.figures \
	    && grep -q "^lane clock $$corner: parasitics on all " $(2)_$$corner.log; then \
	  echo "lane clock check $$corner: PASS" >> $(2)_$$corner.figures; \
	else echo "lane clock check $$corner: FAIL" >> $(2)_$$corner.figures; fi; \
	cat $(2)_$$corner.figures

.PHONY: check-lane-clock check-lane-clock-fault

check-lane-clock: flow/scripts/lane_clock.tcl scripts/clock_skew.py
	@$(call needs,$(LANE_CLOCK_NETLIST)); $(call needs,$(LANE_CLOCK_SPEF)); $(call needs,$(LANE_CLOCK_SDC))
	@mkdir -p $(LANE_CLOCK_DIR)
	@status=0; \
	for corner in $(LANE_CLOCK_CORNERS); do \
	  $(call lane_clock_corner,$(LANE_CLOCK_NETLIST),$(LANE_CLOCK_DIR)/lane_clock); \
	  grep -q "^lane clock check $$corner: PASS$$" $(LANE_CLOCK_DIR)/lane_clock_$$corner.figures || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "lane clock: FAIL, see $(LANE_CLOCK_DIR)"; exit 1; fi; echo "lane clock: PASS"

# FAULT
# The same check on a copy of the final netlist in which the leaf buffer of
# the latest sink at SS, in the listing of the passing run, and the buffer
# above it are hold buffers. Only cells change, so the parasitics still fit
# every net. The fault run passes only if the skew fails at every corner
# with a sink of that leaf as the latest, and as many sinks are listed as in
# the passing run.
LANE_CLOCK_FAULT_CELL := HB1xp67_ASAP7_75t_R
LANE_CLOCK_FAULT_LEVELS := 2

check-lane-clock-fault: flow/scripts/lane_clock.tcl scripts/clock_skew.py scripts/lane_clock_fault.py
	@$(call needs,$(LANE_CLOCK_NETLIST)); $(call needs,$(LANE_CLOCK_SPEF)); \
	  $(foreach corner,$(LANE_CLOCK_CORNERS),$(call needs,$(LANE_CLOCK_DIR)/lane_clock_$(corner).tsv);)
	@python3 scripts/lane_clock_fault.py --netlist $(LANE_CLOCK_NETLIST) --tree $(LANE_CLOCK_DIR)/lane_clock_WC.tsv \
	  --cell $(LANE_CLOCK_FAULT_CELL) --levels $(LANE_CLOCK_FAULT_LEVELS) --out $(LANE_CLOCK_DIR)/fault.v \
	  > $(LANE_CLOCK_DIR)/fault.txt || { cat $(LANE_CLOCK_DIR)/fault.txt; exit 1; }
	@sed -n 's/^fault: /lane clock fault: /p' $(LANE_CLOCK_DIR)/fault.txt
	@status=0; leaf=$$(sed -n 's/^slowed leaf //p' $(LANE_CLOCK_DIR)/fault.txt); \
	for corner in $(LANE_CLOCK_CORNERS); do \
	  $(call lane_clock_corner,$(LANE_CLOCK_DIR)/fault.v,$(LANE_CLOCK_DIR)/fault); \
	  figures=$(LANE_CLOCK_DIR)/fault_$$corner.figures; \
	  count=$$(awk -F '\t' '$$1 == "sink"' $(LANE_CLOCK_DIR)/lane_clock_$$corner.tsv | wc -l); \
	  latest=$$(sed -n "s/^lane clock $$corner: latest arrival .* ps at \(.*\) (limit .*/\1/p" $$figures); \
	  skew=$$(sed -n "s/^lane clock $$corner: skew \([0-9.]*\) ps .*/\1/p" $$figures); \
	  grep -q "^lane clock figures $$corner: FAIL$$" $$figures || status=1; \
	  grep -q "^lane clock $$corner: $$count sinks," $$figures || status=1; \
	  awk -v skew="$$skew" 'BEGIN { exit !(skew > $(LANE_CLOCK_SKEW_LIMIT)) }' || status=1; \
	  awk -F '\t' -v sink="$$latest" -v driver="$$leaf" '$$1 == "sink" && $$2 == sink && $$5 == driver { found = 1 } \
	    END { exit !found }' $(LANE_CLOCK_DIR)/fault_$$corner.tsv || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "lane clock fault: FAIL, the check did not fail on the slowed leaf"; exit 1; fi; \
	echo "lane clock fault: PASS, the check failed on the slowed leaf at every corner"
