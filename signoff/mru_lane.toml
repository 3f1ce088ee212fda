include = ["signoff/mru_lane.limits.toml", "signoff/mru_lane.common.toml"]
design = "designs/mru_lane.json"

[files]
synth = "build/mru_lane/synth/mru_lane.v"
def = "build/mru_lane/results/asap7/mru_lane/base/6_final.def"
gds = "build/mru_lane/results/asap7/mru_lane/base/6_final.gds"

# Partition port budgets. North ports are registered on both sides, and the partition keeps 291 ps
# of the period (register, about 70 um of wire and setup), so the top gets 650 ps each way.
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
sdc = ["constraints/mru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_lane.shift.sdc"]

# The floorplan check must see a lane pin that the pin script put on the north side
[[fault]]
name = "lane_pin_north"
patch = "tests/faults/lane_pin_north.patch"
build = "make place-mru_lane NUM_CORES=4"
command = "make check-floorplan-mru_lane"
says = "MISS  pins"
needs = ["build/mru_lane/place.def", "build/mru_lane/floorplan.def"]

# The floorplan check must hold the partition to the outline frozen with the RTL
[[fault]]
name = "lane_outline_wide"
patch = "tests/faults/lane_outline_wide.patch"
build = "make place-mru_lane NUM_CORES=4"
command = "make check-floorplan-mru_lane"
says = "MISS  frozen outline"
needs = ["build/mru_lane/place.def", "build/mru_lane/floorplan.def"]
