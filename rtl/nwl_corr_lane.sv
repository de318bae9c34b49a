module nwl_corr_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               capture_en,
  input  logic               load_reference,
  input  logic               first_next,
  input  logic [5:0]         signs_next,
  input  logic               enable,
  input  logic [16:0]        sum,
  input  logic [16:0]        difference,
  output logic [2:0][23:0]   acc_re,
  output logic [2:0][23:0]   acc_im
);

  // own copy of the broadcast reference and round start, to keep their fanout inside the lane
  logic       first;
  logic [5:0] signs;

  always_ff @(posedge clk) begin
    if (capture_en && load_reference) begin
      first <= first_next;
      signs <= signs_next;
    end
  end

  logic gclk;

  nwl_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic [23:0] sum_wide;
  logic [23:0] difference_wide;

  assign sum_wide        = {{7{sum[16]}}, sum};
  assign difference_wide = {{7{difference[16]}}, difference};

  // x times conj(sign_i + j sign_q) is a sum of +-(i+q) and +-(i-q)
  for (genvar s = 0; s < 3; s++) begin : g_sequence
    logic        negative_i;
    logic        negative_q;
    logic        same;
    logic [23:0] operand_re;
    logic [23:0] operand_im;
    logic [23:0] base_re;
    logic [23:0] base_im;
    logic [23:0] next_re;
    logic [23:0] next_im;

    assign negative_i = signs[2 * s];
    assign negative_q = signs[2 * s + 1];
    assign same       = negative_i == negative_q;
    assign operand_re = same ? sum_wide : difference_wide;
    assign operand_im = same ? difference_wide : sum_wide;
    assign base_re    = first ? 24'd0 : acc_re[s];
    assign base_im    = first ? 24'd0 : acc_im[s];
    assign next_re    = base_re + (operand_re ^ {24{negative_i}}) + {23'd0, negative_i};
    assign next_im    = base_im + (operand_im ^ {24{!negative_q}}) + {23'd0, !negative_q};

    always_ff @(posedge gclk) begin
      acc_re[s] <= next_re;
      acc_im[s] <= next_im;
    end
  end

endmodule
