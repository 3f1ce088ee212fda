include = "signoff/sheratan_mru.limits.toml"
design = "designs/sheratan_mru.json"

[files]
synth = "build/sheratan_mru/synth/sheratan_mru.v"
def = "build/sheratan_mru/results/6_final.def"
gds = "build/sheratan_mru/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sheratan_mru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sheratan_mru.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "mru_lane"
lef = "build/mru_lane/views/mru_lane.lef"
gds = "build/mru_lane/results/6_final.gds"
lib = { slow = "build/mru_lane/views/mru_lane_slow.lib", typical = "build/mru_lane/views/mru_lane_typical.lib", fast = "build/mru_lane/views/mru_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
