`timescale 1ns/1ps

module correlator_tb;

  parameter int NUM_LANES = 4;

  localparam int ROUNDS      = (64 + NUM_LANES - 1) / NUM_LANES;
  localparam int CARRIERS    = (NUM_LANES == 3) ? 6 : 8;
  localparam int VISIT       = 64 * ROUNDS;
  localparam int MAX_BEATS   = 8192;
  localparam int MAX_EVENTS  = 512;
  localparam int MAX_BLOCKS  = 64;
  localparam int MAX_DROPS   = 4096;
  localparam int WATCHDOG    = 4000000;

  logic clk = 1'b0;

  always #3.571 clk = ~clk;

  // design under test
  logic              rst_n;
  logic              rst_n_sync;
  logic              scan_en;
  logic              capture_en;
  logic              mix_valid;
  logic [2:0]        mix_carrier;
  logic [31:0]       mix_data;
  logic [23:0]       mix_dsn;
  logic              mix_first;
  logic              mix_slot;
  logic [7:0]        carrier_active;
  logic [7:0][3:0]   carrier_epoch;
  logic [23:0]       peak_threshold;
  logic [2:0]        report_enable;
  logic              swap_busy;
  logic [3:0]        cbuf_men;
  logic [3:0]        cbuf_wen;
  logic [3:0]        cbuf_ren;
  logic [3:0][7:0]   cbuf_addr;
  logic [3:0][31:0]  cbuf_din;
  logic [3:0][31:0]  cbuf_dout;
  logic              vr_valid;
  logic [2:0]        vr_carrier;
  logic [3:0]        vr_epoch;
  logic              vr_found;
  logic [1:0]        vr_nid2;
  logic [23:0]       vr_pos;
  logic [23:0]       vr_metric;
  logic [31:0]       vr_corr;
  logic              pk_valid;
  logic [2:0]        pk_carrier;
  logic [3:0]        pk_epoch;
  logic [1:0]        pk_nid2;
  logic [23:0]       pk_pos;
  logic [23:0]       pk_metric;
  logic              corr_rpt_valid;
  logic [63:0]       corr_rpt_data;
  logic [15:0]       block_cycles_last;
  logic [15:0]       block_cycles_max;

  // synchronous copy of the reset, two edges later, as the reset synchronizer gives it
  logic [1:0] reset_stage;

  always @(posedge clk)
    reset_stage <= {reset_stage[0], rst_n};

  assign rst_n_sync = reset_stage[1];

  // The mixer's slot strobe comes with the last carrier's beat. Every scenario keeps that carrier
  // active, so its beat stands in for the strobe.
  assign mix_slot = mix_valid && mix_carrier == 3'(CARRIERS - 1);

  nwl_corr #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_sync        (rst_n_sync),
    .scan_en           (scan_en),
    .capture_en        (capture_en),
    .mix_valid         (mix_valid),
    .mix_carrier       (mix_carrier),
    .mix_data          (mix_data),
    .mix_dsn           (mix_dsn),
    .mix_first         (mix_first),
    .mix_slot          (mix_slot),
    .dsn               (mix_dsn),
    .carrier_active    (carrier_active),
    .carrier_epoch     (carrier_epoch),
    .peak_threshold    (peak_threshold),
    .report_enable     (report_enable),
    .swap_busy         (swap_busy),
    .cbuf_men          (cbuf_men),
    .cbuf_wen          (cbuf_wen),
    .cbuf_ren          (cbuf_ren),
    .cbuf_addr         (cbuf_addr),
    .cbuf_din          (cbuf_din),
    .cbuf_dout         (cbuf_dout),
    .vr_valid          (vr_valid),
    .vr_carrier        (vr_carrier),
    .vr_epoch          (vr_epoch),
    .vr_found          (vr_found),
    .vr_nid2           (vr_nid2),
    .vr_pos            (vr_pos),
    .vr_metric         (vr_metric),
    .vr_corr           (vr_corr),
    .pk_valid          (pk_valid),
    .pk_carrier        (pk_carrier),
    .pk_epoch          (pk_epoch),
    .pk_nid2           (pk_nid2),
    .pk_pos            (pk_pos),
    .pk_metric         (pk_metric),
    .corr_rpt_valid    (corr_rpt_valid),
    .corr_rpt_data     (corr_rpt_data),
    .block_cycles_last (block_cycles_last),
    .block_cycles_max  (block_cycles_max)
  );

  for (genvar b = 0; b < 4; b++) begin : g_cbuf
    nwl_sram_1p256x32 u_cbuf (
      .clk       (clk),
      .men       (cbuf_men[b]),
      .wen       (cbuf_wen[b]),
      .ren       (cbuf_ren[b]),
      .addr      (cbuf_addr[b]),
      .din       (cbuf_din[b]),
      .dout      (cbuf_dout[b]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (8'd0),
      .bist_din  (32'd0)
    );

    // the wrapper's check flops have no reset and would read as a BIST enable change at the first edge
    initial begin
      u_cbuf.bist_en_q = 1'b0;
      u_cbuf.access_q = 1'b0;
    end
  end

  // vectors
  string        cases;
  logic [31:0]  config_words [0:15];
  logic [127:0] stimulus [0:MAX_BEATS-1];
  logic [191:0] expected [0:MAX_EVENTS-1];
  logic [31:0]  visit_words [0:MAX_BLOCKS-1];
  logic [39:0]  drop_words [0:MAX_DROPS-1];
  int           beat_count;
  int           event_count;
  int           block_count;
  int           drop_percent;
  int           swap_mode;
  int           drop_count;
  int           drop_next;
  int           driven_cycles;

  // checker state, written by the driver with nonblocking assignments
  int  errors;
  int  current_beat;
  int  current_beat_before;
  int  events_seen;
  bit  checking;
  int  visit_left;
  int  visit_buffer;
  bit  slot_pending;
  int  slot_buffer;
  int  visits_seen;
  bit  block_known;
  int  block_current;
  int  block_busy_count;
  int  block_last;
  int  block_max;
  int  block_closed;
  int  figure_max;
  int  prefetch_run;
  int  prefetch_min;
  int  prefetch_max;
  int  swap_left;
  int  enabled_cycles;
  int  seed;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // monitor, sampling at enabled edges only
  always @(posedge clk) begin
    if (rst_n && capture_en && checking) begin
      logic [127:0] beat;
      logic [191:0] item;
      bit           taken;
      bit           slot;
      bit           trigger;
      bit           busy;
      int           block;

      enabled_cycles++;
      taken = current_beat >= 0;
      beat = taken ? stimulus[current_beat] : '0;
      slot = taken && beat[58:56] == 3'(CARRIERS - 1);
      trigger = slot && (beat[116] || slot_pending);

      // results
      if (vr_valid) begin
        if (events_seen >= event_count)
          fail($sformatf("unexpected visit result for carrier %0d", vr_carrier));
        else begin
          item = expected[events_seen];
          if (slot_beat_of(int'(item[19:0])) != current_beat_before)
            fail($sformatf("result %0d published after beat %0d, expected after beat %0d",
                           events_seen, current_beat_before, slot_beat_of(int'(item[19:0]))));
          if (vr_carrier !== item[26:24] || vr_epoch !== item[31:28] || vr_found !== item[20]
              || vr_nid2 !== item[33:32] || vr_pos !== item[63:40] || vr_metric !== item[87:64]
              || vr_corr !== item[119:88])
            fail($sformatf("result %0d: carrier %0d epoch %0d found %0d nid2 %0d pos %0d metric %0d corr %08x, expected %0d %0d %0d %0d %0d %0d %08x",
                           events_seen, vr_carrier, vr_epoch, vr_found, vr_nid2, vr_pos, vr_metric, vr_corr,
                           item[26:24], item[31:28], item[20], item[33:32], item[63:40], item[87:64], item[119:88]));
          if (pk_valid !== item[21])
            fail($sformatf("result %0d: peak valid %0d, expected %0d", events_seen, pk_valid, item[21]));
          if (pk_valid && (pk_carrier !== vr_carrier || pk_epoch !== vr_epoch || pk_nid2 !== vr_nid2
                           || pk_pos !== vr_pos || pk_metric !== vr_metric))
            fail($sformatf("result %0d: peak fields differ from the visit result", events_seen));
          if (corr_rpt_valid !== item[22])
            fail($sformatf("result %0d: report valid %0d, expected %0d", events_seen, corr_rpt_valid, item[22]));
          if (corr_rpt_valid && corr_rpt_data !== item[191:128])
            fail($sformatf("result %0d: report %016x, expected %016x", events_seen, corr_rpt_data, item[191:128]));
        end
        events_seen <= events_seen + 1;
      end
      else if (vr_valid !== 1'b0 || pk_valid !== 1'b0 || corr_rpt_valid !== 1'b0)
        fail("peak or report valid without a visit result, or an unknown valid");

      // visit length, and a read in every cycle but the last of each round
      if (visit_left > 0) begin
        int step;
        step = (VISIT - visit_left) % 64;
        if (dut.vis_active !== 1'b1)
          fail($sformatf("visit ended early, %0d cycles left", visit_left));
        if ((cbuf_men[visit_buffer] && cbuf_ren[visit_buffer]) !== (step != 63))
          fail($sformatf("visit read pattern broken at round step %0d", step));
      end
      else if (dut.vis_active !== 1'b0)
        fail("visit longer than its rounds");

      // every prefetch ends before its trigger
      if (trigger && visits_seen > 0 && dut.preload_match !== 1'b1)
        fail($sformatf("beat %0d starts a visit without its prefetched window", current_beat));

      // block cycles, each counted to the block of the last visit started
      if (block_cycles_last !== 16'(block_last) || block_cycles_max !== 16'(block_max))
        fail($sformatf("block cycles %0d and %0d, expected %0d and %0d",
                       block_cycles_last, block_cycles_max, block_last, block_max));
      busy = visit_left > 0 || swap_busy || dut.prefetch_active;
      block = int'(beat[55:38]);
      if (trigger && (!block_known || block != block_current)) begin
        if (block_known) begin
          block_last <= block_busy_count;
          if (block_busy_count > block_max)
            block_max <= block_busy_count;
          check_block(block_current, block_busy_count);
        end
        block_known <= 1'b1;
        block_current <= block;
        block_busy_count <= int'(busy);
      end
      else
        block_busy_count <= block_busy_count + int'(busy);

      // prefetch lengths
      if (dut.prefetch_active)
        prefetch_run <= prefetch_run + 1;
      else if (prefetch_run > 0) begin
        if (prefetch_run < prefetch_min)
          prefetch_min <= prefetch_run;
        if (prefetch_run > prefetch_max)
          prefetch_max <= prefetch_run;
        prefetch_run <= 0;
      end

      // a visit starts at the slot strobe of its slot beat's hop
      if (slot)
        slot_pending <= 1'b0;
      else if (taken && beat[116]) begin
        slot_pending <= 1'b1;
        slot_buffer <= int'(beat[58:57]);
      end

      if (trigger) begin
        visit_left <= VISIT;
        visit_buffer <= slot_pending ? slot_buffer : int'(beat[58:57]);
        visits_seen <= visits_seen + 1;
      end
      else if (visit_left > 0)
        visit_left <= visit_left - 1;
    end
  end

  always @(posedge clk) begin
    if (capture_en)
      current_beat_before <= current_beat;
  end

  // the slot strobe of a beat's hop, the last carrier's beat of the same decimated sample
  function automatic int slot_beat_of(int index);
    for (int k = index; k < beat_count; k++) begin
      if (stimulus[k][55:32] != stimulus[index][55:32])
        return -1;
      if (stimulus[k][58:56] == 3'(CARRIERS - 1))
        return k;
    end
    return -1;
  endfunction

  function automatic void check_block(int block, int cycles);
    int visits;
    visits = 0;
    for (int k = 0; k < block_count; k++) begin
      if (int'(visit_words[k][31:8]) == block)
        visits = int'(visit_words[k][7:0]);
    end
    if (cycles < visits * VISIT)
      fail($sformatf("block %0d counted %0d cycles for %0d visits", block, cycles, visits));
    if (cycles > figure_max)
      figure_max = cycles;
    block_closed++;
  endfunction

  // memory enables stay low in reset
  always @(posedge clk) begin
    if (!rst_n && cbuf_men !== 4'd0)
      fail("carrier buffer enabled in reset");
  end

  // inputs change at the falling edge, clear of the gated clocks
  task automatic set_beat(int index);
    logic [127:0] beat;
    current_beat = index;
    if (index < 0) begin
      mix_valid = 1'b0;
      return;
    end
    beat = stimulus[index];
    mix_valid = 1'b1;
    mix_data = beat[31:0];
    mix_dsn = beat[55:32];
    mix_carrier = beat[58:56];
    mix_first = beat[59];
    carrier_active = beat[67:60];
    carrier_epoch = beat[99:68];
  endtask

  // one enabled cycle, after any capture enable drops; the frozen mixer holds its beat
  task automatic drive_cycle(int index, bit release_reset);
    while (!release_reset && $urandom_range(99) < drop_percent) begin
      @(negedge clk);
      capture_en = 1'b0;
      set_beat(index);
      @(posedge clk);
    end

    // drops of the hop schedule, before the enabled cycle that they name
    if (!release_reset && drop_next < drop_count && int'(drop_words[drop_next][39:8]) == driven_cycles) begin
      repeat (int'(drop_words[drop_next][7:0])) begin
        @(negedge clk);
        capture_en = 1'b0;
        set_beat(index);
        @(posedge clk);
      end
      drop_next++;
    end
    driven_cycles++;
    @(negedge clk);
    if (release_reset) begin
      rst_n = 1'b1;
      checking = 1'b1;
    end
    capture_en = 1'b1;
    set_beat(index);
    if (swap_mode == 1)
      swap_busy = (visit_left > VISIT - 240 && visit_left <= VISIT - 200) || swap_left > 0;
    else if (swap_mode == 2)
      swap_busy = swap_left > 0;
    @(posedge clk);
    if (swap_left > 0)
      swap_left = swap_left - 1;
    else if (swap_mode == 2 && $urandom_range(999) < 4)
      swap_left = $urandom_range(30, 5);
    else if (swap_mode == 1 && visit_left == 1)
      swap_left = 24;
  endtask

  task automatic run_scenario(string name);
    logic [31:0] block_fields;
    config_words = '{default: '0};
    $readmemh({cases, "/", name, "_config.hex"}, config_words);
    $readmemh({cases, "/", name, "_stimulus.hex"}, stimulus);
    $readmemh({cases, "/", name, "_expect.hex"}, expected);
    $readmemh({cases, "/", name, "_visits.hex"}, visit_words);
    peak_threshold = config_words[0][23:0];
    report_enable = config_words[1][2:0];
    beat_count = int'(config_words[2]);
    event_count = int'(config_words[3]);
    drop_percent = int'(config_words[4]);
    swap_mode = int'(config_words[5]);
    block_count = int'(config_words[6]);
    drop_count = int'(config_words[7]);
    if (drop_count > 0)
      $readmemh({cases, "/", name, "_drops.hex"}, drop_words);
    drop_next = 0;
    driven_cycles = 0;

    events_seen = 0;
    visit_left = 0;
    visits_seen = 0;
    slot_pending = 1'b0;
    block_known = 1'b0;
    block_busy_count = 0;
    block_last = 0;
    block_max = 0;
    block_closed = 0;
    figure_max = 0;
    prefetch_run = 0;
    prefetch_min = 1 << 30;
    prefetch_max = 0;
    swap_left = 0;
    current_beat = -1;
    mix_valid = 1'b0;
    swap_busy = 1'b0;
    capture_en = 1'b1;

    // release reset and present the first beat in the first cycle after it
    drive_cycle(0, 1'b1);
    for (int k = 1; k < beat_count; k++) begin
      int gap;
      gap = int'(stimulus[k][115:100]);
      for (int idle = 1; idle < gap; idle++)
        drive_cycle(-1, 1'b0);
      drive_cycle(k, 1'b0);
    end

    // results of the last visits are not due within the stimulus
    repeat (300)
      drive_cycle(-1, 1'b0);

    if (events_seen != event_count)
      fail($sformatf("%s: %0d results seen, %0d expected", name, events_seen, event_count));
    if (drop_next != drop_count)
      fail($sformatf("%s: %0d of %0d capture enable drops driven", name, drop_next, drop_count));
    if (block_closed < block_count - 1)
      fail($sformatf("%s: %0d blocks closed, %0d expected", name, block_closed, block_count - 1));
    if (NUM_LANES == 4 && figure_max > 9333)
      fail($sformatf("%s: block cycles %0d over the budget", name, figure_max));
    if (prefetch_max > NUM_LANES + 4 || prefetch_min < NUM_LANES)
      fail($sformatf("%s: prefetch took %0d to %0d cycles", name, prefetch_min, prefetch_max));
    $display("%s: %0d beats, %0d results, %0d visits of %0d cycles, block cycles max %0d, prefetch %0d to %0d cycles",
             name, beat_count, events_seen, visits_seen, VISIT, figure_max, prefetch_min, prefetch_max);
    $display("FIGURE block_cycles %0d", figure_max);

    // reset in mid-visit: the last slot's visit is still running; the block fields change only at clock edges
    @(negedge clk);
    checking = 1'b0;
    block_fields = {block_cycles_last, block_cycles_max};
    rst_n = 1'b0;
    #1;
    if ({block_cycles_last, block_cycles_max} !== block_fields)
      fail($sformatf("%s: block cycle fields changed as the reset fell, between clock edges", name));
    repeat (5)
      @(posedge clk);
    if ({block_cycles_last, block_cycles_max} !== 32'd0)
      fail($sformatf("%s: block cycle fields not cleared by the reset", name));
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    capture_en = 1'b0;
    mix_valid = 1'b0;
    mix_carrier = 3'd0;
    mix_data = 32'd0;
    mix_dsn = 24'd0;
    mix_first = 1'b0;
    carrier_active = 8'd0;
    carrier_epoch = '0;
    peak_threshold = 24'd0;
    report_enable = 3'd0;
    swap_busy = 1'b0;
    checking = 1'b0;
    current_beat = -1;
    enabled_cycles = 0;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/correlator";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (4)
      @(posedge clk);
    if (NUM_LANES == 3) begin
      run_scenario("lanes3_closest");
      run_scenario("lanes3_least");
    end
    else begin
      run_scenario("lanes4_closest");
      run_scenario("lanes4_drops");
      run_scenario("lanes4_least");
      run_scenario("lanes4_hops64");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG)
      @(posedge clk);
    $display("watchdog: no end after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
