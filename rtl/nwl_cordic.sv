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

  localparam int UNITS = 4;
  localparam int ITERATIONS = 15;

  localparam logic [18:0] ATAN [16] = '{
    19'd131072, 19'd77376, 19'd40884, 19'd20753,
    19'd10417,  19'd5213,  19'd2607,  19'd1304,
    19'd652,    19'd326,   19'd163,   19'd81,
    19'd41,     19'd20,    19'd10,    19'd5
  };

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

  // iterative units, carrier c in unit c mod 4
  logic               unit_done [UNITS];
  logic [2:0]         unit_tag  [UNITS];
  logic signed [20:0] unit_x    [UNITS];
  logic signed [20:0] unit_y    [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic               load;
    logic               busy;
    logic               done;
    logic [3:0]         count;
    logic [2:0]         tag;
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic signed [18:0] z;
    logic signed [20:0] x_shift;
    logic signed [20:0] y_shift;
    logic               unit_clk;

    assign load    = in_valid & (in_tag[1:0] == 2'(u));
    assign x_shift = x >>> count;
    assign y_shift = y >>> count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy  <= 1'b0;
        done  <= 1'b0;
        count <= 4'd0;
      end else if (capture_en) begin
        done <= busy & (count == 4'(ITERATIONS - 1));
        if (load) begin
          busy  <= 1'b1;
          count <= 4'd0;
        end else if (busy) begin
          count <= count + 4'd1;
          if (count == 4'(ITERATIONS - 1))
            busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n & capture_en & load)
        assert (!busy)
        else $error("cordic: unit %0d loaded while it rotates", u);
    end

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & (load | busy)),
      .test_enable (scan_en),
      .gclk        (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      if (load) begin
        tag <= in_tag;
        x   <= {start_x[16], start_x, 3'd0};
        y   <= {start_y[16], start_y, 3'd0};
        z   <= {~turned[17], ~turned[17], turned[16:0]};
      end else if (!z[18]) begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - ATAN[count];
      end else begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + ATAN[count];
      end
    end

    assign unit_done[u] = done;
    assign unit_tag[u]  = tag;
    assign unit_x[u]    = x;
    assign unit_y[u]    = y;
  end

  // at most one unit finishes a cycle, because carriers are issued four cycles apart
  logic               finish;
  logic [1:0]         finish_unit;
  logic signed [20:0] final_x;
  logic signed [20:0] final_y;

  always_comb begin
    finish      = 1'b0;
    finish_unit = 2'd0;
    for (int u = 0; u < UNITS; u++) begin
      if (unit_done[u]) begin
        finish      = 1'b1;
        finish_unit = 2'(u);
      end
    end
  end

  assign final_x = unit_x[finish_unit];
  assign final_y = unit_y[finish_unit];

  // gain of the rotation halved, rounded and saturated to 16 bits
  logic signed [17:0] round_x;
  logic signed [17:0] round_y;
  logic [15:0]        sat_x;
  logic [15:0]        sat_y;

  assign round_x = 18'((final_x + 21'sd8) >>> 4);
  assign round_y = 18'((final_y + 21'sd8) >>> 4);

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
    .enable      (capture_en & finish),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag  <= unit_tag[finish_unit];
    out_data <= {sat_y, sat_x};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (capture_en)
      out_valid <= finish;
  end

endmodule
