module nwl_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_capture_en,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        capture_en,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q
);

  // port registers run freely, so that a sample is never frozen in them
  logic valid_q;
  logic capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      valid_q   <= in_valid;
      capture_q <= in_capture_en;
    end
  end

  always_ff @(posedge clk) begin
    smp_i <= in_i;
    smp_q <= in_q;
  end

  // a sample counts only with the enable high in its own cycle
  assign capture_en = capture_q;
  assign smp_valid  = valid_q & capture_q;

endmodule
