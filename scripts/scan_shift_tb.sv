`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 128;
  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b1;
  logic        aclk = 1'b1;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_capture_en = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        bin_valid;
  logic [3:0]  bin_index;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic        bist_half = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [31:0] bist_rdata;

  jet_nwl dut (.*);

  // shift clock, 50 MHz on both clock pins
  always #10 clk = ~clk;
  always #10 aclk = ~aclk;

  // Each chain gets its own pseudo-random stream, so that a chain whose
  // output carries another chain's pattern fails too.
  logic [31:0] lfsr [CHAINS];
  logic        pattern [CHAINS][MAX_CYCLES];
  int          length [CHAINS];
  int          matched [CHAINS];
  bit          failed [CHAINS];
  string       reason [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // The flip-flops start unknown, so the first known bit at scan_out is the
  // first bit shifted in, and the cycle at which it appears gives the length.
  initial begin
    int cycle;
    int done;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      length[k] = -1;
      matched[k] = 0;
      failed[k] = 1'b0;
    end

    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      @(negedge clk);
      done = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] < 0 && !$isunknown(scan_out[k]))
          length[k] = cycle;
        if (length[k] >= 0 && !failed[k] && matched[k] < WINDOW) begin
          if (length[k] < 1 || scan_out[k] !== pattern[k][cycle - length[k]]) begin
            failed[k] = 1'b1;
            $sformat(reason[k], "cycle %0d: scan_out %b, expected %b from cycle %0d", cycle, scan_out[k],
                     length[k] >= 1 ? pattern[k][cycle - length[k]] : 1'bx, cycle - length[k]);
          end else begin
            matched[k]++;
          end
        end
        if (failed[k] || matched[k] >= WINDOW)
          done++;
        lfsr[k] = step(lfsr[k]);
        pattern[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      if (done == CHAINS)
        break;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0)
        $display("CHAIN %0d FAIL no known bit at scan_out after %0d cycles", k, cycle);
      else if (failed[k])
        $display("CHAIN %0d FAIL length %0d, %s", k, length[k], reason[k]);
      else if (matched[k] < WINDOW)
        $display("CHAIN %0d FAIL length %0d, only %0d of %0d bits seen", k, length[k], matched[k], WINDOW);
      else
        $display("CHAIN %0d PASS length %0d, %0d bits matched", k, length[k], matched[k]);
    end
    $display("SHIFT DONE %0d cycles", cycle);
    $finish;
  end

endmodule
