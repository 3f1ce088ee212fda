# Names, versions and options of the four tools. Nothing outside tools/
# names them.

# SYNTHESIS
# gatesyn 0.19.0
SYNTHESIS_EXE := gatesyn
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTHESIS = $(SYNTHESIS_EXE) --run-record $(1)/run.json tools/synth.tcl

# PLACE AND ROUTE
# laypnr 0.25.0 takes OpenROAD's commands and Tcl, so the stock flow and the
# scripts in flow/scripts run on it unchanged.
ROUTER_EXE := /usr/local/bin/laypnr
ROUTER = $(ROUTER_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
ROUTER_FLOW_VARS = OPENROAD_EXE=$(ROUTER_EXE)
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. A
# level whose settings give LEVEL_CLOCK_TREE_SKEW (ps, in flow/flow.mk) gets
# that bound through the stock flow's CTS_ARGS, which replace its own
# arguments. The builder then also copies no gate of the clock network: a
# copy of the partition's lane clock mux put a second cell straight on the
# lane clock's port. $(call router_flow_vars,LEVEL)
router_flow_vars = $(ROUTER_FLOW_VARS) $(if $($(1)_CLOCK_TREE_SKEW),CTS_ARGS="-sink_clustering_enable -repair_clock_nets -no_gate_clones -max_skew $($(1)_CLOCK_TREE_SKEW)")
# Settings of its timing engine that flat timing and the worst-path sessions
# read: laypnr adds a delay where it takes a gate's inputs as switching
# together (set_joint_inputs), and picks other gates in each copy of a
# partition, so it is turned off there.
export TIMING_SETTINGS := $(CURDIR)/tools/timing.tcl

# SIMULATION
# poppy 2026-12-14
SIMULATOR = poppy

# EQUIVALENCE
# eqcheck 0.14.0
EQUIVALENCE = eqcheck
