# DMVR sign-off configuration of the late kit ECO

include = "signoff/dmvr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dmvr.v"
def = "build/eco/7_eco.def"
gds = "build/eco/7_eco.gds"

# Late kit corners: Liberty without the banned cells, extraction rules with 10% more capacitance on M2 to M7
[[corner]]
name = "SS"
role = "slow"
lib = ["build/late_kit/asap7sc7p5t_*_LVT_SS_*.lib", "build/late_kit/asap7sc7p5t_*_SLVT_SS_*.lib"]
rcx = "build/late_kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/late_kit/asap7sc7p5t_*_LVT_TT_*.lib", "build/late_kit/asap7sc7p5t_*_SLVT_TT_*.lib"]
rcx = "build/late_kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/late_kit/asap7sc7p5t_*_LVT_FF_*.lib", "build/late_kit/asap7sc7p5t_*_SLVT_FF_*.lib"]
rcx = "build/late_kit/rcx_patterns.rules"

# Signed layout that the ECO starts from
[frozen]
start = "build/layout/6_final.def"
keep = ["pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the ECO may only resize cells and add buffers, placed around the locked cells of the signed layout, and leaves its pins, outline, macros and clock tree as they are"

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

# Feed points of the decoder top, as for the signed layout (doc/integration.rst, Power)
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
