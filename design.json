{
  "top": "jet_nwl",
  "files": [
    "rtl/nwl_axi_regs.sv",
    "rtl/nwl_bin_out.sv",
    "rtl/nwl_bist.sv",
    "rtl/nwl_clock_gate.sv",
    "rtl/nwl_cordic.sv",
    "rtl/nwl_cordic_angle.sv",
    "rtl/nwl_corr.sv",
    "rtl/nwl_corr_lane.sv",
    "rtl/nwl_corr_metric.sv",
    "rtl/nwl_corr_queue.sv",
    "rtl/nwl_fft16.sv",
    "rtl/nwl_input.sv",
    "rtl/nwl_loop.sv",
    "rtl/nwl_mixer.sv",
    "rtl/nwl_pfb.sv",
    "rtl/nwl_pfb_coeffs.sv",
    "rtl/nwl_pss_ref.sv",
    "rtl/nwl_report.sv",
    "rtl/nwl_reset_sync.sv",
    "rtl/nwl_sram_1p256x32.sv",
    "rtl/nwl_sram_1p64x64.sv",
    "rtl/nwl_sram_2p64x32.sv",
    "rtl/nwl_sss.sv",
    "rtl/nwl_sss_coeff.sv",
    "rtl/nwl_sss_detect.sv",
    "rtl/nwl_sss_index.sv",
    "rtl/nwl_sss_sequence.sv",
    "rtl/nwl_sss_twiddle.sv",
    "rtl/jet_nwl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jet_nwl_tb",
    "files": [
      "tb/jet_nwl_axi_master.sv",
      "tb/jet_nwl_bin_check.sv",
      "tb/jet_nwl_report_check.sv",
      "tb/jet_nwl_harness.sv",
      "tb/jet_nwl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=capture_drops",
      "+test=resets",
      "+test=report_backpressure",
      "+test=carrier_changes",
      "+test=loop_drift",
      "+test=bist",
      "+test=sss_abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jet_nwl/engine.py",
  "macros": [
    "RM_IHPSG13_2P_64x32_c2",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jet_nwl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
