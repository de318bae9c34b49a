`timescale 1ns / 1ps

module mixer_loop_tb;

  parameter int NUM_LANES = 4;

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;
  localparam int VISIT_CYCLES = 64 * ((64 + NUM_LANES - 1) / NUM_LANES);
  localparam int BLOCK_BUDGET = 9333;
  localparam int SWAP_BLOCK_LIMIT = BLOCK_BUDGET - NUM_CARRIERS * VISIT_CYCLES;
  localparam int SWAP_VISIT_LIMIT = SWAP_BLOCK_LIMIT / NUM_CARRIERS;
  localparam int MAX_HOPS = 4096;
  localparam int MAX_MIX = 16384;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_REPORTS = 1024;
  localparam int MAX_TRACKING = 1024;
  localparam int FIRST_HOP = 20;

  logic clk = 1'b0;

  always #3.571 clk = ~clk;

  // the SRAM wrapper compares the BIST enable with its value at the last edge,
  // which is unknown at the first edge, so the enable starts unknown as well
  logic bist_en = 1'bx;

  initial begin
    @(negedge clk);
    bist_en = 1'b0;
  end

  logic             rst_n;
  logic             rst_n_sync;
  logic             capture_en;
  logic             fft_valid;
  logic [3:0]       fft_index;
  logic [31:0]      fft_data;
  logic [7:0]       cfg_enable;
  logic [7:0][3:0]  cfg_bin;
  logic [7:0][15:0] cfg_freq;
  logic [7:0][15:0] cfg_drift;
  logic [7:0]       cfg_toggle;
  logic [19:0]      loop_gains;
  logic [2:0]       report_enable;
  logic             vr_valid;
  logic [2:0]       vr_carrier;
  logic [3:0]       vr_epoch;
  logic             vr_found;
  logic [1:0]       vr_nid2;
  logic [23:0]      vr_pos;
  logic [23:0]      vr_metric;
  logic [31:0]      vr_corr;

  logic             mix_ctx_men;
  logic             mix_ctx_wen;
  logic [5:0]       mix_ctx_addr;
  logic [63:0]      mix_ctx_din;
  logic [63:0]      ctx_rdata;
  logic [7:0]       loop_ctx_valid;
  logic             mix_valid;
  logic [2:0]       mix_carrier;
  logic [31:0]      mix_data;
  logic [23:0]      mix_dsn;
  logic             mix_first;
  logic [7:0]       carrier_active;
  logic [7:0][3:0]  carrier_epoch;
  logic [23:0]      dsn;
  logic             swap_busy;
  logic             loop_rpt_valid;
  logic [63:0]      loop_rpt_data;
  logic [7:0]       carrier_locked;
  logic [7:0][15:0] carrier_freq;
  logic [7:0][23:0] carrier_timing;
  logic             ctx_men;
  logic             ctx_wen;
  logic             ctx_ren;
  logic [5:0]       ctx_addr;
  logic [63:0]      ctx_din;
  logic [63:0]      ctx_dout;

  nwl_mixer #(
    .NUM_LANES (NUM_LANES)
  ) u_mixer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (1'b0),
    .capture_en     (capture_en),
    .fft_valid      (fft_valid),
    .fft_index      (fft_index),
    .fft_data       (fft_data),
    .cfg_enable     (cfg_enable),
    .cfg_bin        (cfg_bin),
    .cfg_freq       (cfg_freq),
    .cfg_toggle     (cfg_toggle),
    .mix_ctx_men    (mix_ctx_men),
    .mix_ctx_wen    (mix_ctx_wen),
    .mix_ctx_addr   (mix_ctx_addr),
    .mix_ctx_din    (mix_ctx_din),
    .ctx_rdata      (ctx_rdata),
    .loop_ctx_valid (loop_ctx_valid),
    .mix_valid      (mix_valid),
    .mix_carrier    (mix_carrier),
    .mix_data       (mix_data),
    .mix_dsn        (mix_dsn),
    .mix_first      (mix_first),
    .carrier_active (carrier_active),
    .carrier_epoch  (carrier_epoch),
    .dsn            (dsn)
  );

  nwl_loop #(
    .NUM_LANES (NUM_LANES)
  ) u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (1'b0),
    .capture_en     (capture_en),
    .vr_valid       (vr_valid),
    .vr_carrier     (vr_carrier),
    .vr_epoch       (vr_epoch),
    .vr_found       (vr_found),
    .vr_nid2        (vr_nid2),
    .vr_pos         (vr_pos),
    .vr_metric      (vr_metric),
    .vr_corr        (vr_corr),
    .carrier_active (carrier_active),
    .carrier_epoch  (carrier_epoch),
    .cfg_drift      (cfg_drift),
    .loop_gains     (loop_gains),
    .report_enable  (report_enable),
    .swap_busy      (swap_busy),
    .loop_rpt_valid (loop_rpt_valid),
    .loop_rpt_data  (loop_rpt_data),
    .carrier_locked (carrier_locked),
    .carrier_freq   (carrier_freq),
    .carrier_timing (carrier_timing),
    .mix_ctx_men    (mix_ctx_men),
    .mix_ctx_wen    (mix_ctx_wen),
    .mix_ctx_addr   (mix_ctx_addr),
    .mix_ctx_din    (mix_ctx_din),
    .ctx_rdata      (ctx_rdata),
    .loop_ctx_valid (loop_ctx_valid),
    .ctx_men        (ctx_men),
    .ctx_wen        (ctx_wen),
    .ctx_ren        (ctx_ren),
    .ctx_addr       (ctx_addr),
    .ctx_din        (ctx_din),
    .ctx_dout       (ctx_dout)
  );

  nwl_sram_1p64x64 u_ctx (
    .clk      (clk),
    .men      (ctx_men),
    .wen      (ctx_wen),
    .ren      (ctx_ren),
    .addr     (ctx_addr),
    .din      (ctx_din),
    .dout     (ctx_dout),
    .bist_en  (bist_en),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr(6'd0),
    .bist_din (64'd0),
    .bist_bm  (64'd0)
  );

  // case files
  logic [31:0]  meta       [6];
  logic [127:0] hop_mem    [MAX_HOPS];
  logic [31:0]  bin_mem    [MAX_HOPS * 16];
  logic [367:0] reg_mem    [MAX_HOPS];
  logic [63:0]  mix_mem    [MAX_MIX];
  logic [71:0]  word_mem   [MAX_WORDS];
  logic [63:0]  report_mem [MAX_REPORTS];
  logic [391:0] state_mem  [MAX_HOPS];
  logic [71:0]  track_mem  [MAX_TRACKING];

  int num_hops;
  int num_mix;
  int num_words;
  int num_reports;
  int num_changes;
  int num_tracking;
  int change_count;
  int tracking_count;
  int tracking_checks;
  int hop_start [MAX_HOPS + 1];
  int errors;
  int mix_count;
  int word_count;
  int report_count;
  int status_checks;
  int swap_visit;
  int swap_visit_worst;
  int swap_block;
  int swap_block_worst;
  int failed_cases;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("mismatch: %s", text);
  endtask

  // register values change only at the hops that the case lists
  task automatic apply_regs(input int h);
    logic [351:0] word;
    if (change_count >= num_changes || int'(reg_mem[change_count][367:352]) != h)
      return;
    word = reg_mem[change_count][351:0];
    change_count++;
    for (int c = 0; c < 8; c++) begin
      cfg_enable[c] = word[40 * c];
      cfg_bin[c]    = word[40 * c + 1 +: 4];
      cfg_freq[c]   = word[40 * c + 5 +: 16];
      cfg_drift[c]  = word[40 * c + 21 +: 16];
      cfg_toggle[c] = word[40 * c + 37];
    end
    loop_gains    = word[320 +: 20];
    report_enable = word[340 +: 3];
  endtask

  task automatic check_state(input int h);
    logic [391:0] want;
    want = state_mem[h];
    if (carrier_active !== want[7:0])
      fail($sformatf("hop %0d carrier_active %h, model %h", h, carrier_active, want[7:0]));
    if (carrier_epoch !== want[39:8])
      fail($sformatf("hop %0d carrier_epoch %h, model %h", h, carrier_epoch, want[39:8]));
    if (dsn !== want[63:40])
      fail($sformatf("hop %0d dsn %0d, model %0d", h, dsn, want[63:40]));
    if (hop_mem[h][16]) begin
      status_checks++;
      if (carrier_locked !== want[71:64])
        fail($sformatf("hop %0d carrier_locked %h, model %h", h, carrier_locked, want[71:64]));
      if (carrier_freq !== want[199:72])
        fail($sformatf("hop %0d carrier_freq %h, model %h", h, carrier_freq, want[199:72]));
      if (carrier_timing !== want[391:200])
        fail($sformatf("hop %0d carrier_timing %h, model %h", h, carrier_timing, want[391:200]));
    end
  endtask

  // tracked window and lock state that the case asserts after a visit
  task automatic check_tracking(input int h);
    logic [71:0] entry;
    int          c;
    while (tracking_count < num_tracking && int'(track_mem[tracking_count][71:56]) == h) begin
      entry = track_mem[tracking_count];
      c     = int'(entry[54:52]);
      if (entry[48] && (carrier_timing[c] < entry[47:24] || carrier_timing[c] > entry[23:0]))
        fail($sformatf("hop %0d carrier %0d tracks window %0d, the case asserts %0d to %0d",
                       h, c, carrier_timing[c], entry[47:24], entry[23:0]));
      if (entry[49] && carrier_locked[c] !== entry[50])
        fail($sformatf("hop %0d carrier %0d locked %0d, the case asserts %0d", h, c, carrier_locked[c], entry[50]));
      tracking_checks++;
      tracking_count++;
    end
  endtask

  // outputs, taken in enabled cycles only
  always @(posedge clk) begin
    if (rst_n && capture_en) begin
      if (mix_valid) begin
        if (mix_count >= num_mix)
          fail($sformatf("extra mixer output carrier %0d dsn %0d", mix_carrier, mix_dsn));
        else if ({3'd0, mix_first, 1'b0, mix_carrier, mix_dsn, mix_data} !== mix_mem[mix_count])
          fail($sformatf("mixer output %0d: first %0d carrier %0d dsn %0d data %h, model %h",
                         mix_count, mix_first, mix_carrier, mix_dsn, mix_data, mix_mem[mix_count]));
        mix_count++;
      end

      if (mix_ctx_men && mix_ctx_wen) begin
        if (word_count >= num_words)
          fail("extra context write");
        else if ({2'd0, mix_ctx_addr, mix_ctx_din} !== word_mem[word_count])
          fail($sformatf("context write %0d: address %0d data %h, model %h",
                         word_count, mix_ctx_addr, mix_ctx_din, word_mem[word_count]));
        word_count++;
      end

      if (loop_rpt_valid) begin
        if (report_count >= num_reports)
          fail($sformatf("extra loop report %h", loop_rpt_data));
        else if (loop_rpt_data !== report_mem[report_count])
          fail($sformatf("loop report %0d: %h, model %h", report_count, loop_rpt_data,
                         report_mem[report_count]));
        report_count++;
      end

      if (swap_busy) begin
        swap_visit++;
        swap_block++;
      end
    end
  end

  // stimulus in enabled cycles
  task automatic run_case(input string case_dir);
    string files [$] = '{"meta.hex", "hops.hex", "bins.hex", "regs.hex", "mix.hex", "words.hex", "reports.hex",
                         "state.hex"};
    int ecycle;
    int drop_left;
    int bin_hop;
    int next_check;
    int reset_left;
    int reset_hop;
    int tracking;

    // a file that cannot be read fails the case instead of leaving the last case's contents
    foreach (files[i]) begin
      int handle;
      handle = $fopen({case_dir, "/", files[i]}, "r");
      if (handle == 0) begin
        fail($sformatf("case %s has no %s", case_dir, files[i]));
        failed_cases++;
        return;
      end
      $fclose(handle);
    end

    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/hops.hex"}, hop_mem);
    $readmemh({case_dir, "/bins.hex"}, bin_mem);
    $readmemh({case_dir, "/regs.hex"}, reg_mem);
    $readmemh({case_dir, "/mix.hex"}, mix_mem);
    $readmemh({case_dir, "/words.hex"}, word_mem);
    $readmemh({case_dir, "/reports.hex"}, report_mem);
    $readmemh({case_dir, "/state.hex"}, state_mem);

    num_hops    = meta[1];
    num_mix     = meta[2];
    num_words   = meta[3];
    num_reports = meta[4];
    num_changes = meta[5];

    // tracking checks, in the cases that have them
    num_tracking = 0;
    tracking     = $fopen({case_dir, "/tracking.hex"}, "r");
    if (tracking != 0) begin
      $fclose(tracking);
      foreach (track_mem[i])
        track_mem[i] = 'x;
      $readmemh({case_dir, "/tracking.hex"}, track_mem);
      while (num_tracking < MAX_TRACKING && !$isunknown(track_mem[num_tracking]))
        num_tracking++;
    end

    errors           = 0;
    change_count     = 0;
    tracking_count   = 0;
    tracking_checks  = 0;
    mix_count        = 0;
    word_count       = 0;
    report_count     = 0;
    status_checks    = 0;
    swap_visit       = 0;
    swap_visit_worst = 0;
    swap_block       = 0;
    swap_block_worst = 0;
    if (meta[0] !== NUM_LANES) begin
      fail($sformatf("case %s is for %0d lanes, bench has %0d", case_dir, meta[0], NUM_LANES));
      failed_cases++;
      return;
    end

    hop_start[0] = FIRST_HOP;
    for (int h = 1; h <= num_hops; h++)
      hop_start[h] = hop_start[h - 1] + ((h < num_hops) ? int'(hop_mem[h][7:0]) : 72);

    rst_n      = 1'b0;
    rst_n_sync = 1'b0;
    capture_en = 1'b0;
    fft_valid  = 1'b0;
    fft_index  = 4'd0;
    fft_data   = 32'd0;
    vr_valid   = 1'b0;
    vr_carrier = 3'd0;
    vr_epoch   = 4'd0;
    vr_found   = 1'b0;
    vr_nid2    = 2'd0;
    vr_pos     = 24'd0;
    vr_metric  = 24'd0;
    vr_corr    = 32'd0;
    apply_regs(0);
    repeat (4) @(posedge clk);
    #1;
    rst_n      = 1'b1;
    rst_n_sync = 1'b1;

    ecycle     = 0;
    drop_left  = 0;
    bin_hop    = 0;
    next_check = 0;
    reset_left = 0;
    reset_hop  = -1;
    while (next_check < num_hops) begin
      @(posedge clk);
      #1;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n      = 1'b1;
          rst_n_sync = 1'b1;
        end
        continue;
      end
      if (drop_left > 0) begin
        capture_en = 1'b0;
        drop_left--;
        continue;
      end

      // rst_n alone, between two hops
      if (bin_hop + 1 < num_hops && hop_mem[bin_hop + 1][98] && ecycle == hop_start[bin_hop + 1] - 20
          && reset_hop != bin_hop + 1) begin
        reset_hop  = bin_hop + 1;
        rst_n      = 1'b0;
        rst_n_sync = 1'b0;
        capture_en = 1'b0;
        fft_valid  = 1'b0;
        vr_valid   = 1'b0;
        reset_left = 3;
        continue;
      end
      while (bin_hop + 1 < num_hops && ecycle >= hop_start[bin_hop + 1])
        bin_hop++;
      if (hop_mem[bin_hop][31:24] != 0 && ecycle == hop_start[bin_hop] + int'(hop_mem[bin_hop][23:17])
          && drop_left == 0 && capture_en) begin
        capture_en = 1'b0;
        drop_left  = int'(hop_mem[bin_hop][31:24]) - 1;
        continue;
      end
      capture_en = 1'b1;

      // bins of the hop
      if (ecycle >= hop_start[bin_hop] && ecycle < hop_start[bin_hop] + 16) begin
        fft_valid = 1'b1;
        fft_index = 4'(ecycle - hop_start[bin_hop]);
        fft_data  = bin_mem[bin_hop * 16 + (ecycle - hop_start[bin_hop])];
      end else begin
        fft_valid = 1'b0;
      end

      // registers as the register file shows them for the next hop
      if (bin_hop + 1 < num_hops && ecycle == hop_start[bin_hop + 1] - 1)
        apply_regs(bin_hop + 1);

      // visit result
      vr_valid = 1'b0;
      if (hop_mem[bin_hop][8] && ecycle == hop_start[bin_hop] + int'(hop_mem[bin_hop][15:9])) begin
        vr_valid   = 1'b1;
        vr_carrier = hop_mem[bin_hop][34:32];
        vr_epoch   = hop_mem[bin_hop][38:35];
        vr_found   = hop_mem[bin_hop][39];
        vr_nid2    = hop_mem[bin_hop][41:40];
        vr_pos     = hop_mem[bin_hop][65:42];
        vr_corr    = hop_mem[bin_hop][97:66];
        vr_metric  = hop_mem[bin_hop][122:99];
        if (swap_visit > swap_visit_worst)
          swap_visit_worst = swap_visit;
        swap_visit = 0;
      end

      // state at the end of each hop
      if (ecycle == hop_start[next_check + 1] - 1) begin
        check_state(next_check);
        check_tracking(next_check);
        if ((next_check + 1) % 128 == 0) begin
          if (swap_block > swap_block_worst)
            swap_block_worst = swap_block;
          swap_block = 0;
        end
        next_check++;
      end

      ecycle++;
    end

    fft_valid = 1'b0;
    vr_valid  = 1'b0;
    repeat (200) @(posedge clk);
    if (swap_visit > swap_visit_worst)
      swap_visit_worst = swap_visit;

    if (mix_count != num_mix)
      fail($sformatf("%0d mixer outputs, model %0d", mix_count, num_mix));
    if (word_count != num_words)
      fail($sformatf("%0d context writes, model %0d", word_count, num_words));
    if (report_count != num_reports)
      fail($sformatf("%0d loop reports, model %0d", report_count, num_reports));
    if (swap_visit_worst > SWAP_VISIT_LIMIT)
      fail($sformatf("swap took %0d cycles after one visit, limit %0d", swap_visit_worst, SWAP_VISIT_LIMIT));
    if (swap_block_worst > SWAP_BLOCK_LIMIT)
      fail($sformatf("swaps took %0d cycles in one block, limit %0d", swap_block_worst, SWAP_BLOCK_LIMIT));
    if (tracking_count != num_tracking)
      fail($sformatf("%0d of %0d tracking checks reached", tracking_count, num_tracking));

    $display("case %s: %0d hops, %0d mixer outputs, %0d context writes, %0d reports, %0d status checks",
             case_dir, num_hops, mix_count, word_count, report_count, status_checks);
    if (num_tracking > 0)
      $display("tracking checks: %0d", tracking_checks);
    $display("swap cycles: worst visit %0d, worst block %0d", swap_visit_worst, swap_block_worst);
    if (errors != 0) begin
      $display("case %s: %0d mismatches", case_dir, errors);
      failed_cases++;
    end
  endtask

  // one case if +case gives it, else every case of the bench's lane count, each from reset
  initial begin
    string case_dir;
    string names [$];

    if (NUM_LANES == 3)
      names = '{"lanes3", "spacing_lanes3"};
    else
      names = '{"random", "single_carrier", "retune", "sweep", "spacing", "strong_cell", "stronger_next",
                "stronger_far", "stronger_locked", "window_edge"};
    if ($value$plusargs("case=%s", case_dir))
      names = '{case_dir};
    else
      foreach (names[i])
        names[i] = {"tests/cases/mixer_loop/", names[i]};

    failed_cases = 0;
    foreach (names[i])
      run_case(names[i]);

    if (failed_cases == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d cases", failed_cases, names.size());
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
