`timescale 1ns/1ps

module control_tb;

  parameter int    NUM_LANES = 4;
  parameter string CASES     = "tests/cases/control";

  localparam int OP_END        = 0;
  localparam int OP_WRITE      = 1;
  localparam int OP_READ       = 2;
  localparam int OP_READ_WRITE = 3;
  localparam int OP_RESET      = 4;
  localparam int OP_OUTPUTS    = 5;

  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  localparam logic [11:0] PARAMS = 12'h004;
  localparam logic [11:0] STATUS = 12'h00C;

  // the bench checks revision 1, whichever revision of the model wrote the vectors
  localparam logic [3:0] REVISION = 4'd1;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // clocks with aligned rising edges, aclk rising with every second clk edge
  logic clk  = 1'b0;
  logic aclk = 1'b0;

  always begin
    #3.571;
    clk  = 1'b1;
    aclk = ~aclk;
    #3.571;
    clk  = 1'b0;
  end

  // resets as the top makes them
  logic rst_n_pin   = 1'b1;
  logic aresetn_pin = 1'b1;
  logic bist_active;
  logic core_rst_n;
  logic core_rst_n_sync;
  logic bist_rst_n;
  logic bist_rst_n_sync;
  logic axi_rst_n_async;
  logic axi_rst_n_sync;

  nwl_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n_pin & ~bist_active),
    .test_mode   (1'b0),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  nwl_reset_sync u_bist_reset (
    .clk         (clk),
    .rst_n_in    (rst_n_pin),
    .test_mode   (1'b0),
    .rst_n_async (bist_rst_n),
    .rst_n_sync  (bist_rst_n_sync)
  );

  nwl_reset_sync u_axi_reset (
    .clk         (aclk),
    .rst_n_in    (aresetn_pin),
    .test_mode   (1'b0),
    .rst_n_async (axi_rst_n_async),
    .rst_n_sync  (axi_rst_n_sync)
  );

  // register file
  logic             s_axi_awvalid = 1'b0;
  logic             s_axi_awready;
  logic [11:0]      s_axi_awaddr  = '0;
  logic             s_axi_wvalid  = 1'b0;
  logic             s_axi_wready;
  logic [31:0]      s_axi_wdata   = '0;
  logic [3:0]       s_axi_wstrb   = '0;
  logic             s_axi_bvalid;
  logic             s_axi_bready  = 1'b1;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_arvalid = 1'b0;
  logic             s_axi_arready;
  logic [11:0]      s_axi_araddr  = '0;
  logic             s_axi_rvalid;
  logic             s_axi_rready  = 1'b1;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;

  logic [7:0]       cfg_enable;
  logic [7:0][3:0]  cfg_bin;
  logic [7:0][15:0] cfg_freq;
  logic [7:0][15:0] cfg_drift;
  logic [7:0]       cfg_toggle;
  logic [7:0]       cfg_toggle_seen;
  logic [7:0]       present_carriers;

  // no core takes the configuration here, so every carrier stays marked changed
  assign cfg_toggle_seen  = 8'd0;
  assign present_carriers = (NUM_LANES == 3) ? 8'h3F : 8'hFF;
  logic [23:0]      peak_threshold;
  logic [19:0]      loop_gains;
  logic [2:0]       report_enable;

  logic [31:0]      status_words [0:39];
  logic             report_waiting = 1'b0;
  logic [7:0][3:0]  carrier_epoch;
  logic [7:0][15:0] carrier_freq;
  logic [7:0][31:0] carrier_cell;
  logic [7:0][23:0] carrier_timing;
  logic             fifo_waiting;
  logic             waiting_from_fifo = 1'b0;
  logic             status_waiting;

  // STATUS [2] from the report FIFO as in the top, or driven here for the edge reads
  assign status_waiting = waiting_from_fifo ? fifo_waiting : report_waiting;

  for (genvar c = 0; c < 8; c++) begin : g_status
    assign carrier_epoch[c]  = status_words[8 + c][3:0];
    assign carrier_freq[c]   = status_words[16 + c][15:0];
    assign carrier_cell[c]   = status_words[24 + c];
    assign carrier_timing[c] = status_words[32 + c][23:0];
  end

  nwl_axi_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .aclk              (aclk),
    .axi_rst_n_async   (axi_rst_n_async),
    .axi_rst_n_sync    (axi_rst_n_sync),
    .scan_en           (1'b0),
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
    .dsn               (status_words[0][23:0]),
    .block_cycles_last (status_words[1][15:0]),
    .block_cycles_max  (status_words[2][15:0]),
    .report_drops      (status_words[3][15:0]),
    .peak_drops        (status_words[4][15:0]),
    .core_in_reset     (status_words[5][0]),
    .bist_active       (status_words[6][0]),
    .report_waiting    (status_waiting),
    .carrier_locked    (status_words[7][7:0]),
    .carrier_epoch     (carrier_epoch),
    .carrier_freq      (carrier_freq),
    .carrier_cell      (carrier_cell),
    .carrier_timing    (carrier_timing)
  );

  // report FIFO
  logic        capture_en     = 1'b1;
  logic        corr_rpt_valid = 1'b0;
  logic [63:0] corr_rpt_data  = '0;
  logic        sss_rpt_valid  = 1'b0;
  logic [63:0] sss_rpt_data   = '0;
  logic        loop_rpt_valid = 1'b0;
  logic [63:0] loop_rpt_data  = '0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready      = 1'b0;
  logic [15:0] report_drops;

  nwl_report u_report (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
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
    .report_waiting  (fifo_waiting),
    .report_drops    (report_drops)
  );

  // BIST port and the eight memories
  logic        bist_en    = 1'b0;
  logic [3:0]  bist_sel   = '0;
  logic [7:0]  bist_addr  = '0;
  logic [31:0] bist_wdata = '0;
  logic        bist_half  = 1'b0;
  logic        bist_men   = 1'b0;
  logic        bist_wen   = 1'b0;
  logic        bist_ren   = 1'b0;
  logic [31:0] bist_rdata;
  logic        mem_hold;
  logic        mem_bist_en;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [7:0]  mem_bist_addr;
  logic [31:0] mem_bist_din;
  logic [63:0] wide_bist_din;
  logic [63:0] wide_bist_bm;
  logic [1:0]  hist_bist_a_men;
  logic [1:0]  hist_bist_b_men;
  logic [3:0]  cbuf_bist_men;
  logic        ctx_bist_men;
  logic        sss_bist_men;
  logic [31:0] hist_a_dout [2];
  logic [31:0] hist_b_dout [2];
  logic [31:0] cbuf_dout [4];
  logic [63:0] ctx_dout;
  logic [63:0] sss_dout;

  nwl_bist u_bist (
    .clk             (clk),
    .rst_n           (bist_rst_n),
    .rst_n_sync      (bist_rst_n_sync),
    .scan_en         (1'b0),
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
    .hist0_a_dout    (hist_a_dout[0]),
    .hist0_b_dout    (hist_b_dout[0]),
    .hist1_a_dout    (hist_a_dout[1]),
    .hist1_b_dout    (hist_b_dout[1]),
    .cbuf0_dout      (cbuf_dout[0]),
    .cbuf1_dout      (cbuf_dout[1]),
    .cbuf2_dout      (cbuf_dout[2]),
    .cbuf3_dout      (cbuf_dout[3]),
    .ctx_dout        (ctx_dout),
    .sss_dout        (sss_dout)
  );

  // read traffic of a core, forced off by mem_hold as in the top; it ignores
  // the core reset, so that mem_hold alone must keep the macro rule, except
  // in the run that resets the block in BIST mode
  logic [9:0] core_request     = '0;
  logic [7:0] core_addr        = '0;
  logic       core_obeys_reset = 1'b0;
  logic       core_started     = 1'b0;
  logic [9:0] core_men;

  assign core_men = core_request & {10{~mem_hold & (core_rst_n | ~core_obeys_reset)}};

  always @(posedge clk) begin
    core_request <= core_started ? 10'($urandom) : 10'd0;
    core_addr    <= 8'($urandom);
  end

  for (genvar h = 0; h < 2; h++) begin : g_hist
    nwl_sram_2p64x32 u_hist (
      .clk        (clk),
      .a_men      (core_men[2 * h]),
      .a_wen      (1'b0),
      .a_ren      (1'b1),
      .a_addr     (core_addr[5:0]),
      .a_din      (32'd0),
      .a_dout     (hist_a_dout[h]),
      .b_men      (core_men[2 * h + 1]),
      .b_wen      (1'b0),
      .b_ren      (1'b1),
      .b_addr     (~core_addr[5:0]),
      .b_din      (32'd0),
      .b_dout     (hist_b_dout[h]),
      .bist_en    (mem_bist_en),
      .bist_a_men (hist_bist_a_men[h]),
      .bist_b_men (hist_bist_b_men[h]),
      .bist_wen   (mem_bist_wen),
      .bist_ren   (mem_bist_ren),
      .bist_addr  (mem_bist_addr),
      .bist_din   (mem_bist_din)
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_cbuf
    nwl_sram_1p256x32 u_cbuf (
      .clk       (clk),
      .men       (core_men[4 + b]),
      .wen       (1'b0),
      .ren       (1'b1),
      .addr      (core_addr),
      .din       (32'd0),
      .dout      (cbuf_dout[b]),
      .bist_en   (mem_bist_en),
      .bist_men  (cbuf_bist_men[b]),
      .bist_wen  (mem_bist_wen),
      .bist_ren  (mem_bist_ren),
      .bist_addr (mem_bist_addr),
      .bist_din  (mem_bist_din)
    );
  end

  nwl_sram_1p64x64 u_ctx (
    .clk       (clk),
    .men       (core_men[8]),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (core_addr[5:0]),
    .din       (64'd0),
    .dout      (ctx_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (ctx_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr[5:0]),
    .bist_din  (wide_bist_din),
    .bist_bm   (wide_bist_bm)
  );

  nwl_sram_1p64x64 u_sss (
    .clk       (clk),
    .men       (core_men[9]),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (core_addr[5:0]),
    .din       (64'd0),
    .dout      (sss_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (sss_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr[5:0]),
    .bist_din  (wide_bist_din),
    .bist_bm   (wide_bist_bm)
  );

  // the wrappers' own check flops have no reset and would read as a change
  // of BIST enable at the first clock edge, so they start from zero here
  initial begin
    g_hist[0].u_hist.bist_en_q = 1'b0;
    g_hist[0].u_hist.access_q  = 1'b0;
    g_hist[1].u_hist.bist_en_q = 1'b0;
    g_hist[1].u_hist.access_q  = 1'b0;
    g_cbuf[0].u_cbuf.bist_en_q = 1'b0;
    g_cbuf[0].u_cbuf.access_q  = 1'b0;
    g_cbuf[1].u_cbuf.bist_en_q = 1'b0;
    g_cbuf[1].u_cbuf.access_q  = 1'b0;
    g_cbuf[2].u_cbuf.bist_en_q = 1'b0;
    g_cbuf[2].u_cbuf.access_q  = 1'b0;
    g_cbuf[3].u_cbuf.bist_en_q = 1'b0;
    g_cbuf[3].u_cbuf.access_q  = 1'b0;
    u_ctx.bist_en_q            = 1'b0;
    u_ctx.access_q             = 1'b0;
    u_sss.bist_en_q            = 1'b0;
    u_sss.access_q             = 1'b0;
  end

  // macro rule: no access of either kind on the last edge that sees the old
  // BIST enable or the first that sees the new one; the sequence keeps one
  // more quiet edge on each side, which is checked too
  logic any_access;
  logic any_access_q  = 1'b0;
  logic any_access_qq = 1'b0;
  logic bist_en_seen  = 1'b0;
  logic bist_changed  = 1'b0;
  int   bist_changes  = 0;

  assign any_access = (|core_men) | (|hist_bist_a_men) | (|hist_bist_b_men)
                    | (|cbuf_bist_men) | ctx_bist_men | sss_bist_men;

  // the BIST enable is cleared by the synchronous reset copy, so it is
  // unknown for the first edges after power-up
  always @(posedge clk) begin
    if (!$isunknown(mem_bist_en) && mem_bist_en !== bist_en_seen) begin
      bist_changes++;
      check(!any_access && !any_access_q, "memory access next to a BIST enable change");
      check(!any_access_qq, "memory access two edges before a BIST enable change");
      check(mem_hold === 1'b1, "BIST enable changed without the functional hold");
    end
    if (bist_changed)
      check(!any_access, "memory access on the edge after a BIST enable change");
    bist_changed  <= !$isunknown(mem_bist_en) && (mem_bist_en !== bist_en_seen);
    if (!$isunknown(mem_bist_en))
      bist_en_seen <= mem_bist_en;
    any_access_q  <= any_access;
    any_access_qq <= any_access_q;
  end

  // AXI side
  logic [87:0] ops [0:4095];
  bit          aw_done [0:63];
  bit          w_done [0:63];

  function automatic int op_code(input logic [87:0] op);
    return int'(op[87:84]);
  endfunction

  function automatic logic [31:0] revised(input logic [11:0] address, input logic [31:0] value);
    if (address[11:2] == PARAMS[11:2])
      value[11:8] = REVISION;
    return value;
  endfunction

  // channel tasks start and end at a falling edge of aclk, where the values
  // seen are those that the slave samples at the next rising edge
  task automatic aw_send(input logic [11:0] address);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    while (!s_axi_awready)
      @(negedge aclk);
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic w_send(input logic [31:0] data, input logic [3:0] strobe);
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    while (!s_axi_wready)
      @(negedge aclk);
    @(negedge aclk);
    s_axi_wvalid = 1'b0;
  endtask

  task automatic b_take(input bit pressure);
    if (pressure) begin
      s_axi_bready = 1'b0;
      while (!s_axi_bvalid)
        @(negedge aclk);
      repeat (3) begin
        @(negedge aclk);
        check(s_axi_bvalid, "bvalid fell without bready");
      end
      s_axi_bready = 1'b1;
    end
    while (!s_axi_bvalid)
      @(negedge aclk);
    check(s_axi_bresp == 2'b00, "write response not OKAY");
    @(negedge aclk);
  endtask

  task automatic ar_send(input logic [11:0] address);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready)
      @(negedge aclk);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic r_take(input bit pressure, input logic [11:0] address, input logic [31:0] expect_value);
    logic [31:0] held;
    if (pressure) begin
      s_axi_rready = 1'b0;
      while (!s_axi_rvalid)
        @(negedge aclk);
      held = s_axi_rdata;
      repeat (3) begin
        @(negedge aclk);
        check(s_axi_rvalid && s_axi_rdata == held, "read data not held under back-pressure");
      end
      s_axi_rready = 1'b1;
    end
    while (!s_axi_rvalid)
      @(negedge aclk);
    check(s_axi_rresp == 2'b00, "read response not OKAY");
    check(s_axi_rdata === revised(address, expect_value),
          $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, s_axi_rdata, revised(address, expect_value)));
    @(negedge aclk);
  endtask

  task automatic run_writes(input int first, input int count);
    for (int k = 0; k < count; k++) begin
      aw_done[k] = 1'b0;
      w_done[k]  = 1'b0;
    end
    fork
      begin
        for (int k = 0; k < count; k++) begin
          if (ops[first + k][81:80] == 2'(ORDER_W_FIRST)) begin
            while (!w_done[k])
              @(negedge aclk);
            repeat (2) @(negedge aclk);
          end
          aw_send(ops[first + k][75:64]);
          aw_done[k] = 1'b1;
        end
      end
      begin
        for (int k = 0; k < count; k++) begin
          if (ops[first + k][81:80] == 2'(ORDER_AW_FIRST)) begin
            while (!aw_done[k])
              @(negedge aclk);
            repeat (2) @(negedge aclk);
          end
          w_send(ops[first + k][63:32], ops[first + k][79:76]);
          w_done[k] = 1'b1;
        end
      end
      begin
        for (int k = 0; k < count; k++)
          b_take(ops[first + k][82]);
      end
    join
  endtask

  task automatic run_reads(input int first, input int count);
    fork
      begin
        for (int k = 0; k < count; k++)
          ar_send(ops[first + k][75:64]);
      end
      begin
        for (int k = 0; k < count; k++)
          r_take(ops[first + k][82], ops[first + k][75:64], ops[first + k][31:0]);
      end
    join
  endtask

  task automatic wait_slave_idle();
    while (!(s_axi_awready && s_axi_wready && s_axi_arready))
      @(negedge aclk);
  endtask

  task automatic run_read_write(input logic [87:0] op);
    wait_slave_idle();
    s_axi_awaddr  = op[75:64];
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = op[63:32];
    s_axi_wstrb   = op[79:76];
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = op[75:64];
    s_axi_arvalid = 1'b1;
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "same-cycle read and write not taken together");
    fork
      b_take(1'b0);
      r_take(1'b0, op[75:64], op[31:0]);
    join
  endtask

  task automatic run_reset(input logic [87:0] op);
    logic [7:0]  enable_before;
    logic [15:0] freq_before;
    int          edges;

    // a write whose address is taken but whose data is not
    wait_slave_idle();
    aw_send(op[75:64]);
    s_axi_wdata   = ~op[63:32];
    s_axi_wstrb   = 4'hF;
    s_axi_araddr  = op[75:64];
    s_axi_arvalid = 1'b1;
    #3;
    enable_before = cfg_enable;
    freq_before   = cfg_freq[0];
    aresetn_pin   = 1'b0;
    #1;
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready still high at once after aresetn");
    check(cfg_enable == enable_before && cfg_freq[0] == freq_before,
          "configuration changed between clock edges at aresetn");
    s_axi_wvalid = 1'b1;
    repeat (6) begin
      @(negedge aclk);
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready high in reset");
      check(!s_axi_bvalid && !s_axi_rvalid, "response valid in reset");
    end
    check(cfg_enable == 8'd0 && cfg_toggle == present_carriers && report_enable == 3'h7,
          "configuration not cleared in reset");
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    #3;
    aresetn_pin = 1'b1;

    // first access after reset: taken at the first edge with ready high
    s_axi_awaddr  = op[75:64];
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = op[63:32];
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    edges = 0;
    do begin
      @(negedge aclk);
      edges++;
      check(!(s_axi_awready ^ s_axi_wready), "write channels leave reset apart");
    end while (!s_axi_awready);
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    check(edges == 3, $sformatf("ready rose at edge %0d after aresetn", edges));
    b_take(1'b0);
  endtask

  task automatic run_outputs(input logic [87:0] op);
    logic [7:0]  selector;
    logic [31:0] actual;
    selector = op[71:64];
    case (selector[7:4])
      4'h0: begin
        case (selector[3:0])
          4'h0: actual = {29'd0, report_enable};
          4'h1: actual = {8'd0, peak_threshold};
          4'h2: actual = {12'd0, loop_gains};
          4'h3: actual = {24'd0, cfg_enable};
          default: actual = {24'd0, cfg_toggle};
        endcase
      end
      4'h1: actual = {28'd0, cfg_bin[selector[2:0]]};
      4'h2: actual = {16'd0, cfg_freq[selector[2:0]]};
      default: actual = {16'd0, cfg_drift[selector[2:0]]};
    endcase
    check(actual == op[31:0],
          $sformatf("output %02x is 0x%08x, expected 0x%08x", selector, actual, op[31:0]));
  endtask

  // report_waiting moves just after clk edges, as the report register does,
  // and must be read as it stood after the clk edge before the aclk edge that
  // loads s_axi_rdata
  task automatic status_read(input logic earlier, input logic at_load, input logic later);
    logic [31:0] expect_value;

    expect_value = {29'd0, at_load, status_words[6][0], status_words[5][0]};
    wait_slave_idle();
    fork
      ar_send(STATUS);
      r_take(1'b0, STATUS, expect_value);
      begin
        @(posedge aclk iff (s_axi_arvalid && s_axi_arready));
        #1 report_waiting = earlier;
        @(posedge clk);
        #1 report_waiting = at_load;
        @(posedge clk);
        #1 report_waiting = later;
      end
    join
  endtask

  task automatic run_revision();
    logic [31:0] params;

    params = {20'd0, REVISION, 4'((NUM_LANES == 3) ? 6 : 8), 4'(NUM_LANES)};
    wait_slave_idle();
    fork
      ar_send(PARAMS);
      r_take(1'b0, PARAMS, params);
    join

    // held, then changing on the clk edges around the load
    status_read(1'b1, 1'b1, 1'b1);
    status_read(1'b0, 1'b0, 1'b0);
    status_read(1'b0, 1'b1, 1'b0);
    status_read(1'b1, 1'b0, 1'b1);
    report_waiting = 1'b0;
    $display("revision %0d: PARAMS 0x%03x, STATUS [2] at the load edge", REVISION, params);
  endtask

  task automatic run_axi_script();
    int index;
    int count;
    index = 0;
    while (op_code(ops[index]) != OP_END) begin
      case (op_code(ops[index]))
        OP_WRITE, OP_READ: begin
          count = 1;
          while (ops[index + count - 1][83])
            count++;
          if (op_code(ops[index]) == OP_WRITE)
            run_writes(index, count);
          else
            run_reads(index, count);
          index += count;
        end
        OP_READ_WRITE: begin
          run_read_write(ops[index]);
          index++;
        end
        OP_RESET: begin
          run_reset(ops[index]);
          index++;
        end
        OP_OUTPUTS: begin
          run_outputs(ops[index]);
          index++;
        end
        default: begin
          check(1'b0, "unknown operation in the script");
          index++;
        end
      endcase
    end
    $display("register file: %0d operations", index);
  endtask

  // report side
  logic [199:0] report_stimulus [0:4095];
  logic [83:0]  report_expect [0:4095];
  logic [31:0]  report_issued [0:1];
  int           received = 0;
  logic [32:0]  last_serial = '1;
  bit           scoreboard_on = 1'b0;
  int           report_cycles;

  always @(posedge clk) begin
    if (scoreboard_on && rpt_valid && rpt_ready) begin
      check(rpt_data[31:0] < report_issued[0], $sformatf("word %0d was never issued", rpt_data[31:0]));
      check(last_serial == '1 || {1'b0, rpt_data[31:0]} > last_serial,
            $sformatf("word %0d out of order or repeated after %0d", rpt_data[31:0], last_serial));
      last_serial = {1'b0, rpt_data[31:0]};
      received++;
    end
  end

  task automatic drive_report(input logic [199:0] stimulus);
    capture_en     <= stimulus[196];
    corr_rpt_valid <= stimulus[195];
    sss_rpt_valid  <= stimulus[194];
    loop_rpt_valid <= stimulus[193];
    rpt_ready      <= stimulus[192];
    corr_rpt_data  <= stimulus[191:128];
    sss_rpt_data   <= stimulus[127:64];
    loop_rpt_data  <= stimulus[63:0];
  endtask

  task automatic run_report_case();
    logic [83:0] expected;
    report_cycles = int'(report_issued[1]);
    scoreboard_on = 1'b1;
    for (int cycle = 0; cycle < report_cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        expected = report_expect[cycle - 1];
        check(rpt_valid == expected[80], $sformatf("cycle %0d: rpt_valid %b", cycle - 1, rpt_valid));
        if (expected[80])
          check(rpt_data == expected[79:16], $sformatf("cycle %0d: rpt_data %016x", cycle - 1, rpt_data));
        check(report_drops == expected[15:0],
              $sformatf("cycle %0d: report_drops %0d, expected %0d", cycle - 1, report_drops, expected[15:0]));
      end
      drive_report(report_stimulus[cycle]);
    end
    @(negedge clk);
    drive_report('0);
    expected = report_expect[report_cycles - 1];
    check(rpt_valid == expected[80] && report_drops == expected[15:0], "last report cycle");
    scoreboard_on = 1'b0;
    check(received + int'(report_drops) == int'(report_issued[0]),
          $sformatf("%0d received and %0d dropped of %0d issued", received, report_drops, report_issued[0]));
    $display("reports: %0d issued, %0d received, %0d dropped", report_issued[0], received, report_drops);
  endtask

  task automatic run_report_saturation();
    // every source every cycle with the modem stalled
    @(negedge clk);
    capture_en     <= 1'b1;
    rpt_ready      <= 1'b0;
    corr_rpt_valid <= 1'b1;
    sss_rpt_valid  <= 1'b1;
    loop_rpt_valid <= 1'b1;
    repeat (22000)
      @(negedge clk);
    check(report_drops == 16'hFFFF, $sformatf("drop count %0d did not saturate", report_drops));
    repeat (10)
      @(negedge clk);
    check(report_drops == 16'hFFFF, "drop count left saturation");
    corr_rpt_valid <= 1'b0;
    sss_rpt_valid  <= 1'b0;
    loop_rpt_valid <= 1'b0;
  endtask

  task automatic run_core_reset();
    logic [7:0] toggle_before;
    logic [7:0] enable_before;
    logic [19:0] gains_before;

    // rst_n alone in mid-traffic: FIFO full and output valid
    toggle_before = cfg_toggle;
    enable_before = cfg_enable;
    gains_before  = loop_gains;
    @(negedge clk);
    check(rpt_valid, "report output empty before the core reset");
    #1;
    rst_n_pin = 1'b0;
    #0.5;
    check(!rpt_valid, "rpt_valid did not fall at once with rst_n");
    check(report_drops == 16'hFFFF, "drop count cleared between clock edges");
    repeat (4)
      @(negedge clk);
    check(report_drops == 16'd0, "drop count not cleared in reset");
    check(cfg_toggle == toggle_before && cfg_enable == enable_before && loop_gains == gains_before,
          "register file changed with rst_n");

    // hold a word on the correlator source through the release
    corr_rpt_valid <= 1'b1;
    corr_rpt_data  <= 64'h1A5A_0000_C0DE_0001;
    rst_n_pin = 1'b1;
    while (!core_rst_n)
      @(negedge clk);
    @(negedge clk);
    corr_rpt_valid <= 1'b0;
    rpt_ready      <= 1'b1;
    @(negedge clk);
    check(rpt_valid && rpt_data == 64'h1A5A_0000_C0DE_0001, "first word after the core reset lost");
    @(negedge clk);
    check(!rpt_valid, "first word after the core reset repeated");
  endtask

  // BIST side
  task automatic bist_access(input int sel, input bit half, input int address,
                             input bit write, input bit read, input logic [31:0] data);
    @(negedge clk);
    bist_sel   <= 4'(sel);
    bist_half  <= half;
    bist_addr  <= 8'(address);
    bist_wdata <= data;
    bist_men   <= 1'b1;
    bist_wen   <= write;
    bist_ren   <= read;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
  endtask

  task automatic bist_read_check(input int sel, input bit half, input int address,
                                 input logic [31:0] expect_value);
    bist_access(sel, half, address, 1'b0, 1'b1, 32'd0);
    repeat (4)
      @(negedge clk);
    check(bist_rdata == expect_value,
          $sformatf("BIST read sel %0d half %0d address %0d gave %08x, expected %08x",
                    sel, half, address, bist_rdata, expect_value));
  endtask

  function automatic logic [31:0] pattern(input int sel, input int half, input int address, input int round);
    return {8'(sel * 16 + half), 8'(address), 8'(round), 8'(sel ^ address ^ round)};
  endfunction

  task automatic run_bist();
    int          changes_before;
    logic [31:0] held;

    changes_before = bist_changes;
    repeat (20)
      @(negedge clk);
    check(core_rst_n && !mem_hold, "core not running before BIST");

    // entry while the core is accessing every memory
    bist_en <= 1'b1;
    repeat (2)
      @(negedge clk);
    check(bist_active && mem_hold, "BIST entry did not hold the core");
    check(!core_rst_n, "core not in reset during BIST");
    repeat (8)
      @(negedge clk);
    check(mem_bist_en, "macros not in BIST mode");

    // every select and half, write then read back
    for (int round = 0; round < 2; round++) begin
      for (int sel = 0; sel < 8; sel++) begin
        for (int half = 0; half < 2; half++) begin
          for (int address = 0; address < 256; address += 37) begin
            bist_access(sel, half[0], address, 1'b1, 1'b0, pattern(sel, half, address, round));
          end
        end
      end
      for (int sel = 0; sel < 8; sel++) begin
        for (int half = 0; half < 2; half++) begin
          for (int address = 0; address < 256; address += 37) begin
            int last_half;
            // only the 64x64 memories keep two halves; elsewhere the second write wins
            last_half = (sel < 6) ? 1 : half;
            bist_read_check(sel, half[0], address, pattern(sel, last_half, address, round));
          end
        end
      end
    end

    // a half write leaves the other half of a 64-bit word alone
    bist_access(6, 1'b0, 5, 1'b1, 1'b0, 32'h0123_4567);
    bist_access(6, 1'b1, 5, 1'b1, 1'b0, 32'h89AB_CDEF);
    bist_access(6, 1'b0, 5, 1'b1, 1'b0, 32'h5555_AAAA);
    bist_read_check(6, 1'b1, 5, 32'h89AB_CDEF);
    bist_read_check(6, 1'b0, 5, 32'h5555_AAAA);

    // write-through read on a two-port memory
    bist_access(1, 1'b1, 9, 1'b1, 1'b1, 32'hFEED_F00D);
    repeat (4)
      @(negedge clk);
    check(bist_rdata == 32'hFEED_F00D, "write-through read on port B");

    // a request in the cycle after an access is ignored
    @(negedge clk);
    bist_sel   <= 4'd3;
    bist_half  <= 1'b0;
    bist_addr  <= 8'd17;
    bist_wdata <= 32'h1111_0017;
    bist_men   <= 1'b1;
    bist_wen   <= 1'b1;
    @(negedge clk);
    bist_wdata <= 32'h2222_0017;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_read_check(3, 1'b0, 17, 32'h1111_0017);

    // read data appears on the fourth edge after the request is sampled
    bist_access(3, 1'b0, 18, 1'b1, 1'b0, 32'h3333_0018);
    bist_access(3, 1'b0, 18, 1'b0, 1'b1, 32'd0);
    repeat (3)
      @(negedge clk);
    check(bist_rdata == 32'h1111_0017, "BIST read data changed before the fourth edge");
    @(negedge clk);
    check(bist_rdata == 32'h3333_0018, "BIST read data late");

    // selects 8 to 15 reach no memory and leave the read data alone
    held = bist_rdata;
    bist_access(9, 1'b0, 9, 1'b1, 1'b1, 32'h0BAD_0BAD);
    repeat (4)
      @(negedge clk);
    check(bist_rdata == held, "select 9 changed the read data");
    bist_read_check(1, 1'b1, 9, 32'hFEED_F00D);

    // history addresses above 63 reach word a mod 64, written and read on either port
    for (int sel = 0; sel < 2; sel++) begin
      for (int half = 0; half < 2; half++) begin
        for (int high = 1; high < 4; high++) begin
          int word;
          word = 3 + 17 * high + 2 * sel + half;
          bist_access(sel, half[0], word + 64 * high, 1'b1, 1'b0, pattern(sel, half, word, 4 + high));
          bist_read_check(sel, 1'b0, word, pattern(sel, half, word, 4 + high));
          bist_read_check(sel, 1'b1, word, pattern(sel, half, word, 4 + high));
          bist_access(sel, half[0], word, 1'b1, 1'b0, pattern(sel, half, word, 8 + high));
          bist_read_check(sel, 1'b0, word + 64 * high, pattern(sel, half, word, 8 + high));
          bist_read_check(sel, 1'b1, word + 64 * high, pattern(sel, half, word, 8 + high));
        end
      end
    end

    // the aliased writes reached no other word of either memory
    bist_read_check(0, 1'b0, 0, pattern(0, 1, 0, 1));
    bist_read_check(1, 1'b1, 37, pattern(1, 1, 37, 1));
    bist_read_check(0, 1'b1, 74, pattern(0, 1, 74, 1));
    bist_read_check(1, 1'b0, 111, pattern(1, 1, 111, 1));

    // exit, with an access on the pins as bist_en falls that must not happen
    @(negedge clk);
    bist_en    <= 1'b0;
    bist_sel   <= 4'd2;
    bist_addr  <= 8'd0;
    bist_wdata <= 32'hDEAD_DEAD;
    bist_men   <= 1'b1;
    bist_wen   <= 1'b1;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    repeat (8)
      @(negedge clk);
    check(!bist_active && !mem_hold && !mem_bist_en, "BIST exit incomplete");
    repeat (4)
      @(negedge clk);
    check(core_rst_n, "core still in reset after BIST");
    check(bist_changes == changes_before + 2, $sformatf("%0d BIST enable changes", bist_changes - changes_before));

    // entry and exit with a read requested on every cycle
    @(negedge clk);
    bist_sel  <= 4'd2;
    bist_half <= 1'b0;
    bist_addr <= 8'd0;
    bist_men  <= 1'b1;
    bist_wen  <= 1'b0;
    bist_ren  <= 1'b1;
    bist_en   <= 1'b1;
    repeat (20)
      @(negedge clk);
    check(bist_active && mem_bist_en, "BIST entry under steady requests");
    check(bist_rdata == pattern(2, 1, 0, 1), "steady reads returned the wrong word");
    bist_en <= 1'b0;
    repeat (20)
      @(negedge clk);
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    check(!bist_active && !mem_bist_en && core_rst_n, "BIST exit under steady requests");
    check(bist_changes == changes_before + 4, "BIST enable changes under steady requests");

    // rst_n in BIST mode with a read requested on every cycle: the accesses
    // stop at once, BIST ends, and the still high bist_en enters it again
    core_obeys_reset = 1'b1;
    @(negedge clk);
    bist_sel  <= 4'd4;
    bist_addr <= 8'd37;
    bist_men  <= 1'b1;
    bist_ren  <= 1'b1;
    bist_en   <= 1'b1;
    repeat (12)
      @(negedge clk);
    check(mem_bist_en, "BIST not entered before the reset");
    check(bist_rdata == pattern(4, 1, 37, 1), "steady reads before the reset");
    #1;
    rst_n_pin = 1'b0;
    #0.5;
    check(cbuf_bist_men == 4'd0 && !mem_bist_ren, "BIST access not stopped at once by rst_n");
    check(bist_rdata == 32'd0, "read data not cleared by rst_n");
    repeat (2)
      @(negedge clk);
    check(mem_bist_en, "macros left BIST before the synchronous reset copy");
    @(negedge clk);
    check(!mem_bist_en && bist_active, "macros not out of BIST at the third edge of rst_n");
    @(negedge clk);
    check(!bist_active, "BIST hold not ended by rst_n");
    rst_n_pin = 1'b1;
    repeat (12)
      @(negedge clk);
    check(mem_bist_en && bist_active, "BIST not entered again after rst_n");
    check(bist_rdata == pattern(4, 1, 37, 1), "steady reads after the reset");
    bist_en <= 1'b0;
    repeat (12)
      @(negedge clk);
    bist_men <= 1'b0;
    bist_ren <= 1'b0;
    check(!mem_bist_en && !bist_active && core_rst_n, "BIST exit after rst_n");
    check(bist_changes == changes_before + 8, $sformatf("%0d BIST enable changes after rst_n", bist_changes - changes_before));
    core_obeys_reset = 1'b0;

    // contents survive the exit, and the late write was ignored
    bist_en <= 1'b1;
    repeat (12)
      @(negedge clk);
    bist_read_check(2, 1'b0, 0, pattern(2, 1, 0, 1));
    bist_en <= 1'b0;
    repeat (12)
      @(negedge clk);
    check(!bist_active && core_rst_n, "second BIST exit incomplete");
  endtask

  // rpt_valid as it stood before each aclk edge, and whether it changed at the clk edge before that
  logic valid_before_clk = 1'b0;
  logic valid_at_aclk    = 1'b0;
  logic changed_at_aclk  = 1'b0;

  always @(posedge clk)
    valid_before_clk <= rpt_valid;

  always @(posedge aclk) begin
    valid_at_aclk   <= rpt_valid;
    changed_at_aclk <= rpt_valid !== valid_before_clk;
  end

  function automatic logic [31:0] status_value(input logic waiting);
    return {29'd0, waiting, status_words[6][0], status_words[5][0]};
  endfunction

  // the channel tasks start at a falling edge of aclk
  task automatic aclk_idle();
    wait_slave_idle();
    @(negedge aclk);
  endtask

  task automatic status_expect(input logic waiting);
    aclk_idle();
    fork
      ar_send(STATUS);
      r_take(1'b0, STATUS, status_value(waiting));
    join
  endtask

  // a STATUS read checked against rpt_valid at the aclk edge that raised rvalid
  task automatic status_read_port(inout int ones, inout int zeros, inout int edges);
    aclk_idle();
    fork
      ar_send(STATUS);
      begin
        while (!s_axi_rvalid)
          @(negedge aclk);
        check(s_axi_rdata === status_value(valid_at_aclk),
              $sformatf("STATUS read 0x%08x with rpt_valid %b at the load edge", s_axi_rdata, valid_at_aclk));
        if (valid_at_aclk)
          ones++;
        else
          zeros++;
        if (changed_at_aclk)
          edges++;
        @(negedge aclk);
      end
    join
  endtask

  // one word on the port, held there by rpt_ready low
  task automatic report_hold();
    @(negedge clk);
    capture_en     <= 1'b1;
    rpt_ready      <= 1'b0;
    loop_rpt_valid <= 1'b1;
    loop_rpt_data  <= 64'h3000_0000_0000_0001;
    @(negedge clk);
    loop_rpt_valid <= 1'b0;
    repeat (2)
      @(negedge clk);
    check(rpt_valid, "no word waiting on the port");
  endtask

  // rst_n falls after the clk edge before the aclk edge that loads the read, or before that clk edge
  task automatic status_read_reset(input bit after_clk_edge, input realtime delay, input logic waiting);
    report_hold();
    aclk_idle();
    fork
      ar_send(STATUS);
      r_take(1'b0, STATUS, status_value(waiting));
      begin
        @(posedge aclk iff (s_axi_arvalid && s_axi_arready));
        if (after_clk_edge)
          @(posedge clk);
        #(delay);
        check(rpt_valid, "word gone before rst_n fell");
        rst_n_pin = 1'b0;
      end
    join

    // later loads, and the first read after the reset ends, see no word
    status_expect(1'b0);
    status_expect(1'b0);
    rst_n_pin = 1'b1;
    while (!core_rst_n)
      @(negedge clk);
    status_expect(1'b0);
  endtask

  task automatic run_status_port();
    int ones;
    int zeros;
    int edges;
    int entry_edges;
    bit traffic_on;

    waiting_from_fifo = 1'b1;
    scoreboard_on     = 1'b0;

    // words coming and going while STATUS is read back to back
    ones       = 0;
    zeros      = 0;
    edges      = 0;
    traffic_on = 1'b1;
    fork
      begin
        int cycle;
        cycle = 0;
        while (traffic_on) begin
          @(negedge clk);
          capture_en     <= 1'b1;
          corr_rpt_valid <= ($urandom % 16) < ((cycle / 300) % 2 ? 1 : 5);
          corr_rpt_data  <= 64'h1000_0000_0000_0000 | 64'(cycle);
          loop_rpt_valid <= ($urandom % 32) == 0;
          loop_rpt_data  <= 64'h3000_0000_0000_0000 | 64'(cycle);
          rpt_ready      <= ($urandom % 16) < ((cycle / 300) % 2 ? 9 : 2);
          cycle++;
        end
        corr_rpt_valid <= 1'b0;
        loop_rpt_valid <= 1'b0;
        rpt_ready      <= 1'b1;
      end
      begin
        repeat (400)
          status_read_port(ones, zeros, edges);
        traffic_on = 1'b0;
      end
    join
    repeat (40)
      @(negedge clk);
    check(!rpt_valid, "port not drained");
    status_read_port(ones, zeros, edges);
    check(ones > 20 && zeros > 20 && edges > 20,
          $sformatf("STATUS reads with traffic: %0d ones, %0d zeros, %0d at a change", ones, zeros, edges));
    $display("STATUS [2] with traffic: %0d reads of 1, %0d of 0, %0d at a change on the clk edge before the load",
             ones, zeros, edges);

    status_read_reset(1'b1, 1.0, 1'b1);
    status_read_reset(1'b1, 7.0, 1'b1);
    status_read_reset(1'b0, 1.0, 1'b0);

    // clk edges from bist_en to the core reset, on an entry with no word waiting
    @(negedge clk);
    bist_en <= 1'b1;
    entry_edges = 0;
    while (core_rst_n && entry_edges < 8) begin
      @(posedge clk);
      #0.5;
      entry_edges++;
    end
    check(!core_rst_n && entry_edges < 8, "BIST entry did not reset the core");
    @(negedge clk);
    bist_en <= 1'b0;
    while (!core_rst_n || bist_active)
      @(negedge clk);

    // a BIST entry that resets the core after the clk edge before the load edge, which is the
    // eighth clk edge from the aclk edge below
    report_hold();
    aclk_idle();
    @(posedge aclk);
    fork
      begin
        repeat (7 - entry_edges)
          @(posedge clk);
        @(negedge clk);
        bist_en <= 1'b1;
      end
      begin
        repeat (2)
          @(posedge aclk);
        @(negedge aclk);
        fork
          ar_send(STATUS);
          r_take(1'b0, STATUS, status_value(1'b1));
          begin
            @(posedge aclk);
            check(s_axi_arvalid && s_axi_arready, "STATUS read not taken at the planned edge");
            @(posedge clk);
            #0.5;
            check(!core_rst_n && !rpt_valid, "BIST entry did not reset the core at the planned edge");
          end
        join
      end
    join
    status_expect(1'b0);
    @(negedge clk);
    bist_en <= 1'b0;
    while (!core_rst_n || bist_active)
      @(negedge clk);
    status_expect(1'b0);

    rpt_ready         <= 1'b1;
    waiting_from_fifo = 1'b0;
    $display("STATUS [2] at rst_n and BIST entry: %0d clk edges from bist_en to the core reset", entry_edges);
  endtask

  // run
  initial begin
    $readmemh($sformatf("%s/axi_ops_l%0d.hex", CASES, NUM_LANES), ops);
    $readmemh($sformatf("%s/axi_status_l%0d.hex", CASES, NUM_LANES), status_words);
    $readmemh($sformatf("%s/report_stimulus.hex", CASES), report_stimulus);
    $readmemh($sformatf("%s/report_expect.hex", CASES), report_expect);
    $readmemh($sformatf("%s/report_issued.hex", CASES), report_issued);

    #1;
    rst_n_pin   = 1'b0;
    aresetn_pin = 1'b0;
    #40;
    rst_n_pin   = 1'b1;
    aresetn_pin = 1'b1;
    @(negedge aclk);
    core_started = 1'b1;

    // no control output unknown after reset
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                       s_axi_arready, s_axi_rvalid, s_axi_rresp}), "AXI control output unknown");
    check(!$isunknown({cfg_enable, cfg_bin, cfg_freq, cfg_drift, cfg_toggle,
                       peak_threshold, loop_gains, report_enable}), "configuration output unknown");
    check(!$isunknown({rpt_valid, report_drops}), "report control output unknown");
    check(!$isunknown({bist_active, mem_hold, mem_bist_en, mem_bist_wen, mem_bist_ren,
                       hist_bist_a_men, hist_bist_b_men, cbuf_bist_men, ctx_bist_men,
                       sss_bist_men, bist_rdata}), "BIST control output unknown");

    run_axi_script();
    run_revision();
    run_report_case();
    run_report_saturation();
    run_core_reset();
    run_bist();
    run_status_port();

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
