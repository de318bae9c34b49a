module nwl_bin_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_en,
  input  logic        fft_valid,
  input  logic [3:0]  fft_index,
  input  logic [31:0] fft_data,
  output logic        bin_valid,
  output logic [3:0]  bin_index,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q
);

  // transfer stage towards the east edge
  logic        xfer_valid;
  logic [3:0]  xfer_index;
  logic [31:0] xfer_data;
  logic        xfer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      xfer_valid <= 1'b0;
    else if (capture_en)
      xfer_valid <= fft_valid;
  end

  nwl_clock_gate u_xfer_gate (
    .clk         (clk),
    .enable      (capture_en & fft_valid),
    .test_enable (scan_en),
    .gclk        (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_index <= fft_index;
    xfer_data  <= fft_data;
  end

  // port registers
  logic port_clk;

  nwl_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (capture_en & xfer_valid),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    bin_index <= xfer_index;
    bin_i     <= xfer_data[15:0];
    bin_q     <= xfer_data[31:16];
  end

  // bin_valid stays live so that a frozen bin is offered exactly once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bin_valid <= 1'b0;
    else
      bin_valid <= xfer_valid & capture_en;
  end

endmodule
