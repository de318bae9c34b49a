module jet_nwl_report_check (
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready
);

  localparam int WORDS = 1 << 17;
  localparam int KINDS = 3;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HELD, READY_PULSES} ready_mode_t;

  logic [31:0] expected [WORDS];

  int errors = 0;
  int segment;
  int segments;
  int segment_base;
  bit segment_open = 1'b0;
  bit allow_drops = 1'b0;

  int total [KINDS];
  int required [KINDS];
  int first [KINDS];
  int taken [KINDS];
  int matched [KINDS];
  int skipped = 0;
  int received = 0;

  ready_mode_t mode = READY_ALWAYS;
  logic [31:0] random_state = 32'h1234_5678;
  int run_left = 0;
  bit held = 1'b0;

  initial
    rpt_ready = 1'b0;

  task automatic load(input string path);
    for (int n = 0; n < WORDS; n++)
      expected[n] = 32'hxxxxxxxx;
    $readmemh(path, expected);
    if ($isunknown(expected[0]) || expected[0] == 0)
      report_error($sformatf("no expected reports in %s", path));
    segments = expected[0];
    segment = -1;
    segment_base = 1;
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: reports: %s", message);
  endtask

  function automatic logic [63:0] word(input int kind, input int position);
    int address;

    address = first[kind] + 2 * position;
    return {expected[address], expected[address + 1]};
  endfunction

  task automatic open_segment();
    int address;

    segment++;
    if (segment >= segments) begin
      report_error($sformatf("segment %0d has no expected reports", segment));
      return;
    end
    address = segment_base + 2 * KINDS;
    for (int k = 0; k < KINDS; k++) begin
      total[k] = expected[segment_base + 2 * k];
      required[k] = expected[segment_base + 2 * k + 1];
      first[k] = address;
      address += 2 * total[k];
      taken[k] = 0;
      matched[k] = 0;
    end
    segment_base = address;
    segment_open = 1'b1;
  endtask

  task automatic close_segment();
    if (!segment_open)
      return;
    for (int k = 0; k < KINDS; k++)
      if (matched[k] < required[k] && !allow_drops)
        report_error($sformatf("segment %0d: %0d kind %0d words, %0d expected", segment, matched[k], k + 1, required[k]));
    segment_open = 1'b0;
  endtask

  // words not seen must all be dropped ones, and the drop count must cover them
  task automatic check_drops(input int drops);
    int lowest;
    int highest;

    lowest = skipped;
    highest = skipped;
    for (int k = 0; k < KINDS; k++) begin
      if (required[k] > matched[k])
        lowest += required[k] - matched[k];
      highest += total[k] - matched[k];
    end
    $display("reports: %0d received, %0d skipped in order, REPORT_DROPS %0d", received, skipped, drops);
    if (drops < lowest || drops > highest)
      report_error($sformatf("REPORT_DROPS %0d, words missing %0d to %0d", drops, lowest, highest));
  endtask

  task automatic set_mode(input int value, input logic [31:0] seed);
    mode = ready_mode_t'(value);
    random_state = seed | 32'h1;
    run_left = 0;
    allow_drops = allow_drops || value == READY_HELD || value == READY_PULSES;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // the harness may hold the modem off for a while without changing its mode
  task automatic hold(input bit value);
    held = value;
  endtask

  // ready for the coming edge; the modem never looks at rpt_valid first
  task automatic drive();
    logic [31:0] draw;

    if (held) begin
      rpt_ready = 1'b0;
      return;
    end
    case (mode)
      READY_ALWAYS:
        rpt_ready = 1'b1;
      READY_RANDOM:
        rpt_ready = next_random() % 4 != 0;
      READY_HELD:
        rpt_ready = 1'b0;
      READY_PULSES: begin
        if (run_left == 0) begin
          draw = next_random();
          rpt_ready = !rpt_ready;
          run_left = draw[1:0] == 2'd3 ? 2 + int'(draw[4:2]) : 1;
        end
        run_left--;
      end
    endcase
  endtask

  task automatic sample(input longint cycle);
    int kind;
    int position;

    if (rpt_valid !== 1'b1 || !rpt_ready)
      return;
    received++;
    kind = int'(rpt_data[63:60]) - 1;
    if (!segment_open) begin
      report_error($sformatf("word %016h taken at cycle %0d outside a segment", rpt_data, cycle));
      return;
    end
    if (kind < 0 || kind >= KINDS) begin
      report_error($sformatf("word %016h of unknown kind at cycle %0d", rpt_data, cycle));
      return;
    end
    taken[kind]++;
    position = matched[kind];
    if (allow_drops)
      while (position < total[kind] && word(kind, position) != rpt_data)
        position++;
    if (position >= total[kind]) begin
      report_error($sformatf("kind %0d word %0d %016h at cycle %0d not expected", kind + 1, taken[kind] - 1, rpt_data, cycle));
      return;
    end
    if (word(kind, position) != rpt_data) begin
      report_error($sformatf("kind %0d word %0d at cycle %0d: %016h, expected %016h", kind + 1, position, cycle, rpt_data, word(kind, position)));
      matched[kind]++;
      return;
    end
    skipped += position - matched[kind];
    matched[kind] = position + 1;
  endtask

endmodule
