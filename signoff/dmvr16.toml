# DMVR sign-off configuration at 16 lanes

include = "signoff/dmvr.limits.toml"
design = "build/columns16/design.json"

[files]
synth = "build/columns16/synth/dmvr.v"
def = "build/columns16/layout/6_final.def"
gds = "build/columns16/layout/6_final.gds"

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

# Feed points of the decoder top: one on every second M9 strap of each rail, in five rows 44.5 um apart,
# which models a bump array of about 43 x 44.5 um per rail (doc/integration.rst, Power)
[power]
mode = "func"
workload = "test=workload,case=workload"
sources.VDD = [["M9", 18.36, 22.2], ["M9", 61.56, 22.2], ["M9", 104.76, 22.2], ["M9", 147.96, 22.2], ["M9", 18.36, 66.7], ["M9", 61.56, 66.7], ["M9", 104.76, 66.7], ["M9", 147.96, 66.7], ["M9", 18.36, 111.2], ["M9", 61.56, 111.2], ["M9", 104.76, 111.2], ["M9", 147.96, 111.2], ["M9", 18.36, 155.7], ["M9", 61.56, 155.7], ["M9", 104.76, 155.7], ["M9", 147.96, 155.7], ["M9", 18.36, 200.2], ["M9", 61.56, 200.2], ["M9", 104.76, 200.2], ["M9", 147.96, 200.2]]
sources.VSS = [["M9", 29.16, 22.2], ["M9", 72.36, 22.2], ["M9", 115.56, 22.2], ["M9", 158.76, 22.2], ["M9", 29.16, 66.7], ["M9", 72.36, 66.7], ["M9", 115.56, 66.7], ["M9", 158.76, 66.7], ["M9", 29.16, 111.2], ["M9", 72.36, 111.2], ["M9", 115.56, 111.2], ["M9", 158.76, 111.2], ["M9", 29.16, 155.7], ["M9", 72.36, 155.7], ["M9", 115.56, 155.7], ["M9", 158.76, 155.7], ["M9", 29.16, 200.2], ["M9", 72.36, 200.2], ["M9", 115.56, 200.2], ["M9", 158.76, 200.2]]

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

# Search loop one cycle long, which the loop assertion must catch
[[fault]]
patch = "tests/faults/search_loop_cycle.patch"
fails = "bench"

# Scan chain that skips a flop, which the scan shift test must catch
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/scan_shift/break_chain.py build/columns16/layout/6_final.v build/columns16/layout/6_final.v"
command = "make scan-shift LAYOUT_DIR=build/columns16/layout SCAN_DIR=build/columns16/scan_shift"
says = "scan_shift: FAIL  chain"
needs = ["build/columns16/layout/6_final.v", "build/columns16/layout/3_gpl.log"]

# Reserved record bits
[[allow]]
what = "constant_output"
names = ["mv_data[0]", "mv_data[1]"]
reason = "bits 1:0 of every record are reserved and always zero (interface, Records)"

# Reserved command bits
[[allow]]
what = "unread_input"
names = ["cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]"]
reason = "bits 39:36 of a first command word are reserved and ignored (interface, Command words); the other reserved bits share registers with fields of other word types"
