include = ["signoff/jet_nwl.limits.toml", "signoff/jet_nwl_common.toml"]
design = "design.json"

# the flow's build folder, which a trial layout gives with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/jet_nwl.v"
def = "$layout/eco/jet_nwl.def"
gds = "$layout/eco/jet_nwl.gds"

[frozen]
start = "$layout/final/jet_nwl.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the timing ECO on the routed layout only sizes cells and adds hold buffers"

# hand-off views, committed and held to the ones that make views just built
[[rebuilt]]
committed = "views/jet_nwl.lef"
built = "build/views/jet_nwl.lef"

[[rebuilt]]
committed = "views/jet_nwl_*.lib"
built = "build/views/jet_nwl_*.lib"

# release 1.2: 10% below release 1.1's 37.04 mW, measured as it was
[[goal]]
figure = "power_mw"
max = 33.3
