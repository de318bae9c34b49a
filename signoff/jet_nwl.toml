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

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "aclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "bin_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 12
