CHECK_THREADS := 4
# A run that takes longer has hung.
CHECK_SECONDS := 900

# SIMULATION
# Units without a timescale (the RTL and the netlists) take 1 ps.
# $(call check_simulate,BENCH,FILES)
check_simulate = timeout $(CHECK_SECONDS) $(SIMULATOR) sim --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --timescale 1ps/1ps --top $(1) $(2)

# Netlists run on the kit's cell models with their specify blocks off.
# $(call check_simulate_netlist,BENCH,FILES,INCLUDE_DIR,DEFINES,PLUSARGS)
check_simulate_netlist = timeout $(CHECK_SECONDS) $(SIMULATOR) sim --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --timescale 1ps/1ps -nospecify \
	--top $(1) -I $(3) $(addprefix +define+,$(4)) $(5) $(2)

# PLACE AND ROUTE
CHECK_ROUTER = timeout $(CHECK_SECONDS) $(ROUTER_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit
