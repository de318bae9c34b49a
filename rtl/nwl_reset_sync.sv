module nwl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  // asserted at once, released on the clock
  logic [1:0] async_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      async_stage <= 2'b00;
    else
      async_stage <= {async_stage[0], 1'b1};
  end

  // asserted and released on the clock, for registers read by the other domain
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_n_in};
  end

  // transparent in test mode
  assign rst_n_async = test_mode ? rst_n_in : async_stage[1];
  assign rst_n_sync  = test_mode ? rst_n_in : sync_stage[1];

endmodule
