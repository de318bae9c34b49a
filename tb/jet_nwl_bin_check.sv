module jet_nwl_bin_check (
  input logic        bin_valid,
  input logic [3:0]  bin_index,
  input logic [15:0] bin_i,
  input logic [15:0] bin_q
);

  localparam int WORDS = 1 << 18;
  localparam int HOP_QUEUE = 64;

  logic [31:0] expected [WORDS];

  int errors = 0;
  int latency_spec;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int hops_checked = 0;

  int segment;
  int segments;
  int segment_base;
  int segment_hops;
  int segment_required;
  bit segment_open = 1'b0;

  int samples;
  int hop;
  int next_index;
  logic [31:0] signature;

  // enabled edges so far, and the count at each pending hop's last sample;
  // a hop's latency ends at the edge that loads its bin 15, one before the
  // edge that samples it
  longint enabled_edges = 0;
  longint hop_edges [HOP_QUEUE];
  int queue_head = 0;
  int queue_tail = 0;

  function automatic logic [31:0] fold(input logic [31:0] hash, input logic [31:0] word);
    return (hash ^ word) * 32'd16777619;
  endfunction

  task automatic load(input string path);
    for (int n = 0; n < WORDS; n++)
      expected[n] = 32'hxxxxxxxx;
    $readmemh(path, expected);
    if ($isunknown(expected[1]) || expected[1] == 0)
      report_error($sformatf("no expected bins in %s", path));
    latency_spec = expected[0];
    segments = expected[1];
    segment = -1;
    segment_base = 2;
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: bins: %s", message);
  endtask

  task automatic open_segment();
    segment++;
    if (segment >= segments) begin
      report_error($sformatf("segment %0d has no expected bins", segment));
      return;
    end
    segment_hops = expected[segment_base];
    segment_required = expected[segment_base + 1];
    segment_base += 2;
    segment_open = 1'b1;
    samples = 0;
    hop = 0;
    next_index = 0;
    signature = 32'h811C9DC5;
    queue_head = 0;
    queue_tail = 0;
  endtask

  // a partial hop at a reset is dropped; every required hop must be complete
  task automatic close_segment();
    if (!segment_open)
      return;
    if (hop < segment_required)
      report_error($sformatf("segment %0d ended after %0d hops, %0d expected", segment, hop, segment_required));
    segment_base += segment_hops;
    segment_open = 1'b0;
  endtask

  // one call per rising edge, with the outputs as the edge samples them:
  // accepted is the sample taken at the edge before, enabled_last the
  // registered enable in the cycle that this edge ends, enabled_before the
  // one in the cycle before that
  task automatic step(input longint cycle, input bit accepted, input bit enabled_last, input bit enabled_before);
    longint edges_before;
    int latency;

    edges_before = enabled_edges;
    if (segment_open && accepted) begin
      if (samples % 8 == 7) begin
        if (queue_tail - queue_head >= HOP_QUEUE)
          report_error("too many hops in flight");
        else begin
          hop_edges[queue_tail % HOP_QUEUE] = edges_before;
          queue_tail++;
        end
      end
      samples++;
    end
    enabled_edges += enabled_last;

    if (bin_valid !== 1'b1)
      return;
    if (!enabled_before)
      report_error($sformatf("bin %0d valid at cycle %0d after a frozen cycle", bin_index, cycle));
    if (!segment_open) begin
      report_error($sformatf("bin %0d valid at cycle %0d outside a segment", bin_index, cycle));
      return;
    end
    if (bin_index != next_index[3:0]) begin
      report_error($sformatf("hop %0d: bin %0d valid at cycle %0d, bin %0d expected", hop, bin_index, cycle, next_index));
      next_index = int'(bin_index);
    end
    signature = fold(signature, {bin_q, bin_i});
    next_index++;
    if (next_index < 16)
      return;

    if (queue_head == queue_tail)
      report_error($sformatf("hop %0d: bin 15 at cycle %0d before its last sample", hop, cycle));
    else begin
      latency = int'(edges_before - hop_edges[queue_head % HOP_QUEUE]);
      queue_head++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != latency_spec)
        report_error($sformatf("hop %0d: latency %0d, specified %0d", hop, latency, latency_spec));
    end
    if (hop >= segment_hops)
      report_error($sformatf("hop %0d beyond the %0d expected", hop, segment_hops));
    else if (signature !== expected[segment_base + hop])
      report_error($sformatf("hop %0d at cycle %0d: signature %08h, expected %08h", hop, cycle, signature, expected[segment_base + hop]));
    hops_checked++;
    hop++;
    next_index = 0;
    signature = 32'h811C9DC5;
  endtask

endmodule
