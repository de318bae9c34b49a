include = ["signoff/jet_nwl.limits.toml", "signoff/jet_nwl_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/jet_nwl.v"
def = "build/flow/eco/jet_nwl.def"
gds = "build/flow/eco/jet_nwl.gds"

[frozen]
start = "build/flow/final/jet_nwl.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the timing ECO on the routed layout only sizes cells and adds hold buffers"

# hand-off views, committed and held to the ones that make views just built
[[rebuilt]]
committed = "views/jet_nwl.lef"
built = "build/views/jet_nwl.lef"

[[rebuilt]]
committed = "views/jet_nwl_*.lib"
built = "build/views/jet_nwl_*.lib"
