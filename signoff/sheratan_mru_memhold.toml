# Release 1.4.1's metal-only repair: the memory enables and their clock gates' enables take the
# core reset through a register on the core clock, made on release 1.4's routed top by rewiring
# spare cells. The design is the copy of the tree with the patches of eco/memory_hold/ after those
# of the power recovery and of the hunt limit, which make memhold-tree builds, and the layout is
# made by make -C build/lp/tree memhold-layout. The partitions are the spare base's.
include = ["signoff/sheratan_mru.limits.toml", "signoff/sheratan_mru.common.toml", "signoff/sheratan_mru.product.toml"]
design = "$memhold/sheratan_mru.json"

[vars]
memhold = "build/memhold"
lane = "build/lp/build/mru_lane_spares"
base = "build/lp/build/sheratan_mru_hunt"
change = "build/lp/build/sheratan_mru_memhold"

[[mode]]
name = "func"
sdc = ["$memhold/tree/constraints/sheratan_mru.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["$memhold/tree/constraints/sheratan_mru.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

# The equivalence proof compares the rewired netlist with the patched RTL, synthesized.
[files]
synth = "$memhold/build/sheratan_mru/synth/sheratan_mru.v"
def = "$change/results/asap7/sheratan_mru/base/6_final.def"
gds = "$change/results/asap7/sheratan_mru/base/6_final.gds"

# The lane resets also reach the core clock through a reset synchronizer of their own, as in
# release 1.1.
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["lane_reset_watch*.u_reset_sync.stage1", "lane_reset_watch*.u_reset_sync.stage2"]
reason = "each asynchronous lane reset is also stretched on the core clock, so that the deskew control can tell a lane reset from an error"

# POWER GOAL
# Release 1.3's goal: at least 15% under release 1.1's 116.85 mW on the same workload. The figure
# rests on the memories' abstract model, as in release 1.3 (runs/release_1_3.rst).
[[goal]]
figure = "power_mw"
max = 99.3

# A change in metal alone: the base layers, the clock tree but for the new sink, and every wire and
# via from V4 up stay as release 1.4 has them.
[frozen]
start = "$base/results/asap7/sheratan_mru/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g55_sdfh"]
reason = "the spare flop that holds the memory hold joins the clock leaf of the reset pipeline's first stage as a new sink"

# The patched testbench must catch the loss and error codes swapped in the patched deskew control.
[[fault]]
name = "error_cause_swapped"
build = "patch -d build/memhold/tree -p1 -s < tests/faults/error_cause_swapped.patch"
fails = "bench"

# The patched testbench must catch the old hunt limit of 8,192 cycles.
[[fault]]
name = "hunt_limit_old"
build = "patch -d build/memhold/tree -p1 -s < tests/faults/hunt_limit_old.patch"
fails = "bench"

# The patched testbench must catch a weight memory enable that only the memory hold keeps off in scan.
[[fault]]
name = "memory_scan_unheld"
build = "patch -d build/memhold/tree -p1 -s < tests/faults/memory_scan_unheld.patch"
fails = "bench"
