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

# release 3.0, the 140 MHz grade with 64-word history SRAMs, on a die at least 6% below release 1.3's
# 3,277,619 um2; the locked die limit stays as it is
[[goal]]
figure = "die_area_r3_um2"
value = "die_area_um2"
max = 3080000

[[goal]]
figure = "period_ns"
max = 7.142

[[goal]]
figure = "period_aclk_ns"
max = 14.284

[[goal]]
figure = "power_mw"
max = 33.3
