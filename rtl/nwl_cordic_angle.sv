module nwl_cordic_angle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_en,
  input  logic        start,
  input  logic [31:0] in_data,
  output logic        done,
  output logic [15:0] angle
);

  localparam logic [19:0] ATAN [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  logic               running;
  logic [3:0]         count;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic signed [19:0] x_shift;
  logic signed [19:0] y_shift;
  logic signed [16:0] in_i;
  logic signed [16:0] in_q;
  logic signed [16:0] start_i;
  logic signed [16:0] start_q;

  assign in_i    = {in_data[15], in_data[15:0]};
  assign in_q    = {in_data[31], in_data[31:16]};
  assign start_i = in_i[16] ? -in_i : in_i;
  assign start_q = in_i[16] ? -in_q : in_q;
  assign x_shift = x >>> count;
  assign y_shift = y >>> count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= 4'd0;
      done    <= 1'b0;
    end else if (capture_en) begin
      done <= running & (count == 4'd15);
      if (start) begin
        running <= 1'b1;
        count   <= 4'd0;
      end else if (running) begin
        count <= count + 4'd1;
        if (count == 4'd15)
          running <= 1'b0;
      end
    end
  end

  logic data_clk;

  nwl_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture_en & (start | running)),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // left half plane turned by half a turn first, so the iterations cover the rest
  always_ff @(posedge data_clk) begin
    if (start) begin
      x <= {start_i[16], start_i, 2'd0};
      y <= {start_q[16], start_q, 2'd0};
      z <= {in_i[16], 19'd0};
    end else if (y < 0) begin
      x <= x - y_shift;
      y <= y + x_shift;
      z <= z - ATAN[count];
    end else begin
      x <= x + y_shift;
      y <= y - x_shift;
      z <= z + ATAN[count];
    end
  end

  assign angle = z[19:4] + {15'd0, z[3]};

endmodule
