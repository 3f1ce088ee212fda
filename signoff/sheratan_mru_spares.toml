# The spare base of the top (release 1.4): the power recovery's routed top with groups of tied-off
# spare cells in its base layers, over the spare partition's views. The design is release 1.3's,
# from the patched copy of the tree that make lp-tree builds, and make -C build/lp/tree spares
# builds the layout.
include = ["signoff/sheratan_mru.limits.toml", "signoff/sheratan_mru.common.toml", "signoff/sheratan_mru.product.toml"]
design = "$lp/sheratan_mru.json"

[vars]
lp = "build/lp"
lane = "build/lp/build/mru_lane_spares"
spares = "build/lp/build/sheratan_mru_spares"

[[mode]]
name = "func"
sdc = ["$lp/tree/constraints/sheratan_mru.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["$lp/tree/constraints/sheratan_mru.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

[files]
synth = "$lp/build/sheratan_mru/synth/sheratan_mru.v"
def = "$spares/results/asap7/sheratan_mru/base/6_final.def"
gds = "$spares/results/asap7/sheratan_mru/base/6_final.gds"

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

# The spares go into release 1.3's routed top. Nothing of it moves, and its clock tree keeps every
# cell, place and sink.
[frozen]
start = "$lp/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare flops and clock gates are new cells with a clock pin, tied low and on no clock net, so they are no sinks of the tree"

# The Gray-bus report of the top must miss the first synchronizer flop of one write pointer bit,
# renamed in the fault's copy of the partition's netlist
[[fault]]
name = "gray_sync_renamed"
build = 'sed -i -E "s/(u_write_pointer_sync[.])stage1(\[2\])/\1stage0\2/" build/lp/build/mru_lane/results/asap7/mru_lane/base/6_final.v'
command = "make -C build/lp/tree gray-report GRAY_DIR=build/gray_fault GRAY_REPORT=build/gray_fault/gray_bus.rst"
says = "gray u_lane_0 write_pointer bit 2: no first synchronizer flop"
needs = ["build/lp/build/mru_lane/results/asap7/mru_lane/base/6_final.v", "build/lp/build/mru_lane/results/asap7/mru_lane/base/6_final.spef",
    "build/lp/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.v", "build/lp/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.spef"]

# The patched testbench must catch the loss and error codes swapped in the patched deskew control
[[fault]]
name = "error_cause_swapped"
build = "patch -d build/lp/tree -p1 -s < tests/faults/error_cause_swapped.patch"
fails = "bench"
