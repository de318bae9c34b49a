`timescale 1ns/1ps

module sss_tb;

  parameter int NUM_LANES = 4;

  localparam int MAX_EVENTS  = 4096;
  localparam int MAX_BURSTS  = 16384;
  localparam int MAX_REPORTS = 256;
  localparam longint WATCHDOG = 64'd40000000;

  localparam int KIND_RUN    = 1;
  localparam int KIND_PEAK   = 2;
  localparam int KIND_CONFIG = 3;
  localparam int KIND_CELL   = 4;
  localparam int KIND_DROPS  = 5;
  localparam int KIND_RESET  = 6;
  localparam int KIND_END    = 7;
  localparam int KIND_CLAIM  = 8;

  logic clk = 1'b0;

  always #3.571 clk = ~clk;

  // design under test
  logic              rst_n;
  logic              rst_n_sync;
  logic              scan_en;
  logic              capture_en;
  logic              pk_valid;
  logic [2:0]        pk_carrier;
  logic [3:0]        pk_epoch;
  logic [1:0]        pk_nid2;
  logic [23:0]       pk_pos;
  logic [23:0]       pk_metric;
  logic              mix_valid;
  logic [2:0]        mix_carrier;
  logic [31:0]       mix_data;
  logic [23:0]       mix_dsn;
  logic              mix_first;
  logic [7:0]        carrier_active;
  logic [7:0][3:0]   carrier_epoch;
  logic [2:0]        report_enable;
  logic              sss_men;
  logic              sss_wen;
  logic              sss_ren;
  logic [5:0]        sss_addr;
  logic [63:0]       sss_din;
  logic [63:0]       sss_dout;
  logic              sss_rpt_valid;
  logic [63:0]       sss_rpt_data;
  logic [7:0][31:0]  carrier_cell;
  logic [15:0]       peak_drops;

  // synchronous copy of the reset, two edges later, as the reset synchronizer gives it
  logic [1:0] reset_stage;

  always @(posedge clk)
    reset_stage <= {reset_stage[0], rst_n};

  assign rst_n_sync = reset_stage[1];

  nwl_sss #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .capture_en     (capture_en),
    .pk_valid       (pk_valid),
    .pk_carrier     (pk_carrier),
    .pk_epoch       (pk_epoch),
    .pk_nid2        (pk_nid2),
    .pk_pos         (pk_pos),
    .pk_metric      (pk_metric),
    .mix_valid      (mix_valid),
    .mix_carrier    (mix_carrier),
    .mix_data       (mix_data),
    .mix_dsn        (mix_dsn),
    .mix_first      (mix_first),
    .carrier_active (carrier_active),
    .carrier_epoch  (carrier_epoch),
    .report_enable  (report_enable),
    .sss_men        (sss_men),
    .sss_wen        (sss_wen),
    .sss_ren        (sss_ren),
    .sss_addr       (sss_addr),
    .sss_din        (sss_din),
    .sss_dout       (sss_dout),
    .sss_rpt_valid  (sss_rpt_valid),
    .sss_rpt_data   (sss_rpt_data),
    .carrier_cell   (carrier_cell),
    .peak_drops     (peak_drops)
  );

  nwl_sram_1p64x64 u_sss (
    .clk       (clk),
    .men       (sss_men),
    .wen       (sss_wen),
    .ren       (sss_ren),
    .addr      (sss_addr),
    .din       (sss_din),
    .dout      (sss_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (6'd0),
    .bist_din  (64'd0),
    .bist_bm   (64'd0)
  );

  // the wrapper's check flops have no reset and would read as a BIST enable change at the first edge
  initial begin
    u_sss.bist_en_q = 1'b0;
    u_sss.access_q = 1'b0;
  end

  // vectors of the case under test
  logic [127:0] events [MAX_EVENTS];
  logic [63:0]  burst_words [MAX_BURSTS];
  logic [63:0]  expect_words [MAX_REPORTS + 1];
  logic [31:0]  bursts [int];

  int     errors = 0;
  int     reports = 0;
  int     report_errors = 0;
  int     drop_percent = 0;
  longint cycles = 0;
  bit     checking = 1'b0;

  // cells that the stream holds, per carrier, checked apart from the model's words
  bit          claimed [8];
  int          claim_count [8];
  logic [8:0]  claim_cell [8][3];
  bit          claim_seen [8][3];
  bit          claim_first [8];
  logic [23:0] claim_position [8];
  int          carrier_reports [8];

  function automatic logic [31:0] noise_word(int carrier, int dsn);
    logic [31:0] h;
    logic [15:0] i;
    logic [15:0] q;
    h = ((32'(carrier) << 24) | 32'(dsn)) * 32'h9E3779B1;
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    i = 16'(h[9:0]) - 16'd512;
    q = 16'(h[25:16]) - 16'd512;
    return {q, i};
  endfunction

  // report scoreboard
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && sss_rpt_valid && checking) begin
      if (reports >= int'(expect_words[0])) begin
        $display("ERROR: unexpected report %016x", sss_rpt_data);
        report_errors++;
      end else if (sss_rpt_data !== expect_words[reports + 1]) begin
        $display("ERROR: report %0d is %016x, expected %016x", reports, sss_rpt_data, expect_words[reports + 1]);
        report_errors++;
      end
      reports <= reports + 1;
      check_claim(sss_rpt_data);
    end
    if (!rst_n && (sss_men !== 1'b0)) begin
      $display("ERROR: memory enabled during reset");
      report_errors++;
    end
    if (cycles > WATCHDOG) begin
      $display("ERROR: watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void check_claim(logic [63:0] data);
    int carrier;
    bit named;
    carrier = int'(data[59:57]);
    if (!claimed[carrier])
      return;
    named = 1'b0;
    for (int k = 0; k < claim_count[carrier]; k++) begin
      if (data[52:44] == claim_cell[carrier][k]) begin
        claim_seen[carrier][k] = 1'b1;
        named = 1'b1;
      end
    end
    if (!named) begin
      $display("ERROR: carrier %0d report names cell %0d at %0d, a cell that the stream does not hold", carrier,
               data[52:44], data[32:9]);
      report_errors++;
    end
    if (carrier_reports[carrier] == 0 && claim_first[carrier] && data[32:9] !== claim_position[carrier]) begin
      $display("ERROR: first report of carrier %0d is of the window at %0d, expected the PSS window at %0d",
               carrier, data[32:9], claim_position[carrier]);
      report_errors++;
    end
    carrier_reports[carrier]++;
  endfunction

  // one clock: inputs set now are sampled at the next rising edge
  task automatic advance(output bit taken);
    @(posedge clk);
    taken = capture_en;
    @(negedge clk);
    capture_en = ($urandom_range(99) >= drop_percent);
  endtask

  task automatic wait_enabled(int count);
    bit taken;
    while (count > 0) begin
      advance(taken);
      if (taken)
        count--;
    end
  endtask

  task automatic present();
    bit taken;
    do
      advance(taken);
    while (!taken);
  endtask

  task automatic run_samples(logic [127:0] word, inout bit after_reset);
    int start;
    int count;
    int spacing;
    int jitter;
    logic [7:0] mask;
    logic [7:0] first_mask;
    start = int'(word[95:64]);
    count = int'(word[63:48]);
    spacing = int'(word[47:32]);
    first_mask = word[31:24];
    mask = word[23:16];
    drop_percent = int'(word[15:8]);
    jitter = int'(word[7:0]);
    for (int d = 0; d < count; d++) begin
      int dsn;
      int used;
      int period;
      dsn = (start + d) & 24'hFFFFFF;
      period = spacing + int'($urandom_range(jitter));
      used = 0;
      for (int c = 0; c < 8; c++) begin
        int offset;
        if (!mask[c])
          continue;
        offset = after_reset ? 0 : 2 + 9 * c;
        if (offset > used) begin
          wait_enabled(offset - used);
          used = offset;
        end
        mix_valid = 1'b1;
        mix_carrier = 3'(c);
        mix_dsn = 24'(dsn);
        mix_first = (d == 0) && first_mask[c];
        mix_data = bursts.exists((c << 24) | dsn) ? bursts[(c << 24) | dsn] : noise_word(c, dsn);
        if (after_reset)
          capture_en = 1'b1;
        after_reset = 1'b0;
        present();
        used++;
        mix_valid = 1'b0;
        mix_first = 1'b0;
      end
      if (period > used)
        wait_enabled(period - used);
    end
  endtask

  task automatic run_case(string name);
    string path;
    logic [271:0] status_before;
    int index;
    bit after_reset;
    bit done;
    logic [127:0] word;

    for (int i = 0; i < MAX_EVENTS; i++)
      events[i] = 'x;
    for (int i = 0; i < MAX_BURSTS; i++)
      burst_words[i] = 'x;
    bursts.delete();
    for (int c = 0; c < 8; c++) begin
      claimed[c] = 1'b0;
      claim_first[c] = 1'b0;
      claim_seen[c] = '{1'b0, 1'b0, 1'b0};
      carrier_reports[c] = 0;
    end
    path = {"tests/cases/sss/", name, "_stimulus.hex"};
    $readmemh(path, events);
    path = {"tests/cases/sss/", name, "_bursts.hex"};
    $readmemh(path, burst_words);
    path = {"tests/cases/sss/", name, "_expect.hex"};
    $readmemh(path, expect_words);
    for (int i = 0; i < MAX_BURSTS; i++) begin
      if ($isunknown(burst_words[i]))
        break;
      bursts[int'({burst_words[i][58:56], burst_words[i][55:32]})] = burst_words[i][31:0];
    end
    if ($isunknown(events[0]) || $isunknown(expect_words[0])) begin
      $display("ERROR: %s: vectors missing", name);
      errors++;
      return;
    end

    // reset, then the stream; the status that the register file reads changes only at clock edges
    @(negedge clk);
    status_before = {carrier_cell, peak_drops};
    rst_n = 1'b0;
    #1;
    if ({carrier_cell, peak_drops} !== status_before) begin
      $display("ERROR: %s: status changed as the reset fell, between clock edges", name);
      errors++;
    end
    drop_percent = 0;
    capture_en = 1'b1;
    repeat (4) @(negedge clk);
    if ({carrier_cell, peak_drops} !== '0) begin
      $display("ERROR: %s: status not cleared by the reset", name);
      errors++;
    end
    rst_n = 1'b1;
    reports = 0;
    report_errors = 0;
    checking = 1'b1;
    after_reset = 1'b0;
    index = 0;
    done = 1'b0;
    while (!done) begin
      word = events[index];
      index++;
      if ($isunknown(word)) begin
        $display("ERROR: %s: stimulus ends without its end mark", name);
        errors++;
        break;
      end
      case (int'(word[127:124]))
        KIND_RUN: begin
          run_samples(word, after_reset);
        end
        KIND_PEAK: begin
          pk_valid = 1'b1;
          pk_carrier = word[90:88];
          pk_pos = word[87:64];
          pk_epoch = word[43:40];
          pk_nid2 = word[33:32];
          pk_metric = word[23:0];
          present();
          pk_valid = 1'b0;
        end
        KIND_CONFIG: begin
          carrier_active = word[71:64];
          carrier_epoch = word[63:32];
          report_enable = word[2:0];
        end
        KIND_CELL: begin
          if (carrier_cell[word[66:64]] !== word[31:0]) begin
            $display("ERROR: %s: carrier %0d cell %08x, expected %08x at dsn %0d", name, word[66:64],
                     carrier_cell[word[66:64]], word[31:0], mix_dsn);
            errors++;
          end
        end
        KIND_DROPS: begin
          if (peak_drops !== word[15:0]) begin
            $display("ERROR: %s: peak drops %0d, expected %0d", name, peak_drops, word[15:0]);
            errors++;
          end
        end
        KIND_CLAIM: begin
          claimed[word[66:64]] = 1'b1;
          claim_count[word[66:64]] = int'(word[61:60]);
          claim_cell[word[66:64]][0] = word[40:32];
          claim_cell[word[66:64]][1] = word[52:44];
          claim_cell[word[66:64]][2] = word[84:76];
          claim_first[word[66:64]] = word[31];
          claim_position[word[66:64]] = word[23:0];
        end
        KIND_RESET: begin
          rst_n = 1'b0;
          repeat (int'(word[95:64])) @(negedge clk);
          rst_n = 1'b1;
          after_reset = 1'b1;
        end
        default: begin
          done = 1'b1;
        end
      endcase
    end

    // let the last release finish
    wait_enabled(400);
    checking = 1'b0;
    if (reports != int'(expect_words[0])) begin
      $display("ERROR: %s: %0d reports, expected %0d", name, reports, expect_words[0]);
      errors++;
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < claim_count[c] && claimed[c]; k++) begin
        if (!claim_seen[c][k]) begin
          $display("ERROR: %s: cell %0d of carrier %0d never reported", name, claim_cell[c][k], c);
          errors++;
        end
      end
    end
    errors += report_errors;
    $display("%s: %0d reports, %0d drops, %0d errors so far, cycle %0d", name, reports, peak_drops, errors, cycles);
  endtask

  string case_names [$];
  string only;

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    capture_en = 1'b1;
    pk_valid = 1'b0;
    pk_carrier = 3'd0;
    pk_epoch = 4'd0;
    pk_nid2 = 2'd0;
    pk_pos = 24'd0;
    pk_metric = 24'd0;
    mix_valid = 1'b0;
    mix_carrier = 3'd0;
    mix_data = 32'd0;
    mix_dsn = 24'd0;
    mix_first = 1'b0;
    carrier_active = 8'd0;
    carrier_epoch = '0;
    report_enable = 3'b111;

    if (NUM_LANES == 3)
      case_names = '{"lanes3"};
    else
      case_names = '{"basic", "slow", "two_cells", "drops", "sync8", "stagger8", "epochs", "noise", "reset", "partial",
                     "strong_cell", "strong_armed", "apart200", "apart138", "apart137", "apart133", "apart132",
                     "weaker_first", "three_cells", "three_cells_carrier1"};
    if ($value$plusargs("case=%s", only))
      case_names = '{only};

    foreach (case_names[i])
      run_case(case_names[i]);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
