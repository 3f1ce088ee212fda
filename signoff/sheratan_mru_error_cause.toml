# Release 1.1: the error cause ECO on the top's routed 1.0 database. The limits, corners, modes,
# memories and power are the top's own; the design is the patched copy that make builds.
include = ["signoff/sheratan_mru.limits.toml", "signoff/sheratan_mru.common.toml", "signoff/sheratan_mru.product.toml"]
design = "$eco/design.json"

[vars]
eco = "build/eco/error_cause"
lane = "build/mru_lane"

# The functional constraints are the patched copy's, which bound each lane reset to the top's
# new synchronizer as well as to the partition's pin.
[[mode]]
name = "func"
sdc = ["$eco/tree/constraints/sheratan_mru.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["$eco/tree/constraints/sheratan_mru.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

[files]
synth = "$eco/synth/sheratan_mru.v"
def = "$eco/results/asap7/sheratan_mru/base/6_final.def"
gds = "$eco/results/asap7/sheratan_mru/base/6_final.gds"

# The lane resets also reach the core clock through a reset synchronizer of their own, which
# stretches a pulse of any width, and two flops that take its asynchronous assertion in.
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["lane_reset_watch*.u_reset_sync.stage1", "lane_reset_watch*.u_reset_sync.stage2"]
reason = "each asynchronous lane reset is also stretched on the core clock, so that the deskew control can tell a lane reset from an error"

# The start is the top's routed 1.0 database. The ECO removes the 1.0 gates that fed only the
# 24 rewired bits of u_result_tx.ready_values, and adds the patch's 88 flops to the core clock
# tree; nothing else of 1.0 may move, change or leave.
[frozen]
start = "build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_18446_", "_18448_", "_18450_", "_18464_", "_18466_", "_18468_", "_18482_", "_18484_",
    "_18486_", "_18500_", "_18502_", "_18504_", "_18517_", "_18519_", "_18521_", "_18534_",
    "_18536_", "_18538_", "_18551_", "_18553_", "_18555_", "_18569_", "_18572_", "_18574_",
    "hold15971", "hold15976",
    "lane_reset_watch*", "u_deskew.cause*", "u_deskew.reset_age*", "u_lane_reset_seen_sync*",
]
reason = "the 26 named cells of 1.0 fed only the rewired register inputs and were left without loads; the flops of the lane reset synchronizers and of the deskew control's cause and reset age are new sinks of the core clock tree"

# ECO TARGETS
# The patch's cone is 390 cells: 88 flops, 286 gates and 16 tie cells, by the plan of
# scripts/eco_plan.py. The caps allow a quarter more for fanout buffers and timing repair of the
# new paths, the 26 gates of 1.0 that fed only the rewired register inputs, no moved or resized
# cell of 1.0, and the 725 nets of the new cells plus up to a third more that the router moves.
[[goal]]
figure = "cells_added"
max = 490

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# The patched testbench must catch the loss and error codes swapped in the patched deskew control.
# The patch applies to the patched copy of the tree, whose RTL the design description names.
[[fault]]
name = "error_cause_swapped"
build = "patch -d build/eco/error_cause/tree -p1 -s < tests/faults/error_cause_swapped.patch"
fails = "bench"
