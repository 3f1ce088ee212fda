# Release 1.1: the error cause ECO on the top's routed 1.0 database. The limits, corners, modes,
# memories and power are the top's own; the design is the patched copy that make builds.
include = ["signoff/sheratan_mru.limits.toml", "signoff/sheratan_mru.common.toml"]
design = "$eco/design.json"

[vars]
eco = "build/eco/error_cause"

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
