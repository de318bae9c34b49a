module nwl_fft16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture_en,
  input  logic         br_valid,
  input  logic         br_first,
  input  logic [3:0]   br_pos,
  input  logic [127:0] br_data,
  output logic         fft_valid,
  output logic [3:0]   fft_index,
  output logic [31:0]  fft_data
);

  // a0 + a1 + a2 + a3 with the chosen terms negated, plus the rounding half
  // of the butterfly's divide by four
  function automatic logic signed [18:0] sum4(
    input logic signed [15:0] a0,
    input logic signed [15:0] a1,
    input logic signed [15:0] a2,
    input logic signed [15:0] a3,
    input logic               negate1,
    input logic               negate2,
    input logic               negate3
  );
    logic signed [18:0] t1;
    logic signed [18:0] t2;
    logic signed [18:0] t3;
    t1   = negate1 ? -19'(a1) : 19'(a1);
    t2   = negate2 ? -19'(a2) : 19'(a2);
    t3   = negate3 ? -19'(a3) : 19'(a3);
    sum4 = 19'(a0) + t1 + t2 + t3 + 19'sd2;
  endfunction

  // x0 + j^k x1 + (-1)^k x2 + (-j)^k x3, imaginary part in the upper half
  function automatic logic [37:0] butterfly(
    input logic [31:0] x0,
    input logic [31:0] x1,
    input logic [31:0] x2,
    input logic [31:0] x3,
    input logic [1:0]  k
  );
    logic signed [18:0] re;
    logic signed [18:0] im;
    re = sum4(x0[15:0],
              k[0] ? x1[31:16] : x1[15:0],
              x2[15:0],
              k[0] ? x3[31:16] : x3[15:0],
              k[0] ^ k[1], k[0], k[1]);
    im = sum4(x0[31:16],
              k[0] ? x1[15:0] : x1[31:16],
              x2[31:16],
              k[0] ? x3[15:0] : x3[31:16],
              k[1], k[0], k[0] ^ k[1]);
    butterfly = {im, re};
  endfunction

  function automatic logic [15:0] saturate_quarter(input logic signed [18:0] value);
    logic signed [16:0] shifted;
    shifted = value[18:2];
    if (shifted > 17'sd32767)
      saturate_quarter = 16'h7fff;
    else if (shifted < -17'sd32768)
      saturate_quarter = 16'h8000;
    else
      saturate_quarter = shifted[15:0];
  endfunction

  function automatic logic [15:0] round_twiddle(input logic signed [31:0] value);
    logic signed [31:0] rounded;
    logic signed [17:0] shifted;
    rounded = value + 32'sd8192;
    shifted = rounded[31:14];
    if (shifted > 18'sd32767)
      round_twiddle = 16'h7fff;
    else if (shifted < -18'sd32768)
      round_twiddle = 16'h8000;
    else
      round_twiddle = shifted[15:0];
  endfunction

  // Input store, written four words at a time. A quad not written since
  // reset reads as zero, because it stands for branches of hop 0 that were
  // never computed and see only zero history.
  logic [31:0] x_store [16];
  logic [3:0]  quad_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quad_written <= '0;
    else if (capture_en & br_valid)
      quad_written[{br_pos[3], br_pos[1]}] <= 1'b1;
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_store
    localparam int BASE = 8 * (quad / 2) + 2 * (quad % 2);
    logic         store_clk;
    logic [127:0] words;

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & br_valid & ({br_pos[3], br_pos[1]} == 2'(quad))),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    always_ff @(posedge store_clk) begin
      words <= br_data;
    end

    assign x_store[BASE]     = quad_written[quad] ? words[31:0] : 32'd0;
    assign x_store[BASE + 4] = quad_written[quad] ? words[63:32] : 32'd0;
    assign x_store[BASE + 1] = quad_written[quad] ? words[95:64] : 32'd0;
    assign x_store[BASE + 5] = quad_written[quad] ? words[127:96] : 32'd0;
  end

  // pass sequencing
  logic       p1_active;
  logic [3:0] p1_count;
  logic       p2_active;
  logic [3:0] p2_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_active <= 1'b0;
      p1_count  <= '0;
      p2_active <= 1'b0;
      p2_count  <= '0;
    end else if (capture_en) begin
      if (br_valid & br_first) begin
        p1_active <= 1'b1;
        p1_count  <= '0;
      end else if (p1_active) begin
        p1_active <= (p1_count != 4'd15);
        p1_count  <= p1_count + 4'd1;
      end
      if (p1_active & (p1_count == 4'd15)) begin
        p2_active <= 1'b1;
        p2_count  <= '0;
      end else if (p2_active) begin
        p2_active <= (p2_count != 4'd15);
        p2_count  <= p2_count + 4'd1;
      end
    end
  end

  // the next transform overwrites the pass 1 results that pass 2 reads
  always_ff @(posedge clk) begin
    if (capture_en & br_valid & br_first)
      assert (!p1_active && !p2_active)
        else $error("nwl_fft16: transform started while the last one ran");
  end

  // pass 1: butterfly over x[n2 + 4 n1] for output k1
  logic       p1a_valid;
  logic       p1b_valid;
  logic       p1c_valid;
  logic [3:0] p1a_dest;
  logic [3:0] p1b_dest;
  logic [3:0] p1c_dest;
  logic       p2a_valid;
  logic       tag_clk;

  nwl_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1a_valid <= 1'b0;
      p1b_valid <= 1'b0;
      p1c_valid <= 1'b0;
      p1a_dest  <= '0;
      p1b_dest  <= '0;
      p1c_dest  <= '0;
      p2a_valid <= 1'b0;
      fft_valid <= 1'b0;
    end else begin
      p1a_valid <= p1_active;
      p1b_valid <= p1a_valid;
      p1c_valid <= p1b_valid;
      p1a_dest  <= p1_count;
      p1b_dest  <= p1a_dest;
      p1c_dest  <= p1b_dest;
      p2a_valid <= p2_active;
      fft_valid <= p2a_valid;
    end
  end

  logic [1:0]         n2;
  logic [1:0]         k1;
  logic [37:0]        p1_sum;
  logic signed [18:0] p1a_re;
  logic signed [18:0] p1a_im;
  logic [3:0]         p1a_exponent;
  logic               p1a_clk;

  assign n2     = p1_count[3:2];
  assign k1     = p1_count[1:0];
  assign p1_sum = butterfly(x_store[{2'd0, n2}], x_store[{2'd1, n2}],
                            x_store[{2'd2, n2}], x_store[{2'd3, n2}], k1);

  nwl_clock_gate u_p1a_gate (
    .clk         (clk),
    .enable      (capture_en & p1_active),
    .test_enable (scan_en),
    .gclk        (p1a_clk)
  );

  always_ff @(posedge p1a_clk) begin
    p1a_re       <= p1_sum[18:0];
    p1a_im       <= p1_sum[37:19];
    p1a_exponent <= 4'(n2 * k1);
  end

  // scale to 16 bits
  logic signed [15:0] p1b_re;
  logic signed [15:0] p1b_im;
  logic [3:0]         p1b_exponent;
  logic               p1b_clk;

  nwl_clock_gate u_p1b_gate (
    .clk         (clk),
    .enable      (capture_en & p1a_valid),
    .test_enable (scan_en),
    .gclk        (p1b_clk)
  );

  always_ff @(posedge p1b_clk) begin
    p1b_re       <= saturate_quarter(p1a_re);
    p1b_im       <= saturate_quarter(p1a_im);
    p1b_exponent <= p1a_exponent;
  end

  // Twiddles exp(+j 2 pi e / 16) in Q2.14 are applied by constant
  // multipliers. e = 1 is 15137 + 6270j, which e = 3 uses on swapped inputs
  // and e = 9 with both signs turned. e = 2 and 6 are 11585 (1 + j) turned by
  // 1 or j, and e = 0 and 4 are shifts.
  logic               swap;
  logic               diagonal;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [16:0] u_sum;
  logic signed [16:0] u_diff;
  logic signed [31:0] rotated_re;
  logic signed [31:0] rotated_im;
  logic signed [31:0] p1c_re;
  logic signed [31:0] p1c_im;
  logic [3:0]         p1c_exponent;
  logic               p1c_clk;

  assign swap             = (p1b_exponent == 4'd3);
  assign diagonal         = (p1b_exponent == 4'd2) | (p1b_exponent == 4'd6);
  assign u_re             = swap ? p1b_im : p1b_re;
  assign u_im             = swap ? p1b_re : p1b_im;
  assign u_sum            = 17'(u_re) + 17'(u_im);
  assign u_diff           = 17'(u_re) - 17'(u_im);

  always_comb begin
    if (diagonal) begin
      rotated_re = 32'sd11585 * 32'(u_diff);
      rotated_im = 32'sd11585 * 32'(u_sum);
    end else if ((p1b_exponent == 4'd0) | (p1b_exponent == 4'd4)) begin
      rotated_re = 32'(u_re) <<< 14;
      rotated_im = 32'(u_im) <<< 14;
    end else begin
      rotated_re = 32'sd15137 * 32'(u_re) - 32'sd6270 * 32'(u_im);
      rotated_im = 32'sd6270 * 32'(u_re) + 32'sd15137 * 32'(u_im);
    end
  end

  nwl_clock_gate u_p1c_gate (
    .clk         (clk),
    .enable      (capture_en & p1b_valid),
    .test_enable (scan_en),
    .gclk        (p1c_clk)
  );

  always_ff @(posedge p1c_clk) begin
    p1c_re       <= rotated_re;
    p1c_im       <= rotated_im;
    p1c_exponent <= p1b_exponent;
  end

  // pass 1 results, indexed {n2, k1}
  logic [31:0] y_store [16];
  logic [15:0] y_re;
  logic [15:0] y_im;

  always_comb begin
    case (p1c_exponent)
      4'd3: begin
        y_re = round_twiddle(-p1c_re);
        y_im = round_twiddle(p1c_im);
      end
      4'd4,
      4'd6: begin
        y_re = round_twiddle(-p1c_im);
        y_im = round_twiddle(p1c_re);
      end
      4'd9: begin
        y_re = round_twiddle(-p1c_re);
        y_im = round_twiddle(-p1c_im);
      end
      default: begin
        y_re = round_twiddle(p1c_re);
        y_im = round_twiddle(p1c_im);
      end
    endcase
  end

  for (genvar word = 0; word < 16; word++) begin : g_y
    logic        y_clk;
    logic [31:0] value;

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & p1c_valid & (p1c_dest == 4'(word))),
      .test_enable (scan_en),
      .gclk        (y_clk)
    );

    always_ff @(posedge y_clk) begin
      value <= {y_im, y_re};
    end

    assign y_store[word] = value;
  end

  // pass 2: bin k1 + 4 k2 from y[n2][k1]
  logic [1:0]         k2;
  logic [1:0]         k1_out;
  logic [37:0]        p2_sum;
  logic [3:0]         p2a_index;
  logic signed [18:0] p2a_re;
  logic signed [18:0] p2a_im;
  logic               p2a_clk;

  assign k1_out = p2_count[1:0];
  assign k2     = p2_count[3:2];
  assign p2_sum = butterfly(y_store[{2'd0, k1_out}], y_store[{2'd1, k1_out}],
                            y_store[{2'd2, k1_out}], y_store[{2'd3, k1_out}], k2);

  nwl_clock_gate u_p2a_gate (
    .clk         (clk),
    .enable      (capture_en & p2_active),
    .test_enable (scan_en),
    .gclk        (p2a_clk)
  );

  always_ff @(posedge p2a_clk) begin
    p2a_re    <= p2_sum[18:0];
    p2a_im    <= p2_sum[37:19];
    p2a_index <= p2_count;
  end

  // output register
  logic fft_clk;

  nwl_clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (capture_en & p2a_valid),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  always_ff @(posedge fft_clk) begin
    fft_index <= p2a_index;
    fft_data  <= {saturate_quarter(p2a_im), saturate_quarter(p2a_re)};
  end

endmodule
