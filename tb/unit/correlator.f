+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/nwl_clock_gate.sv
rtl/nwl_sram_1p256x32.sv
rtl/nwl_pss_ref.sv
rtl/nwl_corr_lane.sv
rtl/nwl_corr_queue.sv
rtl/nwl_corr_metric.sv
rtl/nwl_corr.sv
tb/unit/correlator_tb.sv
