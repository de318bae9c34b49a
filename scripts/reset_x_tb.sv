`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 800;
  localparam int SHOWN = 20;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // clk at 140 MHz, aclk at half of it with rising edges aligned
  always #3.571 clk = ~clk;

  initial begin
    #3.571;
    forever begin
      aclk = 1'b1;
      #7.142;
      aclk = 1'b0;
      #7.142;
    end
  end

  // checks at every falling edge of clk once the resets have acted
  int  cycle = 0;
  bit  checking = 1'b0;
  int  unknown = 0;
  int  checked = 0;
  int  bin_count = 0;
  int  report_count = 0;
  int  read_count = 0;
  int  write_count = 0;

  task automatic expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = width >= 64 ? '1 : (64'd1 << width) - 1;
    checked++;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= SHOWN)
        $display("XCHECK UNKNOWN cycle %0d %s = %0h", cycle, name, value & mask);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      expect_known("bin_valid", bin_valid, 1);
      expect_known("rpt_valid", rpt_valid, 1);
      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("s_axi_arready", s_axi_arready, 1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1);
      for (int k = 0; k < 8; k++)
        expect_known($sformatf("scan_out[%0d]", k), scan_out[k], 1);

      if (bin_valid === 1'b1) begin
        bin_count++;
        expect_known("bin_index", bin_index, 4);
        expect_known("bin_i", bin_i, 16);
        expect_known("bin_q", bin_q, 16);
      end
      if (rpt_valid === 1'b1) begin
        report_count++;
        expect_known("rpt_data", rpt_data, 64);
      end
      if (s_axi_bvalid === 1'b1)
        expect_known("s_axi_bresp", s_axi_bresp, 2);
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rdata", s_axi_rdata, 32);
        expect_known("s_axi_rresp", s_axi_rresp, 2);
      end
    end
  end

  // AXI master, one transfer at a time
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      #0.1;
      if (++waited > 50) begin
        $display("XCHECK STALL write to 0x%03h not taken", address);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 50);
    if (s_axi_bvalid === 1'b1)
      write_count++;
    else
      $display("XCHECK STALL no response to the write to 0x%03h", address);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 50);
    #0.1;
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 50);
    if (s_axi_rvalid === 1'b1)
      read_count++;
    else
      $display("XCHECK STALL no data for the read of 0x%03h", address);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // samples every nine cycles, with one capture enable drop
  initial begin
    wait (rst_n === 1'b1);
    for (int k = 0; k < RUN_CYCLES; k++) begin
      @(negedge clk);
      in_valid = (k % 9) == 0;
      in_capture_en = !(k >= 300 && k < 310);
      in_i = $urandom;
      in_q = $urandom;
      rpt_ready = $urandom_range(0, 1);
    end
  end

  // Both resets fall at time zero, ahead of the first clock edge, and are held
  // for eight aclk edges with the clocks running. Checking starts after four.
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    repeat (6) @(negedge aclk);
    axi_write(12'h008, 32'h7);
    axi_write(12'h010, 32'h40);
    axi_write(12'h100, 32'h0100_0031);
    axi_read(12'h000);
    axi_read(12'h004);
    axi_read(12'h00c);
    axi_read(12'h018);
    axi_read(12'h108);
    axi_read(12'h0f0);

    wait (cycle >= RESET_CYCLES + RUN_CYCLES);
    @(negedge clk);
    $display("XCHECK DONE cycles %0d checked %0d unknown %0d bins %0d reports %0d writes %0d reads %0d",
             cycle, checked, unknown, bin_count, report_count, write_count, read_count);
    $finish;
  end

endmodule
