# The partition at the 1.125 GHz speed grade: release 1.1's function in the same outline and pins.
# The design is the grade's patched copy of the tree, which make grade-tree builds.
include = ["signoff/mru_lane_1125.limits.toml", "signoff/mru_lane.common.toml"]
design = "$grade/mru_lane.json"

[vars]
grade = "build/grade/1125"

[files]
synth = "$grade/build/mru_lane/synth/mru_lane.v"
def = "$grade/build/mru_lane/results/asap7/mru_lane/base/6_final.def"
gds = "$grade/build/mru_lane/results/asap7/mru_lane/base/6_final.gds"

# Partition port budgets. The partition keeps 258 ps of the 888 ps period for the path between pin
# and register, and the top gets 630 ps each way.
[[timing.port]]
name = ["core_rst_n", "ctl_*", "cfg_*", "wgt_*", "snap_req", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["snap_data*", "snap_valid", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.63]

[[mode]]
name = "func"
sdc = ["$grade/tree/constraints/mru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$grade/tree/constraints/mru_lane.shift.sdc"]

# The grade drops into the chip floorplan of release 1.0, so the routed partition of 1.0 fixes its
# outline, ports and pins. Placement and the clock tree are the grade's own.
[frozen]
start = "build/mru_lane/results/asap7/mru_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps the partition's outline, ports and pins of release 1.0"

# The floorplan check must see a lane pin that the pin script put on the north side. The patch
# applies to the grade's copy of the tree, which the grade's layout is built from.
[[fault]]
name = "lane_pin_north"
build = "patch -d build/grade/1125/tree -p1 -s < tests/faults/lane_pin_north.patch && make -C build/grade/1125/tree place-mru_lane NUM_CORES=4"
command = "make -C build/grade/1125/tree check-floorplan-mru_lane"
says = "MISS  pins"
needs = ["build/grade/1125/build/mru_lane/place.def", "build/grade/1125/build/mru_lane/floorplan.def",
    "build/grade/1125/build/mru_lane/synth/mru_lane.v", "build/grade/1125/build/mru_lane/results/asap7/mru_lane/base/1_2_yosys.v"]

# The floorplan check must hold the partition to the outline frozen with the RTL
[[fault]]
name = "lane_outline_wide"
build = "patch -d build/grade/1125/tree -p1 -s < tests/faults/lane_outline_wide.patch && make -C build/grade/1125/tree place-mru_lane NUM_CORES=4"
command = "make -C build/grade/1125/tree check-floorplan-mru_lane"
says = "MISS  frozen outline"
needs = ["build/grade/1125/build/mru_lane/place.def", "build/grade/1125/build/mru_lane/floorplan.def",
    "build/grade/1125/build/mru_lane/synth/mru_lane.v", "build/grade/1125/build/mru_lane/results/asap7/mru_lane/base/1_2_yosys.v"]
