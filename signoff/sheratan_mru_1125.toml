# The top at the 1.125 GHz speed grade: release 1.1's function in the same outline, pins, partitions
# and memories. The design is the grade's patched copy of the tree, which make grade-tree builds,
# and the partition's views are the grade's own.
include = ["signoff/sheratan_mru_1125.limits.toml", "signoff/sheratan_mru.common.toml", "signoff/sheratan_mru.product.toml"]
design = "$grade/sheratan_mru.json"

[vars]
grade = "build/grade/1125"
lane = "build/grade/1125/build/mru_lane"

[[mode]]
name = "func"
sdc = ["$grade/tree/constraints/sheratan_mru.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["$grade/tree/constraints/sheratan_mru.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

[files]
synth = "$grade/build/sheratan_mru/synth/sheratan_mru.v"
def = "$grade/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.def"
gds = "$grade/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.gds"

# The lane resets also reach the core clock through a reset synchronizer of their own, as in
# release 1.1.
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["lane_reset_watch*.u_reset_sync.stage1", "lane_reset_watch*.u_reset_sync.stage2"]
reason = "each asynchronous lane reset is also stretched on the core clock, so that the deskew control can tell a lane reset from an error"

# The grade drops into the chip floorplan of release 1.0, so the routed top of 1.0 fixes its
# outline, ports and pins. Placement and the clock tree are the grade's own.
[frozen]
start = "build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps the top's outline, ports and pins of release 1.0"

# The Gray-bus report of the top must miss the first synchronizer flop of one write pointer bit,
# renamed in the fault's copy of the grade's partition netlist
[[fault]]
name = "gray_sync_renamed"
build = 'sed -i -E "s/(u_write_pointer_sync[.])stage1(\[2\])/\1stage0\2/" build/grade/1125/build/mru_lane/results/asap7/mru_lane/base/6_final.v'
command = "make -C build/grade/1125/tree gray-report GRAY_DIR=build/gray_fault GRAY_REPORT=build/gray_fault/gray_bus.rst"
says = "gray u_lane_0 write_pointer bit 2: no first synchronizer flop"
needs = ["build/grade/1125/build/mru_lane/results/asap7/mru_lane/base/6_final.v", "build/grade/1125/build/mru_lane/results/asap7/mru_lane/base/6_final.spef",
    "build/grade/1125/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.v", "build/grade/1125/build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.spef"]
