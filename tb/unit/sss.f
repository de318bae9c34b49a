+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/nwl_clock_gate.sv
rtl/nwl_sram_1p64x64.sv
rtl/nwl_sss_twiddle.sv
rtl/nwl_sss_coeff.sv
rtl/nwl_sss_index.sv
rtl/nwl_sss_sequence.sv
rtl/nwl_sss_detect.sv
rtl/nwl_sss.sv
tb/unit/sss_tb.sv
