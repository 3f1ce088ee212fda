# The partition of the power recovery (release 1.3): release 1.1's function at 1.0625 GHz in the same
# outline and pins, with clock gates on every register group of a tone and on the NCO settings. The
# design is the patched copy of the tree, which make lp-tree builds.
include = ["signoff/mru_lane.limits.toml", "signoff/mru_lane.common.toml"]
design = "$lp/mru_lane.json"

[vars]
lp = "build/lp"

[files]
synth = "$lp/build/mru_lane/synth/mru_lane.v"
def = "$lp/build/mru_lane/results/asap7/mru_lane/base/6_final.def"
gds = "$lp/build/mru_lane/results/asap7/mru_lane/base/6_final.gds"

# Partition port budgets, as in release 1.0: the partition keeps 291 ps of the period and the top
# gets 650 ps each way.
[[timing.port]]
name = ["core_rst_n", "ctl_*", "cfg_*", "wgt_*", "snap_req", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["snap_data*", "snap_valid", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[mode]]
name = "func"
sdc = ["$lp/tree/constraints/mru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$lp/tree/constraints/mru_lane.shift.sdc"]

# POWER GOAL
# At least 10% under release 1.1's 7.76 mW on the same workload (run release-1.1).
[[goal]]
figure = "power_mw"
max = 6.98

# Release 1.3 drops into the chip floorplan of release 1.0, so the routed partition of 1.0 fixes its
# outline, ports and pins. Placement and the clock tree are its own.
[frozen]
start = "build/mru_lane/results/asap7/mru_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power recovery keeps the partition's outline, ports and pins of release 1.0"

# The floorplan check must see a lane pin that the pin script put on the north side. The patch
# applies to the patched copy of the tree, which the layout is built from.
[[fault]]
name = "lane_pin_north"
build = "patch -d build/lp/tree -p1 -s < tests/faults/lane_pin_north.patch && make -C build/lp/tree place-mru_lane NUM_CORES=4"
command = "make -C build/lp/tree check-floorplan-mru_lane"
says = "MISS  pins"
needs = ["build/lp/build/mru_lane/place.def", "build/lp/build/mru_lane/floorplan.def",
    "build/lp/build/mru_lane/synth/mru_lane.v", "build/lp/build/mru_lane/results/asap7/mru_lane/base/1_2_yosys.v"]

# The floorplan check must hold the partition to the outline frozen with the RTL
[[fault]]
name = "lane_outline_wide"
build = "patch -d build/lp/tree -p1 -s < tests/faults/lane_outline_wide.patch && make -C build/lp/tree place-mru_lane NUM_CORES=4"
command = "make -C build/lp/tree check-floorplan-mru_lane"
says = "MISS  frozen outline"
needs = ["build/lp/build/mru_lane/place.def", "build/lp/build/mru_lane/floorplan.def",
    "build/lp/build/mru_lane/synth/mru_lane.v", "build/lp/build/mru_lane/results/asap7/mru_lane/base/1_2_yosys.v"]
