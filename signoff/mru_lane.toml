include = "signoff/mru_lane.limits.toml"
design = "designs/mru_lane.json"

[files]
synth = "build/mru_lane/synth/mru_lane.v"
def = "build/mru_lane/results/asap7/mru_lane/base/6_final.def"
gds = "build/mru_lane/results/asap7/mru_lane/base/6_final.gds"

# Partition port budgets. North ports are registered on both sides, and the partition keeps 291 ps
# of the period (register, about 70 um of wire and setup), so the top gets 650 ps each way.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.12, 0.85]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "ctl_*", "cfg_*", "wgt_*", "snap_req", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["snap_data*", "snap_valid", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/mru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_lane.shift.sdc"]

# The bench runs the lane where it stands in the top, so the top's memories need their models here.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
