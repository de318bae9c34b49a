include = ["signoff/jet_nwl.limits.toml", "signoff/jet_nwl_common.toml"]
design = "build/eco_rev1/design.json"

[files]
synth = "build/eco_rev1/synth/jet_nwl.v"
def = "build/eco_rev1/jet_nwl.def"
gds = "build/eco_rev1/jet_nwl.gds"

# Revision 1 is wired from spare gates on the layout of revision 0 after its ECO stage. Its metal fill is
# drawn again around the new wires, and the supply straps are held.
[frozen]
start = "build/flow/eco/jet_nwl.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change: spare gates wired on Metal1 to Metal5, every cell and the supply straps in place"

# The ports and pins are those of revision 0, so the abstract is held to its committed one.
[[rebuilt]]
committed = "views/jet_nwl.lef"
built = "build/eco_rev1/views/jet_nwl.lef"

[[rebuilt]]
committed = "views/rev1/jet_nwl_*.lib"
built = "build/eco_rev1/views/jet_nwl_*.lib"

# No cell changes, and only the nets of the patch are routed again: the eight spare outputs, the seven
# nets whose loads change (the report flag, four address decodes and the two data inputs) and the seven
# tie nets that the spares' inputs leave. The metal fill drawn again around them counts as one more.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23
