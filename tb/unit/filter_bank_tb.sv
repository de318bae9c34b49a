`timescale 1ns / 1ps

module filter_bank_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_HOPS   = 1 << 12;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_capture_en = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic scan_en = 1'b0;

  // the SRAM wrappers compare the BIST enable with its value at the last
  // edge, which is unknown at the first edge; an unknown enable there is not
  // taken as a change
  logic bist_en = 1'bx;

  initial begin
    @(negedge clk);
    bist_en = 1'b0;
  end

  always #3.571 clk = ~clk;

  // unit under test: input, filter bank, FFT, bin output and the history SRAMs
  logic         capture_en;
  logic         smp_valid;
  logic [11:0]  smp_i;
  logic [11:0]  smp_q;
  logic         hist0_a_men;
  logic         hist0_a_wen;
  logic         hist0_a_ren;
  logic [5:0]   hist0_a_addr;
  logic [31:0]  hist0_a_din;
  logic [31:0]  hist0_a_dout;
  logic         hist0_b_men;
  logic         hist0_b_wen;
  logic         hist0_b_ren;
  logic [5:0]   hist0_b_addr;
  logic [31:0]  hist0_b_din;
  logic [31:0]  hist0_b_dout;
  logic         hist1_a_men;
  logic         hist1_a_wen;
  logic         hist1_a_ren;
  logic [5:0]   hist1_a_addr;
  logic [31:0]  hist1_a_din;
  logic [31:0]  hist1_a_dout;
  logic         hist1_b_men;
  logic         hist1_b_wen;
  logic         hist1_b_ren;
  logic [5:0]   hist1_b_addr;
  logic [31:0]  hist1_b_din;
  logic [31:0]  hist1_b_dout;
  logic         br_valid;
  logic         br_first;
  logic [3:0]   br_pos;
  logic [127:0] br_data;
  logic         fft_valid;
  logic [3:0]   fft_index;
  logic [31:0]  fft_data;
  logic         bin_valid;
  logic [3:0]   bin_index;
  logic [15:0]  bin_i;
  logic [15:0]  bin_q;

  nwl_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_capture_en (in_capture_en),
    .in_i          (in_i),
    .in_q          (in_q),
    .capture_en    (capture_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q)
  );

  nwl_pfb u_pfb (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .capture_en   (capture_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .hist0_a_men  (hist0_a_men),
    .hist0_a_wen  (hist0_a_wen),
    .hist0_a_ren  (hist0_a_ren),
    .hist0_a_addr (hist0_a_addr),
    .hist0_a_din  (hist0_a_din),
    .hist0_a_dout (hist0_a_dout),
    .hist0_b_men  (hist0_b_men),
    .hist0_b_wen  (hist0_b_wen),
    .hist0_b_ren  (hist0_b_ren),
    .hist0_b_addr (hist0_b_addr),
    .hist0_b_din  (hist0_b_din),
    .hist0_b_dout (hist0_b_dout),
    .hist1_a_men  (hist1_a_men),
    .hist1_a_wen  (hist1_a_wen),
    .hist1_a_ren  (hist1_a_ren),
    .hist1_a_addr (hist1_a_addr),
    .hist1_a_din  (hist1_a_din),
    .hist1_a_dout (hist1_a_dout),
    .hist1_b_men  (hist1_b_men),
    .hist1_b_wen  (hist1_b_wen),
    .hist1_b_ren  (hist1_b_ren),
    .hist1_b_addr (hist1_b_addr),
    .hist1_b_din  (hist1_b_din),
    .hist1_b_dout (hist1_b_dout),
    .br_valid     (br_valid),
    .br_first     (br_first),
    .br_pos       (br_pos),
    .br_data      (br_data)
  );

  nwl_sram_2p64x32 u_hist0 (
    .clk        (clk),
    .a_men      (hist0_a_men),
    .a_wen      (hist0_a_wen),
    .a_ren      (hist0_a_ren),
    .a_addr     (hist0_a_addr),
    .a_din      (hist0_a_din),
    .a_dout     (hist0_a_dout),
    .b_men      (hist0_b_men),
    .b_wen      (hist0_b_wen),
    .b_ren      (hist0_b_ren),
    .b_addr     (hist0_b_addr),
    .b_din      (hist0_b_din),
    .b_dout     (hist0_b_dout),
    .bist_en    (bist_en),
    .bist_a_men (1'b0),
    .bist_b_men (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'd0),
    .bist_din   (32'd0)
  );

  nwl_sram_2p64x32 u_hist1 (
    .clk        (clk),
    .a_men      (hist1_a_men),
    .a_wen      (hist1_a_wen),
    .a_ren      (hist1_a_ren),
    .a_addr     (hist1_a_addr),
    .a_din      (hist1_a_din),
    .a_dout     (hist1_a_dout),
    .b_men      (hist1_b_men),
    .b_wen      (hist1_b_wen),
    .b_ren      (hist1_b_ren),
    .b_addr     (hist1_b_addr),
    .b_din      (hist1_b_din),
    .b_dout     (hist1_b_dout),
    .bist_en    (bist_en),
    .bist_a_men (1'b0),
    .bist_b_men (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'd0),
    .bist_din   (32'd0)
  );

  nwl_fft16 u_fft (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .br_valid   (br_valid),
    .br_first   (br_first),
    .br_pos     (br_pos),
    .br_data    (br_data),
    .fft_valid  (fft_valid),
    .fft_index  (fft_index),
    .fft_data   (fft_data)
  );

  nwl_bin_out u_bin_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .fft_valid  (fft_valid),
    .fft_index  (fft_index),
    .fft_data   (fft_data),
    .bin_valid  (bin_valid),
    .bin_index  (bin_index),
    .bin_i      (bin_i),
    .bin_q      (bin_q)
  );

  // vectors
  logic [26:0] stimulus [MAX_CYCLES];
  logic [31:0] expected [MAX_HOPS * 16];
  logic [3:0]  killed [MAX_HOPS];
  logic [31:0] meta [3];
  int          cycles;
  int          hops;
  int          latency;
  string       cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/filter_bank";
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/hops.hex"}, killed);
    cycles  = int'(meta[0]);
    hops    = int'(meta[1]);
    latency = int'(meta[2]);
  end

  // scoreboard
  int   errors = 0;
  int   enabled_edges = 0;
  logic tb_capture = 1'b0;
  logic port_counted = 1'b0;
  int   port_stamp = 0;
  int   samples = 0;
  int   hops_ended = 0;
  int   hop_out = 0;
  int   bin_next = 0;
  int   hop_stamp [MAX_HOPS];
  int   frozen_bins [16];
  int   resets = 0;
  int   figure;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    // bin shown in the cycle that ends at this edge
    if (bin_valid) begin
      if (hop_out >= hops_ended) begin
        fail($sformatf("bin %0d with no hop outstanding", bin_index));
      end else begin
        figure = enabled_edges - hop_stamp[hop_out];
        if (bin_index != 4'(bin_next))
          fail($sformatf("hop %0d: bin index %0d, expected %0d", hop_out, bin_index, bin_next));
        if ({bin_q, bin_i} !== expected[hop_out * 16 + bin_next])
          fail($sformatf("hop %0d bin %0d: %08x, expected %08x", hop_out, bin_next,
                         {bin_q, bin_i}, expected[hop_out * 16 + bin_next]));
        if (figure != latency - 15 + bin_next)
          fail($sformatf("hop %0d bin %0d at %0d enabled cycles, expected %0d", hop_out,
                         bin_next, figure, latency - 15 + bin_next));
        if (!tb_capture)
          frozen_bins[bin_next]++;
        if (bin_next == 15) begin
          $display("FIGURE bin_latency %0d", figure);
          if (killed[hop_out] != 4'd0)
            fail($sformatf("hop %0d left although a reset should have lost it", hop_out));
          hop_out++;
          bin_next = 0;
        end else begin
          bin_next++;
        end
      end
    end

    if (tb_capture)
      enabled_edges++;

    if (!rst_n) begin
      // hops in flight are lost
      while (hop_out < hops_ended) begin
        if (killed[hop_out] == 4'd0)
          fail($sformatf("hop %0d lost by a reset", hop_out));
        hop_out++;
      end
      bin_next     = 0;
      samples      = 0;
      tb_capture   <= 1'b0;
      port_counted <= 1'b0;
    end else begin
      if (port_counted) begin
        samples++;
        if (samples % 8 == 0) begin
          hop_stamp[hops_ended] = port_stamp;
          hops_ended++;
        end
      end
      tb_capture   <= in_capture_en;
      port_counted <= in_valid & in_capture_en;
      port_stamp   <= enabled_edges;
    end
  end

  // history reference, indexed as the 256-word map had it: word 4h + g of
  // u_hist0 holds sample 8h + 2g, and of u_hist1 sample 8h + 2g + 1
  localparam int HISTORY_WORDS = 256;

  logic [23:0] taken [1024];
  logic [31:0] history [2][HISTORY_WORDS];
  bit          history_written [2][HISTORY_WORDS];
  int          model_samples = 0;
  int          model_hop = 0;
  bit          model_busy = 1'b0;
  int          model_cycle = 0;
  int          history_reads = 0;
  int          history_writes = 0;
  bit          read_pending = 1'b0;
  logic [31:0] read_expected [4];
  string       read_label [4];

  function automatic logic [31:0] pack_sample(input logic [23:0] sample);
    return {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  // branch of MAC units 0 to 3 in each group; units 0 and 1 read u_hist1
  // ports A and B, units 2 and 3 read u_hist0 ports A and B
  function automatic int group_branch(input int group, input int unit);
    int branches [4][4] = '{'{0, 4, 1, 5}, '{2, 6, 3, 7}, '{8, 12, 9, 13}, '{10, 14, 11, 15}};
    return branches[group][unit];
  endfunction

  task automatic history_expect(input int unit, input int group, input int tap);
    int newest;
    int sample;
    int memory;
    int word;

    // groups 2 and 3 hold branches 8 to 15 of the next hop
    newest = (group < 2) ? 8 * model_hop + 7 : 8 * model_hop + 15;
    sample = newest - group_branch(group, unit) - 16 * tap;
    memory = sample % 2;
    word   = (sample / 2) % HISTORY_WORDS;
    read_label[unit] = $sformatf("hop %0d group %0d tap %0d: u_hist%0d port %s, sample %0d",
                                 model_hop, group, tap, memory, (unit % 2 == 0) ? "A" : "B", sample);
    if (sample < 0)
      fail($sformatf("%s is before sample 0 but is read", read_label[unit]));
    else if (memory != ((unit < 2) ? 1 : 0))
      fail($sformatf("%s has the wrong parity for the port", read_label[unit]));
    else if (!history_written[memory][word])
      fail($sformatf("%s was not written since reset", read_label[unit]));
    read_expected[unit] = history[memory][word];
  endtask

  always @(posedge clk) begin
    logic [3:0] reads;
    logic [1:0] writes;
    int         group;
    int         tap;
    bit         ready;

    reads  = {hist0_b_men & hist0_b_ren, hist0_a_men & hist0_a_ren,
              hist1_b_men & hist1_b_ren, hist1_a_men & hist1_a_ren};
    writes = {hist1_a_men & hist1_a_wen, hist0_a_men & hist0_a_wen};

    if (!rst_n) begin
      model_samples = 0;
      model_busy    = 1'b0;
      for (int memory = 0; memory < 2; memory++)
        for (int word = 0; word < HISTORY_WORDS; word++)
          history_written[memory][word] = 1'b0;
      if (reads != 4'd0 || writes != 2'd0)
        fail("history access in reset");
    end else if (!capture_en) begin
      if (reads != 4'd0 || writes != 2'd0)
        fail("history access in a frozen cycle");
    end else begin
      // engine cycle at this edge
      if (model_busy) begin
        group = model_cycle / 8;
        tap   = model_cycle % 8;
        if (tap == 0) begin
          if (reads != 4'd0 || writes != 2'b11)
            fail($sformatf("hop %0d group %0d: tap 0 accesses %b %b, expected writes alone",
                           model_hop, group, reads, writes));
          for (int memory = 0; memory < 2; memory++) begin
            history[memory][(4 * model_hop + group) % HISTORY_WORDS] =
              pack_sample(taken[(8 * model_hop + 2 * group + memory) % 1024]);
            history_written[memory][(4 * model_hop + group) % HISTORY_WORDS] = 1'b1;
          end
          history_writes++;
        end else begin
          // tap j of hop m exists once m >= 2j
          ready = (model_hop >= 2 * tap);
          if (writes != 2'd0 || reads != {4{ready}})
            fail($sformatf("hop %0d group %0d tap %0d: accesses %b %b, expected reads %b",
                           model_hop, group, tap, reads, writes, {4{ready}}));
          if (ready && reads == 4'hF) begin
            for (int unit = 0; unit < 4; unit++)
              history_expect(unit, group, tap);
            read_pending = 1'b1;
            history_reads++;
          end
        end
        model_cycle++;
        if (model_cycle == 32)
          model_busy = 1'b0;
      end else if (reads != 4'd0 || writes != 2'd0) begin
        fail($sformatf("history access %b %b with the engine idle", reads, writes));
      end

      // sample at this edge, and the engine start at a hop's last one
      if (smp_valid) begin
        taken[model_samples % 1024] = {smp_q, smp_i};
        model_samples++;
        if (model_samples % 8 == 0) begin
          model_hop   = model_samples / 8 - 1;
          model_busy  = 1'b1;
          model_cycle = 0;
        end
      end
    end
  end

  // read data are on the macro outputs after the edge that took the read
  always @(negedge clk) begin
    logic [31:0] returned [4];
    returned = '{hist1_a_dout, hist1_b_dout, hist0_a_dout, hist0_b_dout};
    if (read_pending) begin
      for (int unit = 0; unit < 4; unit++)
        if (returned[unit] !== read_expected[unit])
          fail($sformatf("%s read %08x, expected %08x", read_label[unit], returned[unit],
                         read_expected[unit]));
      read_pending = 1'b0;
    end
  end

  // bin_valid falls with the reset
  always @(negedge rst_n) begin
    resets++;
    #0.5;
    if (bin_valid !== 1'b0)
      fail("bin_valid still high in reset");
  end

  // watchdog
  int ticks = 0;

  always @(posedge clk) begin
    ticks++;
    if (ticks > MAX_CYCLES + 1000) begin
      $display("ERROR: watchdog expired after %0d cycles", ticks);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // drive one stimulus line per cycle, half a cycle ahead of the edge
  logic [26:0] line;

  initial begin
    #1;
    rst_n = 1'b0;
    if (cycles <= 0 || cycles > MAX_CYCLES || hops <= 0 || hops > MAX_HOPS) begin
      $display("ERROR: vectors missing or too large (%0d cycles, %0d hops)", cycles, hops);
      $display("BENCH FAIL");
      $finish;
    end
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      line          = stimulus[c];
      rst_n         = ~line[26];
      in_valid      = line[25];
      in_capture_en = line[24];
      in_i          = line[23:12];
      in_q          = line[11:0];
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (latency + 20) @(posedge clk);

    if (hops_ended != hops)
      fail($sformatf("%0d hops ended, the model made %0d", hops_ended, hops));
    if (hop_out != hops_ended)
      fail($sformatf("%0d hops still outstanding", hops_ended - hop_out));
    $display("drops with bin 0, 7, 15 on the port: %0d, %0d, %0d", frozen_bins[0],
             frozen_bins[7], frozen_bins[15]);
    if (frozen_bins[0] == 0 || frozen_bins[7] == 0 || frozen_bins[15] == 0)
      fail("no drop while bin 0, 7 or 15 was on the port");
    $display("history: %0d group writes, %0d reads of four ports checked", history_writes, history_reads);
    if (history_reads == 0)
      fail("no history read was checked");
    $display("%0d cycles, %0d hops, %0d resets, %0d errors", cycles, hop_out, resets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
