module nwl_corr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_en,
  input  logic        push,
  input  logic [7:0]  push_addr,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        nonempty,
  output logic [7:0]  head_addr,
  output logic [31:0] head_data
);

  logic [1:0]  count;
  logic [39:0] entry0;
  logic [39:0] entry1;
  logic [39:0] incoming;

  assign incoming  = {push_addr, push_data};
  assign nonempty  = count != 2'd0;
  assign head_addr = entry0[39:32];
  assign head_data = entry0[31:0];

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 2'd0;
    else if (capture_en) begin
      if (push && !pop && count != 2'd2)
        count <= count + 2'd1;
      else if (pop && !push)
        count <= count - 2'd1;
    end
  end

  // a third write cannot arrive at the specified spacing, and would be dropped
  always_ff @(posedge clk) begin
    if (rst_n && capture_en)
      assert (!(push && !pop && count == 2'd2))
        else $error("carrier buffer write queue overflow");
  end

  // entries
  logic gclk;

  nwl_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture_en & (push | pop)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (pop && count == 2'd2)
      entry0 <= entry1;
    else if (push && (count == 2'd0 || (count == 2'd1 && pop)))
      entry0 <= incoming;
    if (push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop)))
      entry1 <= incoming;
  end

endmodule
