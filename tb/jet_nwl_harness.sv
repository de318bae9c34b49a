module jet_nwl_harness (
  output logic        clk,
  output logic        aclk,
  output logic        rst_n,
  output logic        aresetn,
  output logic        in_valid,
  output logic        in_capture_en,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  input  logic        bin_valid,
  input  logic [3:0]  bin_index,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  output logic        test_mode,
  output logic        scan_en,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out,
  output logic        bist_en,
  output logic [3:0]  bist_sel,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        bist_half,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  input  logic [31:0] bist_rdata
);

  localparam string CASES = "tests/cases/bench/";
  localparam int EVENT_WORDS = 1 << 16;
  localparam int SIGNAL_WORDS = 1 << 17;
  localparam int LATE_LIMIT = 300;

  // event codes, shared with the case generator
  localparam int OP_ENABLE = 1;
  localparam int OP_RST_N = 2;
  localparam int OP_ARESETN = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_READ = 5;
  localparam int OP_POLL = 6;
  localparam int OP_BIST = 7;
  localparam int OP_SAMPLES = 8;
  localparam int OP_READY = 9;
  localparam int OP_SEGMENT = 10;
  localparam int OP_BLOCK_CYCLES = 11;
  localparam int OP_DROPS = 12;
  localparam int OP_CHANGED = 13;
  localparam int OP_BIST_ACCESS = 14;
  localparam int OP_END = 15;
  localparam int OP_TEST_MODE = 16;

  // bist_rdata shows a read requested at edge P from edge P + 5 on
  localparam int BIST_READ_EDGES = 5;

  // a ready change that waits for the register access before it
  localparam int READY_QUEUED = 'h100;

  localparam int SAMPLES_OFF = 0;
  localparam int SAMPLES_NOMINAL = 1;
  localparam int SAMPLES_CLOSEST = 2;

  localparam int READY_HELD = 2;

  localparam logic [11:0] PARAMS = 12'h004;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] PEAK_THRESHOLD = 12'h010;
  localparam logic [11:0] REPORT_DROPS = 12'h020;
  localparam logic [23:0] PEAK_THRESHOLD_RESET = 24'h001000;

  // the bench checks revision 1, whichever revision of the model wrote the case
  localparam logic [3:0] REVISION = 4'd1;

  // STATUS [2] episodes: the modem is held off before a reset, an aresetn or
  // a long capture-enable drop so that a word waits, and STATUS is read while
  // it waits and again once the port has drained
  localparam int STEP_HOLD = 0;
  localparam int STEP_RELEASE = 1;
  localparam int STEP_READ = 2;
  localparam int STEP_WATCH_WORD = 3;

  // status reads share the register queue with the case's accesses
  localparam int READ_WAITING = -1;
  localparam int READ_WAITING_RELEASE = -2;
  localparam int READ_EMPTY = -3;
  localparam int READ_DRAINED = -4;

  // with a threshold this low every visit reports, so a word comes within a
  // slot; the hold starts late enough that the words it keeps from the modem
  // are never ones required before a reset (2,000 cycles)
  localparam logic [23:0] LOW_THRESHOLD = 24'h000010;
  localparam int HOLD_AHEAD = 1900;
  localparam int HOLD_LEAST = 1200;
  localparam int LONG_DROP = 2000;
  localparam int WORD_LIMIT = 20000;
  localparam int DRAIN_LIMIT = 5000;
  localparam int DRAIN_TRIES = 8;
  localparam int POLL_STATUS_EVERY = 16;

  string test_name;
  real period_ns = 7.142;
  int errors = 0;

  logic [31:0] events [EVENT_WORDS];
  int event_count;
  int end_tick;
  int next_event = 0;

  logic [31:0] signal [SIGNAL_WORDS];
  int frame;
  int noise_shift;
  int regions;
  int region = 0;
  int region_data [SIGNAL_WORDS / 2];

  longint cycle = 0;
  int sample_mode = SAMPLES_OFF;
  int sample_phase = 0;
  longint sample_index = 0;
  bit capture_next = 1'b0;
  bit counting = 1'b0;
  bit accepted_now = 1'b0;
  bit accepted_last = 1'b0;
  bit enabled_last = 1'b0;
  bit enabled_before = 1'b0;
  bit ending = 1'b0;
  bit done = 1'b0;
  bit reset_held = 1'b0;
  bit reset_acted = 1'b0;

  bit bist_request = 1'b0;
  longint bist_check_cycle [$];
  logic [31:0] bist_expected [$];
  logic [31:0] bist_mask [$];

  int axi_queue [$];
  event axi_kick;

  longint plan_tick [$];
  int plan_step [$];
  int plan_arg [$];
  longint plan_limit [$];
  int next_step = 0;
  int episodes_planned = 0;
  int episodes_done = 0;
  bit episode_open = 1'b0;
  bit watch_word = 1'b0;
  bit watch_drain = 1'b0;
  longint word_limit;
  longint drain_limit;
  longint release_limit;
  int drain_tries;
  bit poll_held = 1'b0;
  int status_reads = 0;
  int status_waiting = 0;

  // rpt_valid at the clk edge before the aclk edge that loads s_axi_rdata
  bit read_address_taken = 1'b0;
  logic waiting_at_load = 1'bx;

  jet_nwl_axi_master axi (.*);
  jet_nwl_bin_check bin_check (.*);
  jet_nwl_report_check report_check (.*);

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endtask

  function automatic int op_of(input int index);
    return int'(events[4 + 4 * index + 1][31:24]);
  endfunction

  function automatic int arg_of(input int index);
    return int'(events[4 + 4 * index + 1][23:0]);
  endfunction

  function automatic longint tick_of(input int index);
    return longint'(events[4 + 4 * index]);
  endfunction

  function automatic void plan(input longint tick, input int step, input int arg = 0, input longint limit = 0);
    plan_tick.push_back(tick);
    plan_step.push_back(step);
    plan_arg.push_back(arg);
    plan_limit.push_back(limit);
  endfunction

  // first event from start with this code and argument bit 0, or -1
  function automatic int find_event(input int start, input int op, input bit value);
    int arg;

    for (int n = start; n < event_count; n++) begin
      arg = arg_of(n);
      if (op_of(n) == op && arg[0] == value)
        return n;
    end
    return -1;
  endfunction

  function automatic bit resets_between(input int first, input int last);
    int arg;

    for (int n = first + 1; n < last; n++) begin
      arg = arg_of(n);
      if ((op_of(n) == OP_RST_N && !arg[0]) || (op_of(n) == OP_BIST && arg[0]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // status episodes from the case's events, one at a time
  function automatic void plan_status();
    logic [23:0] threshold;
    logic [31:0] data;
    logic [3:0] strobe;
    longint free_from;
    longint tick;
    longint start;
    longint last_tick;
    int op;
    int arg;
    int last;

    threshold = PEAK_THRESHOLD_RESET;
    free_from = 0;
    for (int n = 0; n < event_count; n++) begin
      op = op_of(n);
      arg = arg_of(n);
      tick = tick_of(n);

      if (op == OP_WRITE && arg[11:2] == PEAK_THRESHOLD[11:2]) begin
        data = events[4 + 4 * n + 2];
        strobe = events[4 + 4 * n + 3][3:0];
        for (int b = 0; b < 3; b++)
          if (strobe[b])
            threshold[8 * b +: 8] = data[8 * b +: 8];
      end
      if (op == OP_POLL && arg[11:0] == REPORT_DROPS)
        episodes_planned++;

      start = tick - HOLD_AHEAD;
      if (start < free_from)
        start = free_from;
      if (threshold <= LOW_THRESHOLD && tick - start >= HOLD_LEAST) begin
        case (op)
          OP_RST_N, OP_BIST:
            if (arg[0] == (op == OP_BIST)) begin
              last = find_event(n + 1, op, op == OP_RST_N);
              if (last >= 0) begin
                last_tick = tick_of(last);
                plan(start, STEP_HOLD, 1);
                plan(tick - 60, STEP_READ, READ_WAITING);
                plan(tick + 2, STEP_RELEASE);
                plan(tick + 50, STEP_READ, READ_EMPTY);
                plan(last_tick + 20, STEP_HOLD);
                plan(last_tick + 150, STEP_READ, READ_EMPTY);
                plan(last_tick + 160, STEP_WATCH_WORD, 0, last_tick + WORD_LIMIT);
                free_from = last_tick + WORD_LIMIT;
                episodes_planned++;
              end
            end
          OP_ARESETN:
            if (!arg[0]) begin
              plan(start, STEP_HOLD, 1);
              plan(tick - 60, STEP_READ, READ_WAITING);
              plan(tick + 200, STEP_READ, READ_WAITING_RELEASE, tick + 200 + DRAIN_LIMIT);
              free_from = tick + 200 + DRAIN_LIMIT;
              episodes_planned++;
            end
          OP_ENABLE:
            if (!arg[0]) begin
              last = find_event(n + 1, OP_ENABLE, 1'b1);
              if (last >= 0 && tick_of(last) - tick >= LONG_DROP && !resets_between(n, last)) begin
                // a drop longer than a slot; drained before the enable
                // returns, so the output side is seen delivering while frozen
                plan(start, STEP_HOLD, 1);
                plan(tick + 40, STEP_READ, READ_WAITING_RELEASE, tick_of(last) - 20);
                free_from = tick_of(last);
                episodes_planned++;
              end
            end
          default: ;
        endcase
      end

      if (op == OP_ARESETN && !arg[0])
        threshold = PEAK_THRESHOLD_RESET;
    end
  endfunction

  task automatic apply_step(input int index);
    case (plan_step[index])
      STEP_HOLD: begin
        if (plan_arg[index] != 0) begin
          if (episode_open)
            report_error($sformatf("status episode at cycle %0d starts before the last one ended", cycle));
          episode_open = 1'b1;
        end
        report_check.hold(1'b1);
      end
      STEP_RELEASE:
        report_check.hold(1'b0);
      STEP_READ: begin
        if (plan_arg[index] == READ_WAITING_RELEASE)
          release_limit = plan_limit[index];
        axi_queue.push_back(plan_arg[index]);
        -> axi_kick;
      end
      STEP_WATCH_WORD: begin
        watch_word = 1'b1;
        word_limit = plan_limit[index];
      end
      default: ;
    endcase
  endtask

  // case files
  task automatic load();
    string signal_path;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int n = 0; n < EVENT_WORDS; n++)
      events[n] = 32'hxxxxxxxx;
    $readmemh({CASES, test_name, ".events.hex"}, events);
    if ($isunknown(events[1]) || events[1] == 0) begin
      $display("ERROR: no events for run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    event_count = events[1];
    end_tick = events[2];
    signal_path = $sformatf("%ssignal_%0d.hex", CASES, events[0]);
    $readmemh(signal_path, signal);
    if ($isunknown(signal[0]) || signal[0] == 0)
      report_error($sformatf("no capture in %s", signal_path));
    frame = signal[0];
    noise_shift = signal[1];
    regions = signal[2];
    region_data[0] = 3 + 2 * regions;
    for (int r = 1; r < regions; r++)
      region_data[r] = region_data[r - 1] + int'(signal[2 + 2 * r]);
    bin_check.load({CASES, test_name, ".bins.hex"});
    report_check.load({CASES, test_name, ".reports.hex"});
    plan_status();
    $display("run %s: %0d events, %0d cycles, clk %0.3f ns", test_name, event_count, end_tick, period_ns);
  endtask

  // noise between the bursts, the same hash as the signal generator's
  function automatic logic [23:0] noise(input int unsigned position);
    logic [31:0] hash;
    int i;
    int q;

    hash = position * 32'h9E3779B1;
    hash ^= hash >> 16;
    hash = hash * 32'h85EBCA6B;
    hash ^= hash >> 13;
    i = (int'(hash[7:0]) + int'(hash[15:8]) - 255) >>> noise_shift;
    q = (int'(hash[23:16]) + int'(hash[31:24]) - 255) >>> noise_shift;
    return {q[11:0], i[11:0]};
  endfunction

  function automatic logic [23:0] capture_sample(input longint index);
    int position;

    position = int'(index % longint'(frame));
    if (position == 0)
      region = 0;
    while (region < regions && position >= int'(signal[3 + 2 * region]) + int'(signal[4 + 2 * region]))
      region++;
    if (region < regions && position >= int'(signal[3 + 2 * region]))
      return signal[region_data[region] + position - int'(signal[3 + 2 * region])][23:0];
    return noise(position);
  endfunction

  // clocks from one source, aclk rising with every second clk edge
  initial begin
    realtime half;

    clk = 1'b1;
    aclk = 1'b1;
    load();
    half = period_ns * 0.5ns;
    forever begin
      #(half) clk = 1'b0;
      #(half) clk = 1'b1;
      aclk = !aclk;
    end
  end

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_capture_en = 1'b0;
    in_i = '0;
    in_q = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wdata = '0;
    bist_half = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  end

  task automatic apply(input int index);
    int op;
    int arg;

    op = op_of(index);
    arg = arg_of(index);
    case (op)
      OP_ENABLE:
        capture_next = arg[0];
      OP_RST_N:
        rst_n = arg[0];
      OP_BIST:
        bist_en = arg[0];
      OP_TEST_MODE:
        test_mode = arg[0];
      OP_BIST_ACCESS: begin
        bist_sel = arg[23:20];
        bist_half = arg[19];
        bist_wen = arg[18];
        bist_ren = arg[17];
        bist_addr = arg[7:0];
        bist_men = 1'b1;
        bist_wdata = events[4 + 4 * index + 2];
        bist_request = 1'b1;
        if (arg[17] && !arg[18]) begin
          bist_check_cycle.push_back(cycle + 1 + BIST_READ_EDGES);
          bist_expected.push_back(events[4 + 4 * index + 2]);
          bist_mask.push_back(events[4 + 4 * index + 3]);
        end
      end
      OP_SAMPLES: begin
        sample_mode = arg;
        sample_phase = 0;
      end
      OP_READY:
        if (arg & READY_QUEUED) begin
          axi_queue.push_back(index);
          -> axi_kick;
        end
        else
          report_check.set_mode(arg, events[4 + 4 * index + 2]);
      OP_SEGMENT:
        if (arg[0]) begin
          bin_check.open_segment();
          report_check.open_segment();
          counting = 1'b1;
        end
        else begin
          bin_check.close_segment();
          report_check.close_segment();
          counting = 1'b0;
        end
      OP_END: begin
        ending = 1'b1;
        -> axi_kick;
      end
      default: begin
        axi_queue.push_back(index);
        -> axi_kick;
      end
    endcase
  endtask

  // inputs change on the falling edge, outputs are sampled on the rising one
  always @(negedge clk) begin
    logic [23:0] value;
    bit valid;

    // a request lasts one cycle
    if (bist_request) begin
      bist_men = 1'b0;
      bist_wen = 1'b0;
      bist_ren = 1'b0;
      bist_request = 1'b0;
    end
    while (!ending && next_event < event_count && longint'(events[4 + 4 * next_event]) <= cycle + 1) begin
      apply(next_event);
      next_event++;
    end
    while (!ending && next_step < plan_tick.size() && plan_tick[next_step] <= cycle + 1) begin
      apply_step(next_step);
      next_step++;
    end

    valid = 1'b0;
    case (sample_mode)
      SAMPLES_NOMINAL: begin
        sample_phase += 1024;
        if (sample_phase >= 9333) begin
          sample_phase -= 9333;
          valid = 1'b1;
        end
      end
      SAMPLES_CLOSEST: begin
        sample_phase++;
        if (sample_phase >= 9) begin
          sample_phase = 0;
          valid = 1'b1;
        end
      end
      default: ;
    endcase
    if (valid) begin
      value = capture_sample(sample_index);
      sample_index++;
    end
    else
      value = {cycle[11:0] ^ 12'hA5A, ~cycle[11:0]};
    in_valid = valid;
    in_i = value[11:0];
    in_q = value[23:12];
    in_capture_en = capture_next;
    accepted_now = valid && capture_next && counting;
    report_check.drive();
  end

  always @(posedge clk) begin
    cycle++;
    // a register that the reset clears may keep its power-up value until
    // the first edge of the reset, so the streams are judged from the next
    if (reset_acted) begin
      bin_check.step(cycle, accepted_last, enabled_last, enabled_before);
      report_check.sample(cycle);
    end
    if (bist_check_cycle.size() > 0 && cycle == bist_check_cycle[0]) begin
      if ((bist_rdata & bist_mask[0]) !== (bist_expected[0] & bist_mask[0]))
        report_error($sformatf("bist_rdata at cycle %0d: %08h, expected %08h under mask %08h", cycle, bist_rdata, bist_expected[0], bist_mask[0]));
      void'(bist_check_cycle.pop_front());
      void'(bist_expected.pop_front());
      void'(bist_mask.pop_front());
    end
    // outputs are judged once the reset has been low for a whole cycle
    if (!rst_n && reset_held && (bin_valid !== 1'b0 || rpt_valid !== 1'b0))
      report_error($sformatf("bin_valid %0d rpt_valid %0d in reset at cycle %0d", bin_valid, rpt_valid, cycle));
    if (!rst_n && reset_held)
      reset_acted = 1'b1;
    reset_held = !rst_n;
    if (cycle > longint'(end_tick) + 20000 && !done) begin
      report_error($sformatf("watchdog at cycle %0d", cycle));
      finish();
    end
    enabled_before = enabled_last;
    enabled_last = in_capture_en;
    accepted_last = accepted_now;

    // status reads timed by the port
    if (watch_word && rpt_valid === 1'b1) begin
      watch_word = 1'b0;
      release_limit = cycle + DRAIN_LIMIT;
      axi_queue.push_back(READ_WAITING_RELEASE);
      -> axi_kick;
    end
    if (watch_word && cycle > word_limit) begin
      watch_word = 1'b0;
      report_error($sformatf("no report word waited by cycle %0d after the reset", cycle));
    end
    if (watch_drain && rpt_valid === 1'b0) begin
      watch_drain = 1'b0;
      axi_queue.push_back(READ_DRAINED);
      -> axi_kick;
    end
    if (watch_drain && cycle > drain_limit) begin
      watch_drain = 1'b0;
      report_error($sformatf("report port not drained by cycle %0d", cycle));
    end
  end

  always @(posedge aclk) begin
    if (read_address_taken)
      waiting_at_load = rpt_valid;
    read_address_taken = s_axi_arvalid && s_axi_arready;
  end

  // STATUS [2] against the monitor, whatever the case expects of it, and
  // PARAMS [11:8] against the revision
  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] expected;
    logic [31:0] compared;

    expected = data;
    compared = mask;
    if (address[11:2] == STATUS[11:2]) begin
      expected[2] = waiting_at_load;
      compared[2] = 1'b1;
      status_reads++;
      if (waiting_at_load === 1'b1)
        status_waiting++;
    end
    if (address[11:2] == PARAMS[11:2]) begin
      expected[11:8] = REVISION;
      compared[11:8] = 4'hF;
    end
    if ((value & compared) !== (expected & compared))
      report_error($sformatf("register 0x%03h at cycle %0d: %08h, expected %08h under mask %08h", address, cycle, value, expected, compared));
  endtask

  task automatic status_read(input int kind);
    logic [31:0] value;

    axi.read(STATUS, value);
    check_read(STATUS, value, 32'h0, 32'hFFFF_FFF8);
    case (kind)
      READ_WAITING, READ_WAITING_RELEASE:
        if (waiting_at_load !== 1'b1)
          report_error($sformatf("STATUS read at cycle %0d found no report word waiting", cycle));
      READ_EMPTY:
        if (waiting_at_load !== 1'b0)
          report_error($sformatf("STATUS read at cycle %0d found a report word waiting", cycle));
      default: ;
    endcase

    if (kind == READ_WAITING_RELEASE) begin
      report_check.hold(1'b0);
      watch_drain = 1'b1;
      drain_limit = release_limit;
      drain_tries = 0;
    end
    if (kind == READ_DRAINED) begin
      if (waiting_at_load === 1'b0) begin
        if (cycle > drain_limit)
          report_error($sformatf("report port drained at cycle %0d, after %0d", cycle, drain_limit));
        episodes_done++;
        episode_open = 1'b0;
      end
      else begin
        drain_tries++;
        if (drain_tries < DRAIN_TRIES)
          watch_drain = 1'b1;
        else
          report_error($sformatf("STATUS read at cycle %0d: a new word waited at every try after the drain", cycle));
      end
    end
  endtask

  // register accesses in file order, each as soon as the last has ended
  initial begin
    int index;
    int op;
    int arg;
    int limit;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] status;
    int polls;
    int waiting_polls;

    forever begin
      while (axi_queue.size() == 0) begin
        if (ending && !done)
          finish();
        @(axi_kick);
      end
      index = axi_queue.pop_front();
      if (index < 0) begin
        status_read(index);
        continue;
      end
      op = op_of(index);
      arg = arg_of(index);
      data = events[4 + 4 * index + 2];
      mask = events[4 + 4 * index + 3];
      if (op != OP_READY && cycle > longint'(events[4 + 4 * index]) + longint'(LATE_LIMIT))
        report_error($sformatf("event %0d due at cycle %0d started at %0d", index, events[4 + 4 * index], cycle));
      case (op)
        OP_ARESETN:
          axi.set_reset(arg[0]);
        OP_WRITE:
          axi.write(arg[11:0], data, mask[3:0]);
        OP_READ: begin
          axi.read(arg[11:0], value);
          check_read(arg[11:0], value, data, mask);
        end
        OP_CHANGED: begin
          axi.read(arg[11:0], value);
          if ((value & mask) === (data & mask))
            report_error($sformatf("register 0x%03h at cycle %0d: %08h, unchanged under mask %08h", arg[11:0], cycle, value, mask));
        end
        OP_READY: begin
          report_check.set_mode(arg & 'hFF, data);
          // a modem released after the poll must let the port drain
          if (poll_held && (arg & 'hFF) != READY_HELD) begin
            poll_held = 1'b0;
            watch_drain = 1'b1;
            drain_limit = cycle + DRAIN_LIMIT;
            drain_tries = 0;
          end
        end
        OP_POLL: begin
          limit = int'(data);
          polls = 0;
          waiting_polls = 0;
          do begin
            axi.read(arg[11:0], value);
            limit--;
            polls++;
            // the modem is held off while drops are awaited, so STATUS is read now and then
            if (arg[11:0] == REPORT_DROPS && polls % POLL_STATUS_EVERY == 0) begin
              axi.read(STATUS, status);
              check_read(STATUS, status, 32'h0, 32'hFFFF_FFF8);
              if (waiting_at_load === 1'b1)
                waiting_polls++;
            end
          end while ((value & mask) == 0 && limit > 0);
          if ((value & mask) == 0)
            report_error($sformatf("register 0x%03h never showed %08h", arg[11:0], mask));
          if (arg[11:0] == REPORT_DROPS) begin
            if (episode_open)
              report_error($sformatf("status episode at cycle %0d starts before the last one ended", cycle));
            if (waiting_polls == 0)
              report_error("no STATUS read showed a report word waiting while the drops were awaited");
            episode_open = 1'b1;
            poll_held = 1'b1;
          end
        end
        OP_BLOCK_CYCLES: begin
          axi.read(12'h01C, value);
          $display("block cycles: last %0d, worst %0d", value[15:0], value[31:16]);
          $display("FIGURE block_cycles %0d", value[31:16]);
          if (value[15:0] < data || value[15:0] > mask || value[31:16] < data || value[31:16] > mask)
            report_error($sformatf("BLOCK_CYCLES last %0d, worst %0d, outside %0d to %0d", value[15:0], value[31:16], data, mask));
        end
        OP_DROPS: begin
          axi.read(12'h020, value);
          report_check.check_drops(int'(value[15:0]));
        end
        default:
          report_error($sformatf("event %0d has unknown code %0d", index, op));
      endcase
    end
  end

  task automatic finish();
    int total;

    done = 1'b1;
    bin_check.close_segment();
    report_check.close_segment();
    $display("STATUS read %0d times, %0d with a report word waiting; status episodes %0d of %0d", status_reads, status_waiting, episodes_done, episodes_planned);
    if (episodes_done != episodes_planned || watch_word || watch_drain)
      report_error($sformatf("%0d of %0d status episodes finished", episodes_done, episodes_planned));
    if (bin_check.hops_checked > 0) begin
      if (bin_check.latency_min != bin_check.latency_max)
        report_error($sformatf("bin latency from %0d to %0d", bin_check.latency_min, bin_check.latency_max));
      $display("hops checked %0d, reports received %0d", bin_check.hops_checked, report_check.received);
      $display("FIGURE bin_latency %0d", bin_check.latency_max);
    end
    total = errors + axi.errors + bin_check.errors + report_check.errors;
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("errors: harness %0d, register port %0d, bins %0d, reports %0d", errors, axi.errors, bin_check.errors, report_check.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
