+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_64x32_c2.v
rtl/nwl_clock_gate.sv
rtl/nwl_sram_2p64x32.sv
rtl/nwl_input.sv
rtl/nwl_pfb_coeffs.sv
rtl/nwl_pfb.sv
rtl/nwl_fft16.sv
rtl/nwl_bin_out.sv
tb/unit/filter_bank_tb.sv
