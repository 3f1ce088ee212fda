include = ["signoff/sheratan_mru.limits.toml", "signoff/sheratan_mru.common.toml", "signoff/sheratan_mru.product.toml"]
design = "designs/sheratan_mru.json"

# The partition's build, whose views and GDS the top reads
[vars]
lane = "build/mru_lane"

[[mode]]
name = "func"
sdc = ["constraints/sheratan_mru.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/sheratan_mru.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

[files]
synth = "build/sheratan_mru/synth/sheratan_mru.v"
def = "build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.def"
gds = "build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.gds"

# The Gray-bus report of the top must miss the first synchronizer flop of one
# write pointer bit, renamed in the fault's copy of the partition's netlist
[[fault]]
name = "gray_sync_renamed"
build = 'sed -i -E "s/(u_write_pointer_sync[.])stage1(\[2\])/\1stage0\2/" build/mru_lane/results/asap7/mru_lane/base/6_final.v'
command = "make gray-report GRAY_DIR=build/gray_fault GRAY_REPORT=build/gray_fault/gray_bus.rst"
says = "gray u_lane_0 write_pointer bit 2: no first synchronizer flop"
needs = ["build/mru_lane/results/asap7/mru_lane/base/6_final.v", "build/mru_lane/results/asap7/mru_lane/base/6_final.spef",
    "build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.v", "build/sheratan_mru/results/asap7/sheratan_mru/base/6_final.spef"]
