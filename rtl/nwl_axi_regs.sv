module nwl_axi_regs #(
  parameter int NUM_LANES = 4
) (
  input  logic             aclk,
  input  logic             axi_rst_n_async,
  input  logic             axi_rst_n_sync,
  input  logic             scan_en,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic [7:0]       cfg_enable,
  output logic [7:0][3:0]  cfg_bin,
  output logic [7:0][15:0] cfg_freq,
  output logic [7:0][15:0] cfg_drift,
  output logic [7:0]       cfg_toggle,
  input  logic [7:0]       cfg_toggle_seen,
  output logic [23:0]      peak_threshold,
  output logic [19:0]      loop_gains,
  output logic [2:0]       report_enable,

  input  logic [23:0]      dsn,
  input  logic [15:0]      block_cycles_last,
  input  logic [15:0]      block_cycles_max,
  input  logic [15:0]      report_drops,
  input  logic [15:0]      peak_drops,
  input  logic             core_in_reset,
  input  logic             bist_active,
  input  logic             report_waiting,
  input  logic [7:0]       carrier_locked,
  input  logic [7:0][3:0]  carrier_epoch,
  input  logic [7:0][15:0] carrier_freq,
  input  logic [7:0][31:0] carrier_cell,
  input  logic [7:0][23:0] carrier_timing
);

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;

  localparam logic [31:0] ID_VALUE             = 32'h4E57_4C31;
  localparam logic [3:0]  REVISION             = 4'd1;
  localparam logic [2:0]  CONTROL_RESET        = 3'h7;
  localparam logic [23:0] PEAK_THRESHOLD_RESET = 24'h00_1000;
  localparam logic [11:0] LOOP_GAINS_RESET     = 12'h1_C6;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // write channels
  logic        aw_held;
  logic        w_held;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign aw_take      = s_axi_awvalid & s_axi_awready;
  assign w_take       = s_axi_wvalid & s_axi_wready;
  assign write_now    = aw_held & w_held & ~s_axi_bvalid;
  assign aw_held_next = (aw_held | aw_take) & ~write_now;
  assign w_held_next  = (w_held | w_take) & ~write_now;
  assign bvalid_next  = write_now | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk or negedge axi_rst_n_async) begin
    if (!axi_rst_n_async) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end
    else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= ~aw_held_next;
      s_axi_wready  <= ~w_held_next;
      s_axi_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take)
      write_word <= s_axi_awaddr[11:2];
  end

  logic wdata_clk;

  nwl_clock_gate u_wdata_gate (
    .clk         (aclk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // read channels
  logic       ar_held;
  logic       ar_take;
  logic       rvalid_next;
  logic [9:0] read_word;

  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_held | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk or negedge axi_rst_n_async) begin
    if (!axi_rst_n_async) begin
      ar_held       <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end
    else begin
      ar_held       <= ar_take;
      s_axi_arready <= ~ar_take & ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take)
      read_word <= s_axi_araddr[11:2];
  end

  // write decode
  logic [23:0] write_mask;
  logic        write_control;
  logic        write_threshold;
  logic        write_gains;

  assign write_mask      = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_control   = write_now & (write_word == 10'h002);
  assign write_threshold = write_now & (write_word == 10'h004);
  assign write_gains     = write_now & (write_word == 10'h005);

  // global registers, cleared by the synchronous reset copy
  logic [2:0]  control;
  logic [11:0] gains;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n_sync)
      control <= CONTROL_RESET;
    else if (write_control && write_strobe[0])
      control <= write_data[2:0];
  end

  assign report_enable = control;

  logic threshold_clk;

  nwl_clock_gate u_threshold_gate (
    .clk         (aclk),
    .enable      (write_threshold | ~axi_rst_n_sync),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!axi_rst_n_sync)
      peak_threshold <= PEAK_THRESHOLD_RESET;
    else
      peak_threshold <= (peak_threshold & ~write_mask)
                      | (write_data[23:0] & write_mask);
  end

  logic gains_clk;

  nwl_clock_gate u_gains_gate (
    .clk         (aclk),
    .enable      (write_gains | ~axi_rst_n_sync),
    .test_enable (scan_en),
    .gclk        (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    if (!axi_rst_n_sync)
      gains <= LOOP_GAINS_RESET;
    else begin
      if (write_strobe[0])
        gains[3:0] <= write_data[3:0];
      if (write_strobe[1])
        gains[7:4] <= write_data[11:8];
      if (write_strobe[2])
        gains[11:8] <= write_data[19:16];
    end
  end

  assign loop_gains = {gains[11:8], 4'd0, gains[7:4], 4'd0, gains[3:0]};

  // carrier registers
  logic [7:0][31:0] carrier_cfg_word;
  logic [7:0][31:0] carrier_drift_word;
  logic [7:0][31:0] carrier_state_word;
  logic [7:0][31:0] carrier_cell_word;
  logic [7:0][31:0] carrier_timing_word;

  for (genvar c = 0; c < 8; c++) begin : g_carrier
    if (c < NUM_CARRIERS) begin : g_present
      logic write_cfg;
      logic write_drift;
      logic cfg_clk;
      logic drift_clk;

      assign write_cfg   = write_now & (write_word == 10'h040 + 10'(8 * c));
      assign write_drift = write_now & (write_word == 10'h041 + 10'(8 * c));

      nwl_clock_gate u_cfg_gate (
        .clk         (aclk),
        .enable      (write_cfg | ~axi_rst_n_sync),
        .test_enable (scan_en),
        .gclk        (cfg_clk)
      );

      logic        enable_q;
      logic [3:0]  bin_q;
      logic [15:0] freq_q;
      logic        toggle_q;
      logic [15:0] drift_q;

      always_ff @(posedge cfg_clk) begin
        if (!axi_rst_n_sync) begin
          enable_q <= 1'b0;
          bin_q    <= 4'd0;
          freq_q   <= 16'd0;
        end
        else begin
          if (write_strobe[0]) begin
            enable_q <= write_data[0];
            bin_q    <= write_data[7:4];
          end
          if (write_strobe[2])
            freq_q[7:0] <= write_data[23:16];
          if (write_strobe[3])
            freq_q[15:8] <= write_data[31:24];
        end
      end

      // A write to the address, whatever its strobes, marks the carrier changed
      // until the core has taken it. A reset marks it too, so an aresetn alone
      // also starts a new epoch at the carrier's next configuration point.
      always_ff @(posedge aclk) begin
        if (!axi_rst_n_sync)
          toggle_q <= ~cfg_toggle_seen[c];
        else if (write_cfg & (toggle_q == cfg_toggle_seen[c]))
          toggle_q <= ~toggle_q;
      end

      nwl_clock_gate u_drift_gate (
        .clk         (aclk),
        .enable      (write_drift | ~axi_rst_n_sync),
        .test_enable (scan_en),
        .gclk        (drift_clk)
      );

      always_ff @(posedge drift_clk) begin
        if (!axi_rst_n_sync)
          drift_q <= 16'd0;
        else begin
          if (write_strobe[0])
            drift_q[7:0] <= write_data[7:0];
          if (write_strobe[1])
            drift_q[15:8] <= write_data[15:8];
        end
      end

      assign cfg_enable[c] = enable_q;
      assign cfg_bin[c]    = bin_q;
      assign cfg_freq[c]   = freq_q;
      assign cfg_toggle[c] = toggle_q;
      assign cfg_drift[c]  = drift_q;

      assign carrier_cfg_word[c]    = {freq_q, 8'd0, bin_q, 3'd0, enable_q};
      assign carrier_drift_word[c]  = {16'd0, drift_q};
      assign carrier_state_word[c]  = {carrier_freq[c], 8'd0, carrier_epoch[c], 3'd0, carrier_locked[c]};
      assign carrier_cell_word[c]   = carrier_cell[c];
      assign carrier_timing_word[c] = {8'd0, carrier_timing[c]};
    end
    else begin : g_absent
      assign cfg_enable[c]          = 1'b0;
      assign cfg_bin[c]             = 4'd0;
      assign cfg_freq[c]            = 16'd0;
      assign cfg_drift[c]           = 16'd0;
      assign cfg_toggle[c]          = 1'b0;
      assign carrier_cfg_word[c]    = 32'd0;
      assign carrier_drift_word[c]  = 32'd0;
      assign carrier_state_word[c]  = 32'd0;
      assign carrier_cell_word[c]   = 32'd0;
      assign carrier_timing_word[c] = 32'd0;
    end
  end

  // read mux, status sampled as single-cycle paths of clk
  logic [31:0] read_value;
  logic [2:0]  read_carrier;

  assign read_carrier = read_word[5:3];

  always_comb begin
    read_value = 32'd0;
    if (read_word[9:6] == 4'h0) begin
      case (read_word[5:0])
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = {20'd0, REVISION, 4'(NUM_CARRIERS), 4'(NUM_LANES)};
        6'h02: read_value = {29'd0, control};
        6'h03: read_value = {29'd0, report_waiting, bist_active, core_in_reset};
        6'h04: read_value = {8'd0, peak_threshold};
        6'h05: read_value = {12'd0, loop_gains};
        6'h06: read_value = {8'd0, dsn};
        6'h07: read_value = {block_cycles_max, block_cycles_last};
        6'h08: read_value = {16'd0, report_drops};
        6'h09: read_value = {16'd0, peak_drops};
        default: read_value = 32'd0;
      endcase
    end
    else if (read_word[9:6] == 4'h1) begin
      case (read_word[2:0])
        3'h0: read_value = carrier_cfg_word[read_carrier];
        3'h1: read_value = carrier_drift_word[read_carrier];
        3'h2: read_value = carrier_state_word[read_carrier];
        3'h3: read_value = carrier_cell_word[read_carrier];
        3'h4: read_value = carrier_timing_word[read_carrier];
        default: read_value = 32'd0;
      endcase
    end
  end

  logic rdata_clk;

  nwl_clock_gate u_rdata_gate (
    .clk         (aclk),
    .enable      (ar_held),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge axi_rst_n_async) begin
    if (!axi_rst_n_async)
      s_axi_rdata <= 32'd0;
    else
      s_axi_rdata <= read_value;
  end

  always_ff @(posedge aclk) begin
    assert (!(ar_held && s_axi_rvalid && !s_axi_rready));
  end

endmodule
