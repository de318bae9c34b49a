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
  end

  // register accesses in file order, each as soon as the last has ended
  initial begin
    int index;
    int op;
    int arg;
    int limit;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;

    forever begin
      while (axi_queue.size() == 0) begin
        if (ending && !done)
          finish();
        @(axi_kick);
      end
      index = axi_queue.pop_front();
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
          if ((value & mask) !== (data & mask))
            report_error($sformatf("register 0x%03h at cycle %0d: %08h, expected %08h under mask %08h", arg[11:0], cycle, value, data, mask));
        end
        OP_CHANGED: begin
          axi.read(arg[11:0], value);
          if ((value & mask) === (data & mask))
            report_error($sformatf("register 0x%03h at cycle %0d: %08h, unchanged under mask %08h", arg[11:0], cycle, value, mask));
        end
        OP_READY:
          report_check.set_mode(arg & 'hFF, data);
        OP_POLL: begin
          limit = int'(data);
          do begin
            axi.read(arg[11:0], value);
            limit--;
          end while ((value & mask) == 0 && limit > 0);
          if ((value & mask) == 0)
            report_error($sformatf("register 0x%03h never showed %08h", arg[11:0], mask));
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
