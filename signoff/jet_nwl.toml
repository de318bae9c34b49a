include = "signoff/jet_nwl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/jet_nwl.v"
def = "build/flow/final/jet_nwl.def"
gds = "build/flow/final/jet_nwl.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jet_nwl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_nwl_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports exist in the RTL with the outputs tied low"
