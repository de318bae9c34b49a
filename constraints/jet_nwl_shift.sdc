# clocks
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name aclk -period 20.0 [get_ports aclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip divides clk by two and delivers the two clocks through separate branches, so their pins can be
# up to 0.15 ns apart in either direction. The skew is added to the uncertainty of every path between them.
set pin_skew 0.15
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -setup [expr {0.2 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_load 0.012 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# scan, south
# chain 7 holds the aclk flip-flops, the others the clk flip-flops
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 8.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 8.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$aclk_outside -max 8.0 [get_ports scan_in[7]]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$aclk_outside -max 8.0 [get_ports scan_out[7]]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports scan_out[7]]

# functional ports keep their budgets
set_input_delay {*}$clk_outside -max 3.2 [get_ports {in_valid in_capture_en in_i[*] in_q[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {in_valid in_capture_en in_i[*] in_q[*]}]
set_output_delay {*}$clk_outside -max 3.6 [get_ports {bin_* rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {bin_* rpt_valid rpt_data[*]}]
set_input_delay {*}$clk_outside -max 3.6 [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rpt_ready]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$aclk_outside -max 6.4 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 6.4 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_half bist_men bist_wen bist_ren}]
set_input_delay {*}$clk_outside -max 3.6 $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max 3.6 [get_ports bist_rdata[*]]
set_output_delay {*}$clk_outside -min 0.0 [get_ports bist_rdata[*]]

# resets, south
# test_mode bypasses the synchronizers, so each reset reaches the clear pin of every register of its
# domain. The tester holds both released through shift, and the bound only keeps the reset tree timed.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$aclk_outside 0.0 [get_ports aresetn]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n aresetn}]
# the tester changes the resets only with the clocks stopped
set_false_path -hold -from [get_ports {rst_n aresetn}]
