include = ["signoff/jet_nwl.limits.toml", "signoff/jet_nwl_common.toml"]
design = "$design"

# The flow's build folder, which a trial layout gives with -D layout=FOLDER. Another speed grade's
# clocks come from a copy of design.json given with -D design=FILE, and to the constraints in the
# environment's JET_NWL_DESIGN.
[vars]
layout = "build/flow"
design = "design.json"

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

# the 160 MHz grade of release 1.3
[[goal]]
figure = "period_ns"
max = 6.25

[[goal]]
figure = "period_aclk_ns"
max = 12.5

# release 1.2's goal of 33.3 mW at 140 MHz, scaled to 160 MHz
[[goal]]
figure = "power_mw"
max = 38.0
