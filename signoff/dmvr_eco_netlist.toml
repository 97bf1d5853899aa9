# DMVR late kit ECO, frozen netlist against the signed layout's

include = "signoff/dmvr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dmvr.v"
def = "build/eco/7_eco.def"
gds = "build/eco/7_eco.gds"

[frozen]
start = "build/layout/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the ECO may only resize cells and add buffers, and leaves the ports and clock tree of the signed layout as they are"

# Window storage macro
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

# Template macro
[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64.v"]
