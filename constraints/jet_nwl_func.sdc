# clocks
# The periods are read from design.json, which sets them for synthesis, layout and sign-off alike. Runs
# from outside the project's root name the file in JET_NWL_DESIGN.
proc clock_period {design port} {
  set stream [open $design]
  set text [read $stream]
  close $stream
  if {![regexp "\"port\": \"$port\",\\s*\"period_ns\": (\[0-9.\]+)" $text -> period]} {
    error "$design gives no period for $port"
  }
  return $period
}
set design [expr {[info exists ::env(JET_NWL_DESIGN)] ? $::env(JET_NWL_DESIGN) : "design.json"}]
set clk_period [clock_period $design clk]
set aclk_period [clock_period $design aclk]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]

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
# functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_load 0.012 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# samples, west
set_input_delay {*}$clk_outside -max 3.2 [get_ports {in_valid in_capture_en in_i[*] in_q[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {in_valid in_capture_en in_i[*] in_q[*]}]

# bins and reports, east
set_output_delay {*}$clk_outside -max 3.6 [get_ports {bin_* rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {bin_* rpt_valid rpt_data[*]}]
set_input_delay {*}$clk_outside -max 3.6 [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rpt_ready]

# rpt_ready loads the report output register and the FIFO read pointer in the same cycle, so it is
# reported as a group of its own
group_path -name rpt_ready -from [get_ports rpt_ready]

# control, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$aclk_outside -max 6.4 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 6.4 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# SRAM test, south
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_half bist_men bist_wen bist_ren}]
set_input_delay {*}$clk_outside -max 3.6 $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max 3.6 [get_ports bist_rdata[*]]
set_output_delay {*}$clk_outside -min 0.0 [get_ports bist_rdata[*]]

# A BIST read is captured two edges after the memory's read edge, and the RTL asserts that
# no memory is accessed on the edge between, so the macro outputs and the read mux hold
# for two cycles on their way across the die.
set bist_capture [get_pins {u_bist.bist_rdata*/D}]
set_multicycle_path -setup 2 -to $bist_capture
set_multicycle_path -hold 1 -to $bist_capture

# scan, south
# chain 7 holds the aclk flip-flops, the others the clk flip-flops
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.6 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 3.6 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$aclk_outside -max 6.4 [get_ports scan_in[7]]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$aclk_outside -max 6.4 [get_ports scan_out[7]]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports scan_out[7]]

# resets, south
# Both resets assert asynchronously and are released through their own synchronizer. The zero input
# delay only starts their paths at the pins, and the bound keeps the wire from the south pins to the
# synchronizers short.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$aclk_outside 0.0 [get_ports aresetn]
set_max_delay -ignore_clock_latency 3.0 -from [get_ports {rst_n aresetn}]
# the synchronizer removes any hold requirement on the raw reset
set_false_path -hold -from [get_ports {rst_n aresetn}]
