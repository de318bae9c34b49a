patience = 4

# aclk is clk divided by two outside the block, with rising edges aligned at the pins
related_clocks = [["clk", "aclk"]]

# The kit's extra rule decks had not finished after two and a half hours on the full die, so they
# are left out as at a release of this size.
[decks]
extra_rules = false

# The kit's density rules are judged on the chip's die, where TopMetal2 is the chip's. The block is filled
# from Activ to TopMetal1 for that run.

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the AXI slave answers every access OKAY, as the interface description states"

[[allow]]
what = "constant_output"
names = ["rpt_data[62]", "rpt_data[63]"]
reason = "a report word's kind field, bits 63 to 60, holds 1 to 3, so synthesis ties its two upper bits low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte address bits are not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset asserts at once and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in scan shift test_mode makes the synchronizers transparent and the tester holds both resets"

