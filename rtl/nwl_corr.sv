module nwl_corr #(
  parameter int NUM_LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_sync,
  input  logic              scan_en,
  input  logic              capture_en,
  input  logic              mix_valid,
  input  logic [2:0]        mix_carrier,
  input  logic [31:0]       mix_data,
  input  logic [23:0]       mix_dsn,
  input  logic              mix_first,
  input  logic              mix_slot,
  input  logic [23:0]       dsn,
  input  logic [7:0]        carrier_active,
  input  logic [7:0][3:0]   carrier_epoch,
  input  logic [23:0]       peak_threshold,
  input  logic [2:0]        report_enable,
  input  logic              swap_busy,
  output logic [3:0]        cbuf_men,
  output logic [3:0]        cbuf_wen,
  output logic [3:0]        cbuf_ren,
  output logic [3:0][7:0]   cbuf_addr,
  output logic [3:0][31:0]  cbuf_din,
  input  logic [3:0][31:0]  cbuf_dout,
  output logic              vr_valid,
  output logic [2:0]        vr_carrier,
  output logic [3:0]        vr_epoch,
  output logic              vr_found,
  output logic [1:0]        vr_nid2,
  output logic [23:0]       vr_pos,
  output logic [23:0]       vr_metric,
  output logic [31:0]       vr_corr,
  output logic              pk_valid,
  output logic [2:0]        pk_carrier,
  output logic [3:0]        pk_epoch,
  output logic [1:0]        pk_nid2,
  output logic [23:0]       pk_pos,
  output logic [23:0]       pk_metric,
  output logic              corr_rpt_valid,
  output logic [63:0]       corr_rpt_data,
  output logic [15:0]       block_cycles_last,
  output logic [15:0]       block_cycles_max
);

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;
  localparam int SLOT         = (NUM_LANES == 3) ? 10 : 8;
  localparam int ROUNDS       = (64 + NUM_LANES - 1) / NUM_LANES;

  function automatic logic [5:0] slot_end(input logic [2:0] carrier);
    slot_end = 6'(SLOT) * {3'd0, carrier} + 6'(SLOT - 1);
  endfunction

  // first slot ending at or after this position, or slot 0 of the next block past the last slot
  function automatic logic [3:0] slot_of(input logic [5:0] position);
    slot_of = 4'b1000;
    for (int c = NUM_CARRIERS - 1; c >= 0; c--) begin
      if (position <= 6'(SLOT * c + SLOT - 1))
        slot_of = {1'b0, 3'(c)};
    end
  endfunction

  // mixer beat
  logic [1:0] mix_buffer;
  logic       slot_beat;

  assign mix_buffer = mix_carrier[2:1];
  assign slot_beat  = mix_valid && carrier_active[mix_carrier] && 32'(mix_carrier) < NUM_CARRIERS
                      && mix_dsn[5:0] == slot_end(mix_carrier);

  // fill counts
  logic [7:0][6:0] fill;
  logic [6:0]      fill_next;
  logic            sample_gclk;

  assign fill_next = mix_first ? 7'd1 : (fill[mix_carrier] == 7'd127 ? 7'd127 : fill[mix_carrier] + 7'd1);

  nwl_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (capture_en & mix_valid),
    .test_enable (scan_en),
    .gclk        (sample_gclk)
  );

  always_ff @(posedge sample_gclk or negedge rst_n) begin
    if (!rst_n)
      fill <= '0;
    else
      fill[mix_carrier] <= fill_next;
  end

  // the slot beat's tags wait for the slot point, which starts the visit
  logic       beat_pending;
  logic [2:0] beat_carrier;
  logic [3:0] beat_epoch;
  logic [6:0] beat_fill;
  logic       beat_gclk;
  logic       trigger;
  logic [2:0] trigger_carrier;
  logic [3:0] trigger_epoch;
  logic [6:0] trigger_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_pending <= 1'b0;
    else if (capture_en) begin
      if (mix_slot)
        beat_pending <= 1'b0;
      else if (slot_beat)
        beat_pending <= 1'b1;
    end
  end

  nwl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (capture_en & slot_beat),
    .test_enable (scan_en),
    .gclk        (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_carrier <= mix_carrier;
    beat_epoch <= carrier_epoch[mix_carrier];
    beat_fill <= fill_next;
  end

  // the last carrier's slot beat comes in the strobe's own cycle, so its tags are taken directly
  assign trigger         = mix_slot && (beat_pending || slot_beat);
  assign trigger_carrier = beat_pending ? beat_carrier : mix_carrier;
  assign trigger_epoch   = beat_pending ? beat_epoch : carrier_epoch[mix_carrier];
  assign trigger_fill    = beat_pending ? beat_fill : fill_next;

  // visit sequencer
  logic       vis_active;
  logic [5:0] vis_step;
  logic [4:0] vis_round;
  logic [6:0] read_pointer;
  logic       vis_read;
  logic       vis_round_end;
  logic       vis_final;

  assign vis_read      = vis_active && vis_step != 6'd63;
  assign vis_round_end = vis_active && vis_step == 6'd63;
  assign vis_final     = vis_round_end && vis_round == 5'(ROUNDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_active <= 1'b0;
      vis_step <= 6'd0;
      vis_round <= 5'd0;
      read_pointer <= 7'd0;
    end
    else if (capture_en) begin
      if (trigger) begin
        vis_active <= 1'b1;
        vis_step <= 6'd0;
        vis_round <= 5'd0;
        read_pointer <= dsn[6:0] + 7'd2 + 7'(NUM_LANES);
      end
      else if (vis_round_end) begin
        vis_step <= 6'd0;
        read_pointer <= read_pointer + 7'(NUM_LANES) - 7'd63;
        if (vis_final)
          vis_active <= 1'b0;
        else
          vis_round <= vis_round + 5'd1;
      end
      else if (vis_active) begin
        vis_step <= vis_step + 6'd1;
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // visit tags
  logic [2:0]  vis_carrier;
  logic [3:0]  vis_epoch;
  logic [6:0]  vis_fill;
  logic        vis_preload_ok;
  logic [23:0] vis_dsn;
  logic        preload_match;
  logic        tag_gclk;

  nwl_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (capture_en & trigger),
    .test_enable (scan_en),
    .gclk        (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    vis_carrier <= trigger_carrier;
    vis_epoch <= trigger_epoch;
    vis_fill <= trigger_fill;
    vis_preload_ok <= preload_match;
    vis_dsn <= dsn;
  end

  // next slot in position order
  logic [2:0] next_slot;
  logic       next_parity;
  logic       next_known;
  logic [5:0] last_position;
  logic [3:0] position_slot;
  logic       next_gclk;

  assign position_slot = slot_of(mix_dsn[5:0]);

  nwl_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (capture_en & (mix_valid | trigger)),
    .test_enable (scan_en),
    .gclk        (next_gclk)
  );

  // a trigger follows a beat of its own hop, so mix_dsn still holds that hop's number
  always_ff @(posedge next_gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 3'd0;
      next_parity <= 1'b0;
      next_known <= 1'b0;
      last_position <= 6'd0;
    end
    else begin
      if (trigger) begin
        next_slot <= 32'(trigger_carrier) == NUM_CARRIERS - 1 ? 3'd0 : trigger_carrier + 3'd1;
        next_parity <= dsn[6] ^ (32'(trigger_carrier) == NUM_CARRIERS - 1);
      end
      else if (!next_known || mix_dsn[5:0] != last_position) begin
        next_slot <= position_slot[2:0];
        next_parity <= mix_dsn[6] ^ position_slot[3];
      end
      next_known <= 1'b1;
      last_position <= mix_dsn[5:0];
    end
  end

  // first round's window, read between visits
  logic       prefetch_active;
  logic [2:0] prefetch_count;
  logic [2:0] prefetch_slot;
  logic       prefetch_parity;
  logic       preload_ok;
  logic [2:0] preload_slot;
  logic       preload_parity;
  logic       target_ready;
  logic       target_loaded;
  logic       prefetch_moved;
  logic       prefetch_issue;
  logic [1:0] prefetch_buffer;
  logic [6:0] prefetch_pointer;
  logic [3:0] queue_nonempty;

  assign target_ready     = next_known && carrier_active[next_slot] && 32'(next_slot) < NUM_CARRIERS;
  assign target_loaded    = preload_ok && preload_slot == next_slot && preload_parity == next_parity;
  assign prefetch_moved   = prefetch_slot != next_slot || prefetch_parity != next_parity;
  assign prefetch_buffer  = prefetch_slot[2:1];
  assign prefetch_issue   = prefetch_active && !prefetch_moved && !vis_active && !queue_nonempty[prefetch_buffer];
  assign prefetch_pointer = {prefetch_parity, slot_end(prefetch_slot)} + 7'd2 + {4'd0, prefetch_count};
  assign preload_match    = preload_ok && preload_slot == trigger_carrier && preload_parity == dsn[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_count <= 3'd0;
      prefetch_slot <= 3'd0;
      prefetch_parity <= 1'b0;
      preload_ok <= 1'b0;
      preload_slot <= 3'd0;
      preload_parity <= 1'b0;
    end
    else if (capture_en) begin
      if (trigger) begin
        prefetch_active <= 1'b0;
        preload_ok <= 1'b0;
      end
      else if (prefetch_active) begin
        if (prefetch_moved) begin
          prefetch_count <= 3'd0;
          prefetch_slot <= next_slot;
          prefetch_parity <= next_parity;
        end
        else if (prefetch_issue) begin
          prefetch_count <= prefetch_count + 3'd1;
          if (prefetch_count == 3'(NUM_LANES - 1)) begin
            prefetch_active <= 1'b0;
            preload_ok <= 1'b1;
            preload_slot <= prefetch_slot;
            preload_parity <= prefetch_parity;
          end
        end
      end
      else if (!vis_active && target_ready && !target_loaded) begin
        prefetch_active <= 1'b1;
        prefetch_count <= 3'd0;
        prefetch_slot <= next_slot;
        prefetch_parity <= next_parity;
        preload_ok <= 1'b0;
      end
    end
  end

  // a visit read goes before a queued write, and a queued write before a prefetch read
  logic [3:0]       vis_rd;
  logic [3:0]       prefetch_rd;
  logic [3:0]       queue_push;
  logic [3:0]       queue_pop;
  logic [3:0][7:0]  queue_addr;
  logic [3:0][31:0] queue_data;
  logic [7:0]       read_address;

  assign read_address = vis_active ? {vis_carrier[0], read_pointer} : {prefetch_slot[0], prefetch_pointer};

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    assign vis_rd[b]      = vis_read && vis_carrier[2:1] == 2'(b);
    assign prefetch_rd[b] = prefetch_issue && prefetch_buffer == 2'(b);
    assign queue_push[b]  = mix_valid && mix_buffer == 2'(b);
    assign queue_pop[b]   = queue_nonempty[b] && !vis_rd[b];
    assign cbuf_ren[b]    = vis_rd[b] | prefetch_rd[b];
    assign cbuf_wen[b]    = queue_pop[b];
    assign cbuf_men[b]    = capture_en & (cbuf_ren[b] | cbuf_wen[b]);
    assign cbuf_addr[b]   = cbuf_ren[b] ? read_address : queue_addr[b];
    assign cbuf_din[b]    = queue_data[b];

    nwl_corr_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .capture_en (capture_en),
      .push       (queue_push[b]),
      .push_addr  ({mix_carrier[0], mix_dsn[6:0]}),
      .push_data  (mix_data),
      .pop        (queue_pop[b]),
      .nonempty   (queue_nonempty[b]),
      .head_addr  (queue_addr[b]),
      .head_data  (queue_data[b])
    );
  end

  // read data, one register a buffer with nothing ahead of it
  logic [3:0]       read_issued;
  logic [3:0][31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 4'd0;
    else if (capture_en)
      read_issued <= cbuf_ren;
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    logic        read_gclk;
    logic [31:0] data;

    nwl_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture_en & read_issued[b]),
      .test_enable (scan_en),
      .gclk        (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      data <= cbuf_dout[b];
    end

    assign read_data[b] = data;
  end

  // what each read or round start does when its data arrives
  logic       s1_first;
  logic       s1_shift;
  logic       s1_preload;
  logic [2:0] s1_index;
  logic [5:0] s1_tau;
  logic [1:0] s1_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_first <= 1'b0;
      s1_shift <= 1'b0;
      s1_preload <= 1'b0;
      s1_index <= 3'd0;
      s1_tau <= 6'd0;
      s1_buffer <= 2'd0;
    end
    else if (capture_en) begin
      s1_first <= trigger || (vis_round_end && !vis_final);
      s1_shift <= vis_read && !trigger;
      s1_preload <= (vis_read && !trigger && vis_step < 6'(NUM_LANES)) || (prefetch_issue && !trigger);
      s1_index <= vis_active ? vis_step[2:0] : prefetch_count;
      s1_tau <= vis_read ? vis_step + 6'd1 : 6'd0;
      s1_buffer <= vis_active ? vis_carrier[2:1] : prefetch_buffer;
    end
  end

  // window, preload and reference
  logic       s2_first;
  logic       s2_shift;
  logic       s2_preload;
  logic [2:0] s2_index;
  logic [5:0] s2_tau;
  logic [1:0] s2_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_first <= 1'b0;
      s2_shift <= 1'b0;
      s2_preload <= 1'b0;
      s2_index <= 3'd0;
      s2_tau <= 6'd0;
      s2_buffer <= 2'd0;
    end
    else if (capture_en) begin
      s2_first <= s1_first;
      s2_shift <= s1_shift;
      s2_preload <= s1_preload;
      s2_index <= s1_index;
      s2_tau <= s1_tau;
      s2_buffer <= s1_buffer;
    end
  end

  logic [31:0] arriving;
  logic [16:0] arriving_sum;
  logic [16:0] arriving_difference;
  logic [5:0]  reference;

  assign arriving            = read_data[s2_buffer];
  assign arriving_sum        = {arriving[15], arriving[15:0]} + {arriving[31], arriving[31:16]};
  assign arriving_difference = {arriving[15], arriving[15:0]} - {arriving[31], arriving[31:16]};

  nwl_pss_ref u_reference (
    .index (s2_tau),
    .signs (reference)
  );

  logic [NUM_LANES-1:0][33:0] window;
  logic [NUM_LANES-1:0][33:0] preload;
  logic                       window_gclk;
  logic                       preload_gclk;

  nwl_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (capture_en & (s2_first | s2_shift)),
    .test_enable (scan_en),
    .gclk        (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    if (s2_first)
      window <= preload;
    else begin
      for (int lane = 0; lane < NUM_LANES - 1; lane++)
        window[lane] <= window[lane + 1];
      window[NUM_LANES - 1] <= {arriving_sum, arriving_difference};
    end
  end

  nwl_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (capture_en & s2_preload),
    .test_enable (scan_en),
    .gclk        (preload_gclk)
  );

  always_ff @(posedge preload_gclk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (s2_index == 3'(lane))
        preload[lane] <= {arriving_sum, arriving_difference};
    end
  end

  logic s3_compute;
  logic s3_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_compute <= 1'b0;
      s3_last <= 1'b0;
    end
    else if (capture_en) begin
      s3_compute <= s2_first || s2_shift;
      s3_last <= s2_shift && s2_tau == 6'd63;
    end
  end

  // lanes
  logic [NUM_LANES-1:0][2:0][23:0] acc_re;
  logic [NUM_LANES-1:0][2:0][23:0] acc_im;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    nwl_corr_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .capture_en     (capture_en),
      .load_reference (s2_first | s2_shift),
      .first_next     (s2_first),
      .signs_next     (reference),
      .enable         (capture_en & s3_compute),
      .sum            (window[lane][33:17]),
      .difference     (window[lane][16:0]),
      .acc_re         (acc_re[lane]),
      .acc_im         (acc_im[lane])
    );
  end

  // round sums to the metric unit
  logic       round_done;
  logic [6:0] round_lag_base;
  logic       lag_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_done <= 1'b0;
    else if (capture_en)
      round_done <= s3_compute && s3_last;
  end

  nwl_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (capture_en & (trigger | round_done)),
    .test_enable (scan_en),
    .gclk        (lag_gclk)
  );

  always_ff @(posedge lag_gclk or negedge rst_n) begin
    if (!rst_n)
      round_lag_base <= 7'd0;
    else if (trigger)
      round_lag_base <= 7'd0;
    else
      round_lag_base <= round_lag_base + 7'(NUM_LANES);
  end

  logic        metric_done;
  logic        best_valid;
  logic [1:0]  best_nid2;
  logic [6:0]  best_lag;
  logic [23:0] best_metric;
  logic [15:0] best_i;
  logic [15:0] best_q;

  nwl_corr_metric #(
    .NUM_LANES (NUM_LANES)
  ) u_metric (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .capture_en  (capture_en),
    .clear       (trigger),
    .load        (round_done),
    .lag_base    (round_lag_base),
    .last_round  (round_lag_base == 7'((ROUNDS - 1) * NUM_LANES)),
    .fill        (vis_fill),
    .preload_ok  (vis_preload_ok),
    .acc_re      (acc_re),
    .acc_im      (acc_im),
    .done        (metric_done),
    .best_valid  (best_valid),
    .best_nid2   (best_nid2),
    .best_lag    (best_lag),
    .best_metric (best_metric),
    .best_i      (best_i),
    .best_q      (best_q)
  );

  // visit result, held until its publish position
  logic        result_pending;
  logic [2:0]  result_carrier;
  logic [3:0]  result_epoch;
  logic [23:0] result_publish;
  logic        result_valid;
  logic [1:0]  result_nid2;
  logic [23:0] result_pos;
  logic [23:0] result_metric;
  logic [31:0] result_corr;
  logic        result_gclk;

  nwl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture_en & metric_done),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_carrier <= vis_carrier;
    result_epoch <= vis_epoch;
    result_publish <= vis_dsn + 24'(SLOT);
    result_valid <= best_valid;
    result_nid2 <= best_valid ? best_nid2 : 2'd0;
    result_pos <= best_valid ? vis_dsn - 24'd126 + {17'd0, best_lag} : 24'd0;
    result_metric <= best_valid ? best_metric : 24'd0;
    result_corr <= best_valid ? {best_q, best_i} : 32'd0;
  end

  logic publish;
  logic epoch_same;
  logic found;

  assign publish    = mix_slot && result_pending && dsn == result_publish;
  assign epoch_same = carrier_epoch[result_carrier] == result_epoch;
  assign found      = result_valid && result_metric >= peak_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      vr_valid <= 1'b0;
      pk_valid <= 1'b0;
      corr_rpt_valid <= 1'b0;
    end
    else if (capture_en) begin
      if (publish)
        result_pending <= 1'b0;
      else if (metric_done)
        result_pending <= 1'b1;
      vr_valid <= publish && epoch_same;
      pk_valid <= publish && epoch_same && found;
      corr_rpt_valid <= publish && epoch_same && found && report_enable[0];
    end
  end

  logic publish_gclk;

  nwl_clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (capture_en & publish),
    .test_enable (scan_en),
    .gclk        (publish_gclk)
  );

  always_ff @(posedge publish_gclk) begin
    vr_carrier <= result_carrier;
    vr_epoch <= result_epoch;
    vr_found <= found;
    vr_nid2 <= result_nid2;
    vr_pos <= result_pos;
    vr_metric <= result_metric;
    vr_corr <= result_corr;
  end

  assign pk_carrier    = vr_carrier;
  assign pk_epoch      = vr_epoch;
  assign pk_nid2       = vr_nid2;
  assign pk_pos        = vr_pos;
  assign pk_metric     = vr_metric;
  assign corr_rpt_data = {4'd1, vr_carrier, vr_epoch, vr_nid2, 3'd0, vr_pos, vr_metric};

  // block cycles, each counted to the block of the last visit started
  logic        block_known;
  logic [17:0] block_current;
  logic [15:0] block_count;
  logic        block_busy;
  logic        block_new;

  assign block_busy = vis_active | prefetch_active | swap_busy;
  assign block_new  = trigger && (!block_known || dsn[23:6] != block_current);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_count <= 16'd0;
    else if (capture_en) begin
      if (block_new)
        block_count <= {15'd0, block_busy};
      else if (block_busy && block_count != 16'hFFFF)
        block_count <= block_count + 16'd1;
    end
  end

  logic block_gclk;
  logic cycles_gclk;

  nwl_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (capture_en & block_new),
    .test_enable (scan_en),
    .gclk        (block_gclk)
  );

  always_ff @(posedge block_gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_known <= 1'b0;
      block_current <= 18'd0;
    end
    else begin
      block_known <= 1'b1;
      block_current <= dsn[23:6];
    end
  end

  // the register file reads these, so a reset changes them only at a clock edge, and the gate opens for it
  nwl_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (!rst_n_sync | (capture_en & block_new & block_known)),
    .test_enable (scan_en),
    .gclk        (cycles_gclk)
  );

  always_ff @(posedge cycles_gclk) begin
    if (!rst_n_sync) begin
      block_cycles_last <= 16'd0;
      block_cycles_max <= 16'd0;
    end
    else begin
      block_cycles_last <= block_count;
      if (block_count > block_cycles_max)
        block_cycles_max <= block_count;
    end
  end

  // both need samples closer than the specified spacing
  always_ff @(posedge clk) begin
    if (rst_n && capture_en) begin
      assert (!(trigger && vis_active))
        else $error("visit trigger while a visit is running");
      assert (!(metric_done && result_pending))
        else $error("visit result ready before the last one was published");
    end
  end

endmodule
