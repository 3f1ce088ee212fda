# The spare base of the partition (release 1.4): the power recovery's routed partition with groups
# of tied-off spare cells in its base layers. The design is release 1.3's, from the patched copy of
# the tree that make lp-tree builds, and make -C build/lp/tree spares builds the layout.
include = ["signoff/mru_lane.limits.toml", "signoff/mru_lane.common.toml"]
design = "$lp/mru_lane.json"

[vars]
lp = "build/lp"
spares = "build/lp/build/mru_lane_spares"

[files]
synth = "$lp/build/mru_lane/synth/mru_lane.v"
def = "$spares/results/asap7/mru_lane/base/6_final.def"
gds = "$spares/results/asap7/mru_lane/base/6_final.gds"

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
# Release 1.3's goal: at least 10% under release 1.1's 7.76 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 6.98

# The spares go into release 1.3's routed partition. Nothing of it moves, and its clock tree keeps
# every cell, place and sink.
[frozen]
start = "$lp/build/mru_lane/results/asap7/mru_lane/base/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare flops and clock gates are new cells with a clock pin, tied low and on no clock net, so they are no sinks of the tree"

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
