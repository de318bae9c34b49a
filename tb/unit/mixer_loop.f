+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/nwl_clock_gate.sv
rtl/nwl_sram_1p64x64.sv
rtl/nwl_cordic.sv
rtl/nwl_cordic_angle.sv
rtl/nwl_mixer.sv
rtl/nwl_loop.sv
tb/unit/mixer_loop_tb.sv
