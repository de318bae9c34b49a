module nwl_pfb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture_en,
  input  logic         smp_valid,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  output logic         hist0_a_men,
  output logic         hist0_a_wen,
  output logic         hist0_a_ren,
  output logic [5:0]   hist0_a_addr,
  output logic [31:0]  hist0_a_din,
  input  logic [31:0]  hist0_a_dout,
  output logic         hist0_b_men,
  output logic         hist0_b_wen,
  output logic         hist0_b_ren,
  output logic [5:0]   hist0_b_addr,
  output logic [31:0]  hist0_b_din,
  input  logic [31:0]  hist0_b_dout,
  output logic         hist1_a_men,
  output logic         hist1_a_wen,
  output logic         hist1_a_ren,
  output logic [5:0]   hist1_a_addr,
  output logic [31:0]  hist1_a_din,
  input  logic [31:0]  hist1_a_dout,
  output logic         hist1_b_men,
  output logic         hist1_b_wen,
  output logic         hist1_b_ren,
  output logic [5:0]   hist1_b_addr,
  output logic [31:0]  hist1_b_din,
  input  logic [31:0]  hist1_b_dout,
  output logic         br_valid,
  output logic         br_first,
  output logic [3:0]   br_pos,
  output logic [127:0] br_data
);

  function automatic logic [31:0] pack_sample(input logic [23:0] sample);
    pack_sample = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  function automatic logic [15:0] round_branch(input logic signed [30:0] acc);
    logic signed [31:0] rounded;
    logic signed [20:0] shifted;
    rounded = 32'(acc) + 32'sd1024;
    shifted = rounded[31:11];
    if (shifted > 21'sd32767)
      round_branch = 16'h7fff;
    else if (shifted < -21'sd32768)
      round_branch = 16'h8000;
    else
      round_branch = shifted[15:0];
  endfunction

  // hop position and history fill
  logic [2:0] sample_count;
  logic [3:0] hop_count;
  logic [3:0] fill;
  logic       hop_done;

  assign hop_done = smp_valid & (sample_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      hop_count    <= '0;
      fill         <= '0;
    end else if (capture_en & smp_valid) begin
      sample_count <= sample_count + 3'd1;
      if (hop_done) begin
        hop_count <= hop_count + 4'd1;
        if (fill != 4'd15)
          fill <= fill + 4'd1;
      end
    end
  end

  // hop banks, indexed by hop parity and sample position
  logic [23:0] bank [16];

  for (genvar entry = 0; entry < 16; entry++) begin : g_bank
    logic        bank_clk;
    logic [23:0] sample;

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & smp_valid & ({hop_count[0], sample_count} == 4'(entry))),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      sample <= {smp_q, smp_i};
    end

    assign bank[entry] = sample;
  end

  // MAC engine, 4 groups of 8 taps per hop
  logic       engine_busy;
  logic [4:0] engine_cycle;
  logic [3:0] event_hop;
  logic [3:0] event_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy  <= 1'b0;
      engine_cycle <= '0;
      event_hop    <= '0;
      event_fill   <= '0;
    end else if (capture_en) begin
      if (hop_done) begin
        engine_busy  <= 1'b1;
        engine_cycle <= '0;
        event_hop    <= hop_count;
        event_fill   <= fill;
      end else if (engine_busy) begin
        engine_busy  <= (engine_cycle != 5'd31);
        engine_cycle <= engine_cycle + 5'd1;
      end
    end
  end

  // a hop that ends less than 32 enabled cycles after the last one would
  // overwrite the engine's schedule and the hop bank it still reads
  always_ff @(posedge clk) begin
    if (capture_en & hop_done)
      assert (!engine_busy || engine_cycle == 5'd31)
        else $error("nwl_pfb: hop ended while the MAC engine was busy");
  end

  // history addresses
  logic [1:0] group;
  logic [2:0] tap;
  logic       tap_zero;
  logic       tap_ready;
  logic       read_cycle;
  logic       write_cycle;
  logic [5:0] read_base;
  logic [5:0] read_addr_a;
  logic [5:0] read_addr_b;
  logic [5:0] write_addr;

  assign group       = engine_cycle[4:3];
  assign tap         = engine_cycle[2:0];
  assign tap_zero    = (tap == 3'd0);
  assign tap_ready   = ({tap, 1'b0} <= event_fill);
  assign read_cycle  = engine_busy & ~tap_zero & tap_ready;
  assign write_cycle = engine_busy & tap_zero;
  assign read_base   = {event_hop, 2'b00} - {tap, 3'b000};
  assign read_addr_a = read_base + {4'd0, 1'b1, ~group[0]};
  assign read_addr_b = read_base + {4'd0, 1'b0, ~group[0]};
  assign write_addr  = {event_hop, 2'b00} + {4'd0, group};

  // tap 0 comes from the hop bank, so the ports are free to take the
  // hop's samples, one even and one odd per group
  assign hist0_a_men  = capture_en & (read_cycle | write_cycle);
  assign hist0_a_wen  = write_cycle;
  assign hist0_a_ren  = read_cycle;
  assign hist0_a_addr = write_cycle ? write_addr : read_addr_a;
  assign hist0_a_din  = pack_sample(bank[{event_hop[0], group, 1'b0}]);
  assign hist0_b_men  = capture_en & read_cycle;
  assign hist0_b_wen  = 1'b0;
  assign hist0_b_ren  = read_cycle;
  assign hist0_b_addr = read_addr_b;
  assign hist0_b_din  = '0;

  assign hist1_a_men  = capture_en & (read_cycle | write_cycle);
  assign hist1_a_wen  = write_cycle;
  assign hist1_a_ren  = read_cycle;
  assign hist1_a_addr = write_cycle ? write_addr : read_addr_a;
  assign hist1_a_din  = pack_sample(bank[{event_hop[0], group, 1'b1}]);
  assign hist1_b_men  = capture_en & read_cycle;
  assign hist1_b_wen  = 1'b0;
  assign hist1_b_ren  = read_cycle;
  assign hist1_b_addr = read_addr_b;
  assign hist1_b_din  = '0;

`ifndef SYNTHESIS
  // Every word holds the serial number of the hop that wrote it, since the
  // six-bit address alone repeats every 16 hops. A read must find hop m - 2j.
  int hop_serial;
  int event_serial;
  int word_hop [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_serial   <= 0;
      event_serial <= 0;
      for (int word = 0; word < 64; word++)
        word_hop[word] <= -1;
    end else if (capture_en) begin
      if (hop_done) begin
        hop_serial   <= hop_serial + 1;
        event_serial <= hop_serial;
      end
      if (write_cycle)
        word_hop[write_addr] <= event_serial;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & capture_en & read_cycle) begin
      assert (word_hop[read_addr_a] == event_serial - 2 * int'(tap))
        else $error("nwl_pfb: history word %0d read in hop %0d holds hop %0d", read_addr_a, event_serial, word_hop[read_addr_a]);
      assert (word_hop[read_addr_b] == event_serial - 2 * int'(tap))
        else $error("nwl_pfb: history word %0d read in hop %0d holds hop %0d", read_addr_b, event_serial, word_hop[read_addr_b]);
    end
  end
`endif

  // pipeline tags
  logic       s1_valid;
  logic       s1_zero;
  logic       s1_ready;
  logic       s1_odd;
  logic [1:0] s1_group;
  logic [2:0] s1_tap;
  logic       s2_valid;
  logic       s2_zero;
  logic       s2_ready;
  logic       s2_odd;
  logic [1:0] s2_group;
  logic [2:0] s2_tap;
  logic       s3_valid;
  logic       s3_odd;
  logic [1:0] s3_group;
  logic [2:0] s3_tap;
  logic       s4_valid;
  logic       s4_last;
  logic       s4_odd;
  logic [1:0] s4_group;
  logic       tag_clk;

  nwl_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_zero  <= 1'b0;
      s1_ready <= 1'b0;
      s1_odd   <= 1'b0;
      s1_group <= '0;
      s1_tap   <= '0;
      s2_valid <= 1'b0;
      s2_zero  <= 1'b0;
      s2_ready <= 1'b0;
      s2_odd   <= 1'b0;
      s2_group <= '0;
      s2_tap   <= '0;
      s3_valid <= 1'b0;
      s3_odd   <= 1'b0;
      s3_group <= '0;
      s3_tap   <= '0;
      s4_valid <= 1'b0;
      s4_last  <= 1'b0;
      s4_odd   <= 1'b0;
      s4_group <= '0;
    end else begin
      s1_valid <= engine_busy;
      s1_zero  <= tap_zero;
      s1_ready <= tap_ready;
      s1_odd   <= event_hop[0];
      s1_group <= group;
      s1_tap   <= tap;
      s2_valid <= s1_valid;
      s2_zero  <= s1_zero;
      s2_ready <= s1_ready;
      s2_odd   <= s1_odd;
      s2_group <= s1_group;
      s2_tap   <= s1_tap;
      s3_valid <= s2_valid;
      s3_odd   <= s2_odd;
      s3_group <= s2_group;
      s3_tap   <= s2_tap;
      s4_valid <= s3_valid;
      s4_last  <= (s3_tap == 3'd7);
      s4_odd   <= s3_odd;
      s4_group <= s3_group;
    end
  end

  // read stage: history data
  logic [23:0] read_q [4];
  logic        read_clk;

  nwl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_en & s1_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // SRAM data goes straight into its register
  always_ff @(posedge read_clk) begin
    read_q[0] <= {hist1_a_dout[27:16], hist1_a_dout[11:0]};
    read_q[1] <= {hist1_b_dout[27:16], hist1_b_dout[11:0]};
    read_q[2] <= {hist0_a_dout[27:16], hist0_a_dout[11:0]};
    read_q[3] <= {hist0_b_dout[27:16], hist0_b_dout[11:0]};
  end

  // coefficients and hop-bank samples of the multiplier stage's tap
  logic [15:0] coeff [4];
  logic [23:0] bank_sample [4];

  nwl_pfb_coeffs u_coeffs (
    .group  (s2_group),
    .tap    (s2_tap),
    .coeff0 (coeff[0]),
    .coeff1 (coeff[1]),
    .coeff2 (coeff[2]),
    .coeff3 (coeff[3])
  );

  // Tap 0 is read from the hop bank without a register. The next hop writes
  // the other half of the bank, so these entries hold until the engine is done.
  assign bank_sample[0] = bank[{s2_odd, 1'b1, ~s2_group[0], 1'b1}];
  assign bank_sample[1] = bank[{s2_odd, 1'b0, ~s2_group[0], 1'b1}];
  assign bank_sample[2] = bank[{s2_odd, 1'b1, ~s2_group[0], 1'b0}];
  assign bank_sample[3] = bank[{s2_odd, 1'b0, ~s2_group[0], 1'b0}];

  // multipliers, complex sample by real coefficient
  logic signed [27:0] product_i [4];
  logic signed [27:0] product_q [4];
  logic        product_clk;

  nwl_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (capture_en & s2_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  for (genvar unit = 0; unit < 4; unit++) begin : g_multiply
    logic [23:0] operand;

    // history not written since reset reads as zero
    assign operand = s2_zero ? bank_sample[unit] : (s2_ready ? read_q[unit] : 24'd0);

    always_ff @(posedge product_clk) begin
      product_i[unit] <= $signed(operand[11:0]) * $signed(coeff[unit]);
      product_q[unit] <= $signed(operand[23:12]) * $signed(coeff[unit]);
    end
  end

  // accumulators, cleared by each branch's first tap
  logic signed [30:0] acc_i [4];
  logic signed [30:0] acc_q [4];
  logic        acc_clk;

  nwl_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (capture_en & s3_valid),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  for (genvar unit = 0; unit < 4; unit++) begin : g_accumulate
    logic signed [30:0] base_i;
    logic signed [30:0] base_q;

    assign base_i = (s3_tap == 3'd0) ? 31'sd0 : acc_i[unit];
    assign base_q = (s3_tap == 3'd0) ? 31'sd0 : acc_q[unit];

    always_ff @(posedge acc_clk) begin
      acc_i[unit] <= base_i + 31'(product_i[unit]);
      acc_q[unit] <= base_q + 31'(product_q[unit]);
    end
  end

  // branch outputs
  logic branch_clk;

  nwl_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (capture_en & s4_valid & s4_last),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  for (genvar unit = 0; unit < 4; unit++) begin : g_branch
    always_ff @(posedge branch_clk) begin
      br_data[32 * unit +: 32] <= {round_branch(acc_q[unit]), round_branch(acc_i[unit])};
    end
  end

  // Branch p of hop m goes to FFT input p, or p + 8 on odd hops. Groups 2
  // and 3 belong to the next hop and hold branches 8 to 15, so bit 3 is the
  // event's own parity for every group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_first <= 1'b0;
      br_pos   <= '0;
    end else if (capture_en) begin
      br_valid <= s4_valid & s4_last;
      br_first <= (s4_group == 2'd0);
      br_pos   <= {s4_odd, 1'b0, s4_group[0], 1'b0};
    end
  end

endmodule
