# DMVR sign-off configuration

include = "signoff/dmvr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dmvr.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/dmvr.sdc"]
vars = { SIGNOFF_MODE = "func" }

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/dmvr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Window storage macro
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

# Template macro
[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after the first global placement"

# Reset, which has no budget of its own and takes that of the command port beside it
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

# Scan chain ends
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.380]

# Functional ports in shift mode, at their functional budgets
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "nbr_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "mv_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
