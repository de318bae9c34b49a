module nwl_corr_metric #(
  parameter int NUM_LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              capture_en,
  input  logic                              clear,
  input  logic                              load,
  input  logic [6:0]                        lag_base,
  input  logic                              last_round,
  input  logic [6:0]                        fill,
  input  logic                              preload_ok,
  input  logic [NUM_LANES-1:0][2:0][23:0]   acc_re,
  input  logic [NUM_LANES-1:0][2:0][23:0]   acc_im,
  output logic                              done,
  output logic                              best_valid,
  output logic [1:0]                        best_nid2,
  output logic [6:0]                        best_lag,
  output logic [23:0]                       best_metric,
  output logic [15:0]                       best_i,
  output logic [15:0]                       best_q
);

  localparam int ENTRIES = 3 * NUM_LANES;

  // the sums are at most 2^22 in magnitude, so adding 32 cannot wrap
  function automatic logic [15:0] scale(input logic [23:0] value);
    logic [23:0] rounded;
    logic [17:0] shifted;
    rounded = value + 24'd32;
    shifted = rounded[23:6];
    if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111)
      scale = shifted[15:0];
    else if (shifted[17])
      scale = 16'h8000;
    else
      scale = 16'h7FFF;
  endfunction

  // entry sequencing
  logic       busy;
  logic [2:0] entry_lane;
  logic [1:0] entry_nid2;
  logic [6:0] round_lag_base;
  logic       round_last;
  logic       entry_final;

  assign entry_final = entry_lane == 3'(NUM_LANES - 1) && entry_nid2 == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      entry_lane <= 3'd0;
      entry_nid2 <= 2'd0;
      round_lag_base <= 7'd0;
      round_last <= 1'b0;
    end
    else if (capture_en) begin
      if (load) begin
        busy <= 1'b1;
        entry_lane <= 3'd0;
        entry_nid2 <= 2'd0;
        round_lag_base <= lag_base;
        round_last <= last_round;
      end
      else if (busy) begin
        if (entry_final)
          busy <= 1'b0;
        if (entry_nid2 == 2'd2) begin
          entry_nid2 <= 2'd0;
          entry_lane <= entry_lane + 3'd1;
        end
        else
          entry_nid2 <= entry_nid2 + 2'd1;
      end
    end
  end

  // round sums, shifted out one a cycle
  logic [ENTRIES-1:0][47:0] hold;
  logic [ENTRIES-1:0][47:0] hold_next;

  always_comb begin
    hold_next = hold;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int s = 0; s < 3; s++) begin
        if (load)
          hold_next[3 * lane + s] = {acc_im[lane][s], acc_re[lane][s]};
        else if (3 * lane + s < ENTRIES - 1)
          hold_next[3 * lane + s] = hold[3 * lane + s + 1];
      end
    end
  end

  // Each lane's three entries stop on their own gate once the last entry has
  // shifted down past them. A later shift would only copy that entry onto itself.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_hold
    logic hold_gclk;

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & (load | (busy & (entry_lane <= 3'(NUM_LANES - 1 - lane))))),
      .test_enable (scan_en),
      .gclk        (hold_gclk)
    );

    logic [2:0][47:0] entries;

    always_ff @(posedge hold_gclk) begin
      entries <= hold_next[3 * lane +: 3];
    end

    assign hold[3 * lane +: 3] = entries;
  end

  // scale and mask
  logic [6:0] entry_lag;
  logic [7:0] entry_reach;
  logic       entry_ok;

  assign entry_lag   = round_lag_base + {4'd0, entry_lane};
  assign entry_reach = {1'b0, entry_lag} + {1'b0, fill};
  assign entry_ok    = !entry_lag[6] && entry_reach >= 8'd127 && (entry_lag >= 7'(NUM_LANES) || preload_ok);

  logic        s1_valid;
  logic        s1_last;
  logic        s1_ok;
  logic [15:0] s1_i;
  logic [15:0] s1_q;
  logic [6:0]  s1_lag;
  logic [1:0]  s1_nid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_ok <= 1'b0;
    end
    else if (capture_en) begin
      s1_valid <= busy;
      s1_last <= busy && entry_final && round_last;
      s1_ok <= entry_ok;
    end
  end

  logic s1_gclk;

  nwl_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (capture_en & busy),
    .test_enable (scan_en),
    .gclk        (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_i <= scale(hold[0][23:0]);
    s1_q <= scale(hold[0][47:24]);
    s1_lag <= entry_lag;
    s1_nid2 <= entry_nid2;
  end

  // squares
  logic        s2_valid;
  logic        s2_last;
  logic        s2_ok;
  logic [31:0] s2_square_i;
  logic [31:0] s2_square_q;
  logic [15:0] s2_i;
  logic [15:0] s2_q;
  logic [6:0]  s2_lag;
  logic [1:0]  s2_nid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s2_ok <= 1'b0;
    end
    else if (capture_en) begin
      s2_valid <= s1_valid;
      s2_last <= s1_last;
      s2_ok <= s1_ok;
    end
  end

  logic s2_gclk;

  nwl_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (capture_en & s1_valid),
    .test_enable (scan_en),
    .gclk        (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_square_i <= $signed(s1_i) * $signed(s1_i);
    s2_square_q <= $signed(s1_q) * $signed(s1_q);
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_lag <= s1_lag;
    s2_nid2 <= s1_nid2;
  end

  // only a strictly greater metric replaces the best, so ties keep the earlier lag
  logic [31:0] power;
  logic [23:0] metric;
  logic        update;

  assign power  = s2_square_i + s2_square_q + 32'd128;
  assign metric = power[31:8];
  assign update = s2_valid && s2_ok && (!best_valid || metric > best_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      done <= 1'b0;
    end
    else if (capture_en) begin
      if (clear)
        best_valid <= 1'b0;
      else if (update)
        best_valid <= 1'b1;
      done <= s2_valid && s2_last;
    end
  end

  logic best_gclk;

  nwl_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (capture_en & update),
    .test_enable (scan_en),
    .gclk        (best_gclk)
  );

  always_ff @(posedge best_gclk) begin
    best_nid2 <= s2_nid2;
    best_lag <= s2_lag;
    best_metric <= metric;
    best_i <= s2_i;
    best_q <= s2_q;
  end

endmodule
