module nwl_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_en,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic [31:0] in_data,
  input  logic [23:0] in_phase,
  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic [31:0] out_data
);

  localparam int STAGES = 8;

  localparam logic signed [18:0] ATAN [16] = '{
    19'sd131072, 19'sd77376, 19'sd40884, 19'sd20753,
    19'sd10417,  19'sd5213,  19'sd2607,  19'sd1304,
    19'sd652,    19'sd326,   19'sd163,   19'sd81,
    19'sd41,     19'sd20,    19'sd10,    19'sd5
  };

  logic                valid [STAGES + 1];
  logic [2:0]          tag   [STAGES + 1];
  logic signed [20:0]  x     [STAGES + 1];
  logic signed [20:0]  y     [STAGES + 1];
  logic signed [18:0]  z     [STAGES + 1];

  // angle and quadrant
  logic [19:0]        turned;
  logic signed [16:0] in_i;
  logic signed [16:0] in_q;
  logic signed [16:0] start_x;
  logic signed [16:0] start_y;

  assign turned = 20'h20000 - in_phase[23:4] - {19'd0, in_phase[3]};
  assign in_i   = {in_data[15], in_data[15:0]};
  assign in_q   = {in_data[31], in_data[31:16]};

  always_comb begin
    case (turned[19:18])
      2'd0: begin
        start_x = in_i;
        start_y = in_q;
      end
      2'd1: begin
        start_x = -in_q;
        start_y = in_i;
      end
      2'd2: begin
        start_x = -in_i;
        start_y = -in_q;
      end
      default: begin
        start_x = in_q;
        start_y = -in_i;
      end
    endcase
  end

  logic first_clk;

  nwl_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_en & in_valid),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  logic [2:0]         first_tag;
  logic signed [20:0] first_x;
  logic signed [20:0] first_y;
  logic signed [18:0] first_z;

  always_ff @(posedge first_clk) begin
    first_tag <= in_tag;
    first_x   <= {start_x[16], start_x, 3'd0};
    first_y   <= {start_y[16], start_y, 3'd0};
    first_z   <= {~turned[17], ~turned[17], turned[16:0]};
  end

  assign tag[0] = first_tag;
  assign x[0]   = first_x;
  assign y[0]   = first_y;
  assign z[0]   = first_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid[0] <= 1'b0;
    else if (capture_en)
      valid[0] <= in_valid;
  end

  // two micro-rotations a stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int K0 = 2 * s;
    localparam int K1 = 2 * s + 1;

    logic signed [20:0] x_mid;
    logic signed [20:0] y_mid;
    logic signed [18:0] z_mid;
    logic signed [20:0] x_end;
    logic signed [20:0] y_end;
    logic signed [18:0] z_end;
    logic               stage_clk;
    logic [2:0]         tag_q;
    logic signed [20:0] x_q;
    logic signed [20:0] y_q;
    logic signed [18:0] z_q;

    always_comb begin
      if (!z[s][18]) begin
        x_mid = x[s] - (y[s] >>> K0);
        y_mid = y[s] + (x[s] >>> K0);
        z_mid = z[s] - ATAN[K0];
      end else begin
        x_mid = x[s] + (y[s] >>> K0);
        y_mid = y[s] - (x[s] >>> K0);
        z_mid = z[s] + ATAN[K0];
      end

      if (!z_mid[18]) begin
        x_end = x_mid - (y_mid >>> K1);
        y_end = y_mid + (x_mid >>> K1);
        z_end = z_mid - ATAN[K1];
      end else begin
        x_end = x_mid + (y_mid >>> K1);
        y_end = y_mid - (x_mid >>> K1);
        z_end = z_mid + ATAN[K1];
      end
    end

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & valid[s]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= tag[s];
      x_q   <= x_end;
      y_q   <= y_end;
      z_q   <= z_end;
    end

    assign tag[s + 1] = tag_q;
    assign x[s + 1]   = x_q;
    assign y[s + 1]   = y_q;
    assign z[s + 1]   = z_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid[s + 1] <= 1'b0;
      else if (capture_en)
        valid[s + 1] <= valid[s];
    end
  end

  // gain of the rotation halved, rounded and saturated to 16 bits
  logic signed [17:0] round_x;
  logic signed [17:0] round_y;
  logic [15:0]        sat_x;
  logic [15:0]        sat_y;

  assign round_x = 18'((x[STAGES] + 21'sd8) >>> 4);
  assign round_y = 18'((y[STAGES] + 21'sd8) >>> 4);

  always_comb begin
    if (round_x > 18'sd32767)
      sat_x = 16'h7FFF;
    else if (round_x < -18'sd32768)
      sat_x = 16'h8000;
    else
      sat_x = round_x[15:0];

    if (round_y > 18'sd32767)
      sat_y = 16'h7FFF;
    else if (round_y < -18'sd32768)
      sat_y = 16'h8000;
    else
      sat_y = round_y[15:0];
  end

  logic out_clk;

  nwl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (capture_en & valid[STAGES]),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag  <= tag[STAGES];
    out_data <= {sat_y, sat_x};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (capture_en)
      out_valid <= valid[STAGES];
  end

endmodule
