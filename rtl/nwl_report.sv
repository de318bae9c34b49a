module nwl_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic        capture_en,

  input  logic        corr_rpt_valid,
  input  logic [63:0] corr_rpt_data,
  input  logic        sss_rpt_valid,
  input  logic [63:0] sss_rpt_data,
  input  logic        loop_rpt_valid,
  input  logic [63:0] loop_rpt_data,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        report_waiting,

  output logic [15:0] report_drops
);

  localparam int DEPTH = 16;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] used;
  logic [4:0] free;
  logic       not_empty;

  assign used      = write_pointer - read_pointer;
  assign free      = 5'(DEPTH) - used;
  assign not_empty = (used != 5'd0);

  // writers in source order: correlator, SSS, loop
  logic [4:0] sss_slot;
  logic [4:0] loop_slot;
  logic       corr_take;
  logic       sss_take;
  logic       loop_take;
  logic [1:0] take_count;
  logic       corr_drop;
  logic       sss_drop;
  logic       loop_drop;
  logic [1:0] drop_count;

  assign sss_slot   = {4'd0, corr_rpt_valid};
  assign loop_slot  = {4'd0, corr_rpt_valid} + {4'd0, sss_rpt_valid};
  assign corr_take  = corr_rpt_valid & (free != 5'd0);
  assign sss_take   = sss_rpt_valid & (free > sss_slot);
  assign loop_take  = loop_rpt_valid & (free > loop_slot);
  assign take_count = 2'(corr_take) + 2'(sss_take) + 2'(loop_take);
  assign corr_drop  = corr_rpt_valid & ~corr_take;
  assign sss_drop   = sss_rpt_valid & ~sss_take;
  assign loop_drop  = loop_rpt_valid & ~loop_take;
  assign drop_count = 2'(corr_drop) + 2'(sss_drop) + 2'(loop_drop);

  // entry storage, one clock gate per entry
  logic [DEPTH-1:0][63:0] entry;
  logic [3:0]             corr_index;
  logic [3:0]             sss_index;
  logic [3:0]             loop_index;

  assign corr_index = write_pointer[3:0];
  assign sss_index  = write_pointer[3:0] + sss_slot[3:0];
  assign loop_index = write_pointer[3:0] + loop_slot[3:0];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic from_corr;
    logic from_sss;
    logic from_loop;
    logic        entry_clk;
    logic [63:0] word_q;

    assign from_corr = corr_take & (corr_index == 4'(e));
    assign from_sss  = sss_take & (sss_index == 4'(e));
    assign from_loop = loop_take & (loop_index == 4'(e));

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & (from_corr | from_sss | from_loop)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= ({64{from_corr}} & corr_rpt_data)
              | ({64{from_sss}} & sss_rpt_data)
              | ({64{from_loop}} & loop_rpt_data);
    end

    assign entry[e] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= 5'd0;
    else if (capture_en)
      write_pointer <= write_pointer + 5'(take_count);
  end

  // drop counter, read by the register file; a cycle's drops are added in
  // the next enabled cycle to keep the adder off the pointer logic
  logic [1:0]  drops_pending;
  logic        drops_clk;
  logic [16:0] drops_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drops_pending <= 2'd0;
    else if (capture_en)
      drops_pending <= drop_count;
  end

  assign drops_sum = {1'b0, report_drops} + 17'(drops_pending);

  nwl_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      ((capture_en & (drops_pending != 2'd0)) | ~core_rst_n_sync),
    .test_enable (scan_en),
    .gclk        (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!core_rst_n_sync)
      report_drops <= 16'd0;
    else if (drops_sum[16])
      report_drops <= 16'hFFFF;
    else
      report_drops <= drops_sum[15:0];
  end

  // output register, loaded in the cycle that rpt_ready arrives
  logic output_load;
  logic data_clk;

  assign output_load = ~rpt_valid | rpt_ready;

  nwl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (output_load & not_empty),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rpt_data <= entry[read_pointer[3:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid    <= 1'b0;
      read_pointer <= 5'd0;
    end
    else if (output_load) begin
      rpt_valid    <= not_empty;
      read_pointer <= read_pointer + 5'(not_empty);
    end
  end

  // status copy for the register file: the same next value as rpt_valid, but
  // cleared by the synchronous reset, so that it changes only at clk edges
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync)
      report_waiting <= 1'b0;
    else if (output_load)
      report_waiting <= not_empty;
  end

  always_ff @(posedge clk) begin
    if (capture_en)
      assert (used <= 5'(DEPTH));
  end

endmodule
