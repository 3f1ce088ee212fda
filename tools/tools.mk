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

# SIMULATION
# poppy 2026-12-14
SIMULATOR = poppy

# EQUIVALENCE
# eqcheck 0.14.0
EQUIVALENCE = eqcheck
