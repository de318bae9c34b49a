module jet_nwl #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        in_valid,
  input  logic        in_capture_en,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  output logic        bin_valid,
  output logic [3:0]  bin_index,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_half,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [31:0] bist_rdata
);

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;

  // resets
  logic rst_core_async;
  logic rst_core_sync;
  logic axi_rst_n_async;
  logic axi_rst_n_sync;
  logic bist_active;
  logic mem_hold;
  logic core_rst_n;
  logic core_rst_n_sync;

  nwl_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_async (rst_core_async),
    .rst_n_sync  (rst_core_sync)
  );

  nwl_reset_sync u_axi_reset (
    .clk         (aclk),
    .rst_n_in    (aresetn),
    .test_mode   (test_mode),
    .rst_n_async (axi_rst_n_async),
    .rst_n_sync  (axi_rst_n_sync)
  );

  // BIST holds the sample path in reset, except in scan test where the reset pin rules
  assign core_rst_n      = rst_core_async & (~bist_active | test_mode);
  assign core_rst_n_sync = rst_core_sync & ~bist_active;

  // register file to core
  logic [7:0]       cfg_enable;
  logic [7:0][3:0]  cfg_bin;
  logic [7:0][15:0] cfg_freq;
  logic [7:0][15:0] cfg_drift;
  logic [7:0]       cfg_toggle;
  logic [7:0]       cfg_toggle_seen;
  logic [23:0]      peak_threshold;
  logic [19:0]      loop_gains;
  logic [2:0]       report_enable;

  // core to register file
  logic [23:0]      dsn;
  logic [15:0]      block_cycles_last;
  logic [15:0]      block_cycles_max;
  logic [15:0]      report_drops;
  logic             report_waiting;
  logic [15:0]      peak_drops;
  logic [7:0]       carrier_locked;
  logic [7:0][3:0]  carrier_epoch;
  logic [7:0][15:0] carrier_freq;
  logic [7:0][31:0] carrier_cell;
  logic [7:0][23:0] carrier_timing;
  logic [7:0]       carrier_active;

  // sample path
  logic         capture_en;
  logic         smp_valid;
  logic [11:0]  smp_i;
  logic [11:0]  smp_q;
  logic         br_valid;
  logic         br_first;
  logic [3:0]   br_pos;
  logic [127:0] br_data;
  logic         fft_valid;
  logic [3:0]   fft_index;
  logic [31:0]  fft_data;
  logic         mix_valid;
  logic [2:0]   mix_carrier;
  logic [31:0]  mix_data;
  logic [23:0]  mix_dsn;
  logic         mix_first;
  logic         mix_slot;

  // visit results and peaks
  logic         vr_valid;
  logic [2:0]   vr_carrier;
  logic [3:0]   vr_epoch;
  logic         vr_found;
  logic [1:0]   vr_nid2;
  logic [23:0]  vr_pos;
  logic [23:0]  vr_metric;
  logic [31:0]  vr_corr;
  logic         pk_valid;
  logic [2:0]   pk_carrier;
  logic [3:0]   pk_epoch;
  logic [1:0]   pk_nid2;
  logic [23:0]  pk_pos;
  logic [23:0]  pk_metric;
  logic         swap_busy;

  // report sources
  logic         corr_rpt_valid;
  logic [63:0]  corr_rpt_data;
  logic         sss_rpt_valid;
  logic [63:0]  sss_rpt_data;
  logic         loop_rpt_valid;
  logic [63:0]  loop_rpt_data;

  // memory ports from the units
  logic         hist0_a_men;
  logic         hist0_a_wen;
  logic         hist0_a_ren;
  logic [5:0]   hist0_a_addr;
  logic [31:0]  hist0_a_din;
  logic [31:0]  hist0_a_dout;
  logic         hist0_b_men;
  logic         hist0_b_wen;
  logic         hist0_b_ren;
  logic [5:0]   hist0_b_addr;
  logic [31:0]  hist0_b_din;
  logic [31:0]  hist0_b_dout;
  logic         hist1_a_men;
  logic         hist1_a_wen;
  logic         hist1_a_ren;
  logic [5:0]   hist1_a_addr;
  logic [31:0]  hist1_a_din;
  logic [31:0]  hist1_a_dout;
  logic         hist1_b_men;
  logic         hist1_b_wen;
  logic         hist1_b_ren;
  logic [5:0]   hist1_b_addr;
  logic [31:0]  hist1_b_din;
  logic [31:0]  hist1_b_dout;
  logic [3:0]        cbuf_men;
  logic [3:0]        cbuf_wen;
  logic [3:0]        cbuf_ren;
  logic [3:0][7:0]   cbuf_addr;
  logic [3:0][31:0]  cbuf_din;
  logic [3:0][31:0]  cbuf_dout;
  logic         ctx_men;
  logic         ctx_wen;
  logic         ctx_ren;
  logic [5:0]   ctx_addr;
  logic [63:0]  ctx_din;
  logic [63:0]  ctx_dout;
  logic         sss_men;
  logic         sss_wen;
  logic         sss_ren;
  logic [5:0]   sss_addr;
  logic [63:0]  sss_din;
  logic [63:0]  sss_dout;

  // mixer to loop context port
  logic         mix_ctx_men;
  logic         mix_ctx_wen;
  logic [5:0]   mix_ctx_addr;
  logic [63:0]  mix_ctx_din;
  logic [63:0]  ctx_rdata;
  logic [7:0]   loop_ctx_valid;

  // BIST side of the memories
  logic         mem_bist_en;
  logic         mem_bist_wen;
  logic         mem_bist_ren;
  logic [7:0]   mem_bist_addr;
  logic [31:0]  mem_bist_din;
  logic [63:0]  wide_bist_din;
  logic [63:0]  wide_bist_bm;
  logic [1:0]   hist_bist_a_men;
  logic [1:0]   hist_bist_b_men;
  logic [3:0]   cbuf_bist_men;
  logic         ctx_bist_men;
  logic         sss_bist_men;

  // west edge
  nwl_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_capture_en (in_capture_en),
    .in_i          (in_i),
    .in_q          (in_q),
    .capture_en    (capture_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q)
  );

  // filter bank and FFT
  nwl_pfb u_pfb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .capture_en   (capture_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .hist0_a_men  (hist0_a_men),
    .hist0_a_wen  (hist0_a_wen),
    .hist0_a_ren  (hist0_a_ren),
    .hist0_a_addr (hist0_a_addr),
    .hist0_a_din  (hist0_a_din),
    .hist0_a_dout (hist0_a_dout),
    .hist0_b_men  (hist0_b_men),
    .hist0_b_wen  (hist0_b_wen),
    .hist0_b_ren  (hist0_b_ren),
    .hist0_b_addr (hist0_b_addr),
    .hist0_b_din  (hist0_b_din),
    .hist0_b_dout (hist0_b_dout),
    .hist1_a_men  (hist1_a_men),
    .hist1_a_wen  (hist1_a_wen),
    .hist1_a_ren  (hist1_a_ren),
    .hist1_a_addr (hist1_a_addr),
    .hist1_a_din  (hist1_a_din),
    .hist1_a_dout (hist1_a_dout),
    .hist1_b_men  (hist1_b_men),
    .hist1_b_wen  (hist1_b_wen),
    .hist1_b_ren  (hist1_b_ren),
    .hist1_b_addr (hist1_b_addr),
    .hist1_b_din  (hist1_b_din),
    .hist1_b_dout (hist1_b_dout),
    .br_valid     (br_valid),
    .br_first     (br_first),
    .br_pos       (br_pos),
    .br_data      (br_data)
  );

  nwl_fft16 u_fft (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .br_valid   (br_valid),
    .br_first   (br_first),
    .br_pos     (br_pos),
    .br_data    (br_data),
    .fft_valid  (fft_valid),
    .fft_index  (fft_index),
    .fft_data   (fft_data)
  );

  // east edge bins
  nwl_bin_out u_bin_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .fft_valid  (fft_valid),
    .fft_index  (fft_index),
    .fft_data   (fft_data),
    .bin_valid  (bin_valid),
    .bin_index  (bin_index),
    .bin_i      (bin_i),
    .bin_q      (bin_q)
  );

  // carriers
  nwl_mixer #(.NUM_LANES(NUM_LANES)) u_mixer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (scan_en),
    .capture_en     (capture_en),
    .fft_valid      (fft_valid),
    .fft_index      (fft_index),
    .fft_data       (fft_data),
    .cfg_enable     (cfg_enable),
    .cfg_bin        (cfg_bin),
    .cfg_freq       (cfg_freq),
    .cfg_toggle     (cfg_toggle),
    .cfg_toggle_seen (cfg_toggle_seen),
    .mix_ctx_men    (mix_ctx_men),
    .mix_ctx_wen    (mix_ctx_wen),
    .mix_ctx_addr   (mix_ctx_addr),
    .mix_ctx_din    (mix_ctx_din),
    .ctx_rdata      (ctx_rdata),
    .loop_ctx_valid (loop_ctx_valid),
    .mix_valid      (mix_valid),
    .mix_carrier    (mix_carrier),
    .mix_data       (mix_data),
    .mix_dsn        (mix_dsn),
    .mix_first      (mix_first),
    .mix_slot       (mix_slot),
    .carrier_active (carrier_active),
    .carrier_epoch  (carrier_epoch),
    .dsn            (dsn)
  );

  nwl_corr #(.NUM_LANES(NUM_LANES)) u_corr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_n_sync        (core_rst_n_sync),
    .scan_en           (scan_en),
    .capture_en        (capture_en),
    .mix_valid         (mix_valid),
    .mix_carrier       (mix_carrier),
    .mix_data          (mix_data),
    .mix_dsn           (mix_dsn),
    .mix_first         (mix_first),
    .mix_slot          (mix_slot),
    .dsn               (dsn),
    .carrier_active    (carrier_active),
    .carrier_epoch     (carrier_epoch),
    .peak_threshold    (peak_threshold),
    .report_enable     (report_enable),
    .swap_busy         (swap_busy),
    .cbuf_men          (cbuf_men),
    .cbuf_wen          (cbuf_wen),
    .cbuf_ren          (cbuf_ren),
    .cbuf_addr         (cbuf_addr),
    .cbuf_din          (cbuf_din),
    .cbuf_dout         (cbuf_dout),
    .vr_valid          (vr_valid),
    .vr_carrier        (vr_carrier),
    .vr_epoch          (vr_epoch),
    .vr_found          (vr_found),
    .vr_nid2           (vr_nid2),
    .vr_pos            (vr_pos),
    .vr_metric         (vr_metric),
    .vr_corr           (vr_corr),
    .pk_valid          (pk_valid),
    .pk_carrier        (pk_carrier),
    .pk_epoch          (pk_epoch),
    .pk_nid2           (pk_nid2),
    .pk_pos            (pk_pos),
    .pk_metric         (pk_metric),
    .corr_rpt_valid    (corr_rpt_valid),
    .corr_rpt_data     (corr_rpt_data),
    .block_cycles_last (block_cycles_last),
    .block_cycles_max  (block_cycles_max)
  );

  nwl_loop #(.NUM_LANES(NUM_LANES)) u_loop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (scan_en),
    .capture_en     (capture_en),
    .vr_valid       (vr_valid),
    .vr_carrier     (vr_carrier),
    .vr_epoch       (vr_epoch),
    .vr_found       (vr_found),
    .vr_nid2        (vr_nid2),
    .vr_pos         (vr_pos),
    .vr_metric      (vr_metric),
    .vr_corr        (vr_corr),
    .carrier_active (carrier_active),
    .carrier_epoch  (carrier_epoch),
    .cfg_drift      (cfg_drift),
    .loop_gains     (loop_gains),
    .report_enable  (report_enable),
    .swap_busy      (swap_busy),
    .loop_rpt_valid (loop_rpt_valid),
    .loop_rpt_data  (loop_rpt_data),
    .carrier_locked (carrier_locked),
    .carrier_freq   (carrier_freq),
    .carrier_timing (carrier_timing),
    .mix_ctx_men    (mix_ctx_men),
    .mix_ctx_wen    (mix_ctx_wen),
    .mix_ctx_addr   (mix_ctx_addr),
    .mix_ctx_din    (mix_ctx_din),
    .ctx_rdata      (ctx_rdata),
    .loop_ctx_valid (loop_ctx_valid),
    .ctx_men        (ctx_men),
    .ctx_wen        (ctx_wen),
    .ctx_ren        (ctx_ren),
    .ctx_addr       (ctx_addr),
    .ctx_din        (ctx_din),
    .ctx_dout       (ctx_dout)
  );

  nwl_sss #(.NUM_LANES(NUM_LANES)) u_sss_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (scan_en),
    .capture_en     (capture_en),
    .pk_valid       (pk_valid),
    .pk_carrier     (pk_carrier),
    .pk_epoch       (pk_epoch),
    .pk_nid2        (pk_nid2),
    .pk_pos         (pk_pos),
    .pk_metric      (pk_metric),
    .mix_valid      (mix_valid),
    .mix_carrier    (mix_carrier),
    .mix_data       (mix_data),
    .mix_dsn        (mix_dsn),
    .mix_first      (mix_first),
    .carrier_active (carrier_active),
    .carrier_epoch  (carrier_epoch),
    .report_enable  (report_enable),
    .sss_men        (sss_men),
    .sss_wen        (sss_wen),
    .sss_ren        (sss_ren),
    .sss_addr       (sss_addr),
    .sss_din        (sss_din),
    .sss_dout       (sss_dout),
    .sss_rpt_valid  (sss_rpt_valid),
    .sss_rpt_data   (sss_rpt_data),
    .carrier_cell   (carrier_cell),
    .peak_drops     (peak_drops)
  );

  // east edge reports
  nwl_report u_report (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .capture_en      (capture_en),
    .corr_rpt_valid  (corr_rpt_valid),
    .corr_rpt_data   (corr_rpt_data),
    .sss_rpt_valid   (sss_rpt_valid),
    .sss_rpt_data    (sss_rpt_data),
    .loop_rpt_valid  (loop_rpt_valid),
    .loop_rpt_data   (loop_rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_ready       (rpt_ready),
    .report_waiting  (report_waiting),
    .report_drops    (report_drops)
  );

  // control
  nwl_axi_regs #(.NUM_LANES(NUM_LANES)) u_regs (
    .aclk              (aclk),
    .axi_rst_n_async   (axi_rst_n_async),
    .axi_rst_n_sync    (axi_rst_n_sync),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_bin           (cfg_bin),
    .cfg_freq          (cfg_freq),
    .cfg_drift         (cfg_drift),
    .cfg_toggle        (cfg_toggle),
    .cfg_toggle_seen   (cfg_toggle_seen),
    .peak_threshold    (peak_threshold),
    .loop_gains        (loop_gains),
    .report_enable     (report_enable),
    .dsn               (dsn),
    .block_cycles_last (block_cycles_last),
    .block_cycles_max  (block_cycles_max),
    .report_drops      (report_drops),
    .peak_drops        (peak_drops),
    .core_in_reset     (~core_rst_n_sync),
    .bist_active       (bist_active),
    .report_waiting    (report_waiting),
    .carrier_locked    (carrier_locked),
    .carrier_epoch     (carrier_epoch),
    .carrier_freq      (carrier_freq),
    .carrier_cell      (carrier_cell),
    .carrier_timing    (carrier_timing)
  );

  // SRAM test port
  nwl_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_core_async),
    .rst_n_sync      (rst_core_sync),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_half       (bist_half),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_rdata      (bist_rdata),
    .bist_active     (bist_active),
    .mem_hold        (mem_hold),
    .mem_bist_en     (mem_bist_en),
    .mem_bist_wen    (mem_bist_wen),
    .mem_bist_ren    (mem_bist_ren),
    .mem_bist_addr   (mem_bist_addr),
    .mem_bist_din    (mem_bist_din),
    .wide_bist_din   (wide_bist_din),
    .wide_bist_bm    (wide_bist_bm),
    .hist_bist_a_men (hist_bist_a_men),
    .hist_bist_b_men (hist_bist_b_men),
    .cbuf_bist_men   (cbuf_bist_men),
    .ctx_bist_men    (ctx_bist_men),
    .sss_bist_men    (sss_bist_men),
    .hist0_a_dout    (hist0_a_dout),
    .hist0_b_dout    (hist0_b_dout),
    .hist1_a_dout    (hist1_a_dout),
    .hist1_b_dout    (hist1_b_dout),
    .cbuf0_dout      (cbuf_dout[0]),
    .cbuf1_dout      (cbuf_dout[1]),
    .cbuf2_dout      (cbuf_dout[2]),
    .cbuf3_dout      (cbuf_dout[3]),
    .ctx_dout        (ctx_dout),
    .sss_dout        (sss_dout)
  );

  // filter history
  nwl_sram_2p64x32 u_hist0 (
    .clk        (clk),
    .a_men      (hist0_a_men & ~mem_hold),
    .a_wen      (hist0_a_wen),
    .a_ren      (hist0_a_ren),
    .a_addr     (hist0_a_addr),
    .a_din      (hist0_a_din),
    .a_dout     (hist0_a_dout),
    .b_men      (hist0_b_men & ~mem_hold),
    .b_wen      (hist0_b_wen),
    .b_ren      (hist0_b_ren),
    .b_addr     (hist0_b_addr),
    .b_din      (hist0_b_din),
    .b_dout     (hist0_b_dout),
    .bist_en    (mem_bist_en),
    .bist_a_men (hist_bist_a_men[0]),
    .bist_b_men (hist_bist_b_men[0]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din)
  );

  nwl_sram_2p64x32 u_hist1 (
    .clk        (clk),
    .a_men      (hist1_a_men & ~mem_hold),
    .a_wen      (hist1_a_wen),
    .a_ren      (hist1_a_ren),
    .a_addr     (hist1_a_addr),
    .a_din      (hist1_a_din),
    .a_dout     (hist1_a_dout),
    .b_men      (hist1_b_men & ~mem_hold),
    .b_wen      (hist1_b_wen),
    .b_ren      (hist1_b_ren),
    .b_addr     (hist1_b_addr),
    .b_din      (hist1_b_din),
    .b_dout     (hist1_b_dout),
    .bist_en    (mem_bist_en),
    .bist_a_men (hist_bist_a_men[1]),
    .bist_b_men (hist_bist_b_men[1]),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_din   (mem_bist_din)
  );

  // carrier buffers
  nwl_sram_1p256x32 u_cbuf0 (
    .clk       (clk),
    .men       (cbuf_men[0] & ~mem_hold),
    .wen       (cbuf_wen[0]),
    .ren       (cbuf_ren[0]),
    .addr      (cbuf_addr[0]),
    .din       (cbuf_din[0]),
    .dout      (cbuf_dout[0]),
    .bist_en   (mem_bist_en),
    .bist_men  (cbuf_bist_men[0]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  nwl_sram_1p256x32 u_cbuf1 (
    .clk       (clk),
    .men       (cbuf_men[1] & ~mem_hold),
    .wen       (cbuf_wen[1]),
    .ren       (cbuf_ren[1]),
    .addr      (cbuf_addr[1]),
    .din       (cbuf_din[1]),
    .dout      (cbuf_dout[1]),
    .bist_en   (mem_bist_en),
    .bist_men  (cbuf_bist_men[1]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  nwl_sram_1p256x32 u_cbuf2 (
    .clk       (clk),
    .men       (cbuf_men[2] & ~mem_hold),
    .wen       (cbuf_wen[2]),
    .ren       (cbuf_ren[2]),
    .addr      (cbuf_addr[2]),
    .din       (cbuf_din[2]),
    .dout      (cbuf_dout[2]),
    .bist_en   (mem_bist_en),
    .bist_men  (cbuf_bist_men[2]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  nwl_sram_1p256x32 u_cbuf3 (
    .clk       (clk),
    .men       (cbuf_men[3] & ~mem_hold),
    .wen       (cbuf_wen[3]),
    .ren       (cbuf_ren[3]),
    .addr      (cbuf_addr[3]),
    .din       (cbuf_din[3]),
    .dout      (cbuf_dout[3]),
    .bist_en   (mem_bist_en),
    .bist_men  (cbuf_bist_men[3]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  // loop contexts
  nwl_sram_1p64x64 u_ctx (
    .clk       (clk),
    .men       (ctx_men & ~mem_hold),
    .wen       (ctx_wen),
    .ren       (ctx_ren),
    .addr      (ctx_addr),
    .din       (ctx_din),
    .dout      (ctx_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (ctx_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr[5:0]),
    .bist_din  (wide_bist_din),
    .bist_bm   (wide_bist_bm)
  );

  // SSS scratch
  nwl_sram_1p64x64 u_sss (
    .clk       (clk),
    .men       (sss_men & ~mem_hold),
    .wen       (sss_wen),
    .ren       (sss_ren),
    .addr      (sss_addr),
    .din       (sss_din),
    .dout      (sss_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (sss_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr[5:0]),
    .bist_din  (wide_bist_din),
    .bist_bm   (wide_bist_bm)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
