# TESTBENCH ON THE NETLISTS
# One test of the testbench on the top's netlist, with the partition's netlist in every lane,
# the kit's cell models and the memory models. The run starts from X.
BENCH_TEST ?= clock_offset
BENCH_TOP_NETLIST ?= $(sheratan_mru_RESULTS)/6_final.v
BENCH_LANE_NETLIST ?= $(mru_lane_RESULTS)/6_final.v
BENCH_DIR ?= build/bench
BENCH_TB ?= tb/mru_tb.sv
BENCH_PLUSARGS ?=

.PHONY: bench-netlist

# The chain tracer writes cell_flavors.v, which maps the L and SL cells onto their RVT models.
# It also stops on a broken scan chain or an unchained flop that is no proper spare, so such a
# netlist never reaches the simulation.
bench-netlist:
	@$(call needs,$(BENCH_TOP_NETLIST))
	@$(call needs,$(BENCH_LANE_NETLIST))
	rm -rf $(BENCH_DIR)/$(BENCH_TEST)
	mkdir -p $(BENCH_DIR)/$(BENCH_TEST)
	@python3 scripts/scan_chains.py --netlist $(BENCH_TOP_NETLIST) --top sheratan_mru \
		--block mru_lane=$(BENCH_LANE_NETLIST) --models $(ASAP7_CELL_MODELS) $(MEMORY_MODELS) \
		--out $(BENCH_DIR)/$(BENCH_TEST) $(call scan_held_out,sheratan_mru) > $(BENCH_DIR)/$(BENCH_TEST)/trace.log 2>&1 \
		|| { cat $(BENCH_DIR)/$(BENCH_TEST)/trace.log; exit 1; }
	@grep -E '^scan: [0-9]+ spare' $(BENCH_DIR)/$(BENCH_TEST)/trace.log
	@status=0; $(call check_simulate_netlist,mru_tb,$(ASAP7_CELL_MODELS) $(BENCH_DIR)/$(BENCH_TEST)/cell_flavors.v \
		$(MEMORY_MODELS) $(BENCH_LANE_NETLIST) $(BENCH_TOP_NETLIST) $(BENCH_TB),$(BENCH_DIR)/$(BENCH_TEST),,+test=$(BENCH_TEST) $(BENCH_PLUSARGS)) \
		> $(BENCH_DIR)/$(BENCH_TEST)/sim.log 2>&1 || status=$$?; \
	grep -E '^(lane |largest |compared |FIGURE )' $(BENCH_DIR)/$(BENCH_TEST)/sim.log; \
	grep -m 5 '^BENCH FAIL' $(BENCH_DIR)/$(BENCH_TEST)/sim.log; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(BENCH_DIR)/$(BENCH_TEST)/sim.log \
		|| ! grep -qx 'BENCH PASS' $(BENCH_DIR)/$(BENCH_TEST)/sim.log; then \
		echo "bench $(BENCH_TEST) on the netlists: FAIL (exit status $$status), see $(BENCH_DIR)/$(BENCH_TEST)/sim.log"; exit 1; \
	fi; \
	echo "bench $(BENCH_TEST) on the netlists: PASS"
