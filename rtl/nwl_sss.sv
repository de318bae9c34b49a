module nwl_sss #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        capture_en,

  input  logic        pk_valid,
  input  logic [2:0]  pk_carrier,
  input  logic [3:0]  pk_epoch,
  input  logic [1:0]  pk_nid2,
  input  logic [23:0] pk_pos,
  input  logic [23:0] pk_metric,

  input  logic        mix_valid,
  input  logic [2:0]  mix_carrier,
  input  logic [31:0] mix_data,
  input  logic [23:0] mix_dsn,
  input  logic        mix_first,

  input  logic [7:0]  carrier_active,
  input  logic [7:0][3:0]  carrier_epoch,
  input  logic [2:0]  report_enable,

  output logic        sss_men,
  output logic        sss_wen,
  output logic        sss_ren,
  output logic [5:0]  sss_addr,
  output logic [63:0] sss_din,
  input  logic [63:0] sss_dout,

  output logic        sss_rpt_valid,
  output logic [63:0] sss_rpt_data,
  output logic [7:0][31:0] carrier_cell,
  output logic [15:0] peak_drops
);

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;
  localparam logic [2:0] LAST_CARRIER = 3'(NUM_CARRIERS - 1);
  localparam logic [12:0] HALF_FRAME = 13'd4800;
  localparam logic [12:0] LEAD = 13'd70;
  localparam logic signed [23:0] RELEASE = 24'sd119;
  localparam logic signed [23:0] SSS_START = -24'sd69;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_RELEASE,
    SCAN_AGE,
    SCAN_INSERT,
    SCAN_ORDER,
    SCAN_CHOOSE
  } scan_t;

  // sample stage and boundary
  logic        sample_valid;
  logic        sample_valid_boundary;
  logic        dsn_seen;
  logic [2:0]  sample_carrier;
  logic [23:0] sample_dsn;
  logic [31:0] sample_data;
  logic        new_dsn;
  logic        boundary;
  logic [7:0]  scan_active;
  logic [7:0][3:0] scan_epoch;

  assign new_dsn = mix_valid & (~dsn_seen | (mix_dsn != sample_dsn));
  assign boundary = capture_en & new_dsn;

  logic stage_clk;
  logic boundary_clk;

  nwl_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (capture_en & mix_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  nwl_clock_gate u_gate_boundary (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gclk        (boundary_clk)
  );

  always_ff @(posedge stage_clk) begin
    sample_carrier <= mix_carrier;
    sample_dsn <= mix_dsn;
    sample_data <= mix_data;
  end

  always_ff @(posedge boundary_clk) begin
    scan_active <= carrier_active;
    scan_epoch <= carrier_epoch;
  end

  // incoming peak and its copy for the scan
  logic        incoming_valid;
  logic        peak_valid;
  logic [2:0]  peak_carrier;
  logic [3:0]  peak_epoch;
  logic [1:0]  peak_nid2;
  logic [23:0] peak_target;
  logic [23:0] peak_metric;
  logic        drop_incoming;

  assign drop_incoming = capture_en & pk_valid & incoming_valid & ~new_dsn;

  logic snapshot_clk;

  nwl_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (boundary & incoming_valid),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  // The snapshot loads the peak from the correlator's result registers, which
  // hold it until the next publish. Publishes are a visit slot apart, so the
  // sample boundary that takes the peak always comes first.
  always_ff @(posedge snapshot_clk) begin
    peak_carrier <= pk_carrier;
    peak_epoch <= pk_epoch;
    peak_nid2 <= pk_nid2;
    peak_target <= pk_pos + 24'd4800;
    peak_metric <= pk_metric;
  end

  // capture state
  scan_t       scan_state;
  logic [3:0]  scan_count;
  logic [2:0]  scan_carrier;
  logic [2:0]  last_carrier;
  logic        busy;
  logic        discard;
  logic        complete;
  logic        armed;
  logic [2:0]  cap_carrier;
  logic [1:0]  cap_nid2;
  logic [3:0]  cap_epoch;
  logic [23:0] cap_target;
  logic [23:0] cap_metric;
  logic signed [23:0] cap_offset;

  assign cap_offset = sample_dsn - cap_target;

  // release of the finished capture
  logic detect_done;
  logic detect_found;
  logic [7:0] detect_nid1;
  logic detect_subframe;
  logic [8:0] detect_metric;
  logic cap_live;
  logic release_now;
  logic release_ok;
  logic abort_now;
  logic abort_idle;

  assign cap_live = scan_active[cap_carrier] & (scan_epoch[cap_carrier] == cap_epoch);
  assign release_now = (scan_state == SCAN_RELEASE) & busy & (cap_offset >= RELEASE);
  assign release_ok = release_now & ~discard & complete & detect_done & detect_found & cap_live;
  assign abort_now = (scan_state == SCAN_RELEASE) & busy & ~release_now & ~cap_live;
  assign abort_idle = abort_now & (cap_offset <= SSS_START);

  // pending table, two entries, the last served position and the last dropped peak per carrier
  logic [2:0]       slot_valid [8];
  logic [1:0][1:0]  slot_nid2 [8];
  logic [2:0][12:0] slot_target [8];
  logic [1:0][23:0] slot_metric [8];
  logic [3:0]       slot_epoch [8];
  logic             slot_dropped_valid [8];
  logic [12:0]      slot_dropped_target [8];
  logic [2:0]       work_valid;
  logic [2:0][12:0] work_rel;
  logic             work_dropped_valid;
  logic [1:0]       served_match;
  logic             later;

  // ageing of the slot under scan
  logic        age_same;
  logic        age_valid [3];
  logic [12:0] age_rel [3];
  logic        age_move [3];
  logic [12:0] age_dropped_rel;
  logic        age_dropped_valid;

  assign age_same = scan_active[scan_carrier] & (scan_epoch[scan_carrier] == slot_epoch[scan_carrier]);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      age_valid[r] = slot_valid[scan_carrier][r] & age_same;
      age_rel[r] = slot_target[scan_carrier][r] - sample_dsn[12:0];
      age_move[r] = age_valid[r] & (age_rel[r] < LEAD);
    end
  end

  // the dropped record is not moved on but ends when its target is fewer than 70 samples ahead
  assign age_dropped_rel = slot_dropped_target[scan_carrier] - sample_dsn[12:0];
  assign age_dropped_valid = slot_dropped_valid[scan_carrier] & age_same & (age_dropped_rel >= LEAD);

  // A window that overlaps a cell's PSS or SSS symbol starts at most 137 samples (two symbols with their
  // cyclic prefix) before the cell's PSS window and at most 63 after it, and the SSS window of a window
  // that starts at most 132 samples after it takes part of that PSS symbol. A window from 137 samples
  // before to 132 samples after a stronger one is therefore taken as a window of that cell.
  function automatic logic in_span(input logic [12:0] a, input logic [12:0] b);
    logic signed [13:0] diff;
    diff = $signed({1'b0, a}) - $signed({1'b0, b});
    return ((diff >= -14'sd137) && (diff <= 14'sd132))
        || ((diff >= 14'sd4663) && (diff <= 14'sd4932))
        || ((diff >= -14'sd4937) && (diff <= -14'sd4668));
  endfunction

  // peak insertion
  logic [23:0] insert_rel;
  logic signed [23:0] insert_cap_diff;
  logic        insert_ok;
  logic        cap_near;
  logic        cap_weak;
  logic        cap_strong;
  logic        in_served;
  logic        entry_weak [2];
  logic        entry_strong [2];
  logic        merged;
  logic        insert_stronger [2];
  logic        insert_fill [2];
  logic        insert_new;
  logic        retarget;
  logic        drop_table;
  logic signed [12:0] dropped_diff;
  logic        in_dropped;

  assign insert_rel = peak_target - sample_dsn;
  assign insert_cap_diff = peak_target - cap_target;
  assign insert_ok = (scan_state == SCAN_INSERT) & peak_valid & (peak_carrier == scan_carrier)
                   & scan_active[scan_carrier] & (scan_epoch[scan_carrier] == peak_epoch)
                   & (insert_rel >= 24'd70) & (insert_rel < 24'd4870);

  // against the capture without the modulo, and against the entries and the served record with it
  assign cap_near = busy & (cap_carrier == scan_carrier);
  assign cap_weak = cap_near & (peak_metric <= cap_metric)
                  & (insert_cap_diff >= -24'sd137) & (insert_cap_diff <= 24'sd132);
  assign cap_strong = cap_near & (peak_metric > cap_metric)
                    & (insert_cap_diff >= -24'sd132) & (insert_cap_diff <= 24'sd137);
  assign in_served = work_valid[2] & in_span(insert_rel[12:0], work_rel[2]);

  // a window of the cell served last takes no entry of another cell
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      entry_weak[r] = work_valid[r] & (peak_metric <= slot_metric[scan_carrier][r])
                    & in_span(insert_rel[12:0], work_rel[r]);
      entry_strong[r] = work_valid[r] & (peak_metric > slot_metric[scan_carrier][r])
                      & in_span(work_rel[r], insert_rel[12:0])
                      & ~(in_served & ~in_span(work_rel[r], work_rel[2]));
    end
  end

  // A window of a cell at least as strong changes nothing. A stronger peak whose cell the capture's
  // target is a window of moves the capture, else it takes the first such entry, and a new cell takes a
  // free entry.
  assign merged = cap_weak | entry_weak[0] | entry_weak[1];
  assign retarget = insert_ok & ~merged & cap_strong & ~discard;
  assign insert_stronger[0] = insert_ok & ~merged & ~cap_strong & entry_strong[0];
  assign insert_stronger[1] = insert_ok & ~merged & ~cap_strong & ~entry_strong[0] & entry_strong[1];
  assign insert_new = insert_ok & ~merged & ~cap_strong & ~entry_strong[0] & ~entry_strong[1];
  // Both targets lie 70 to 4,869 samples ahead, so their difference modulo 8,192 is the difference
  // without the modulo. A window of the last dropped peak's cell takes no free entry and is dropped.
  assign dropped_diff = $signed(peak_target[12:0] - slot_dropped_target[scan_carrier]);
  assign in_dropped = work_dropped_valid & (dropped_diff >= -13'sd137) & (dropped_diff <= 13'sd132);
  assign insert_fill[0] = insert_new & ~in_dropped & ~work_valid[0];
  assign insert_fill[1] = insert_new & ~in_dropped & work_valid[0] & ~work_valid[1];
  assign drop_table = insert_new & (in_dropped | (work_valid[0] & work_valid[1]));

  // choice of the next capture
  logic choose_any;
  logic choose_pick;
  logic arm;

  assign choose_any = work_valid[0] | work_valid[1];
  always_comb begin
    if (work_valid[0] != work_valid[1])
      choose_pick = work_valid[1];
    else if (served_match[0] != served_match[1])
      choose_pick = served_match[0];
    else
      choose_pick = later;
  end
  assign arm = (scan_state == SCAN_CHOOSE) & ~busy & ~armed & choose_any;

  logic [1:0]  pick_nid2;
  logic [12:0] pick_rel;
  logic [23:0] pick_metric;

  assign pick_nid2 = slot_nid2[scan_carrier][choose_pick];
  assign pick_rel = choose_pick ? work_rel[1] : work_rel[0];
  assign pick_metric = slot_metric[scan_carrier][choose_pick];

  logic [2:0] next_carrier;
  assign next_carrier = (scan_carrier == LAST_CARRIER) ? 3'd0 : scan_carrier + 3'd1;

  // scan sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_count <= 4'd0;
      scan_carrier <= 3'd0;
      last_carrier <= LAST_CARRIER;
      busy <= 1'b0;
      discard <= 1'b0;
      armed <= 1'b0;
      served_match[0] <= 1'b0;
      served_match[1] <= 1'b0;
      later <= 1'b0;
    end else if (capture_en) begin
      if (mix_valid & new_dsn) begin
        assert (scan_state == SCAN_IDLE)
          else $error("sss: decimated sample %0d starts before the last scan ended", mix_dsn);
      end
      case (scan_state)
        SCAN_IDLE: begin
          if (sample_valid_boundary)
            scan_state <= SCAN_RELEASE;
        end
        SCAN_RELEASE: begin
          if (release_now) begin
            assert (discard | ~complete | detect_done)
              else $error("sss: capture released before its detection finished");
            busy <= 1'b0;
          end
          if (abort_idle)
            busy <= 1'b0;
          else if (abort_now)
            discard <= 1'b1;
          armed <= 1'b0;
          scan_count <= 4'd1;
          scan_carrier <= (last_carrier == LAST_CARRIER) ? 3'd0 : last_carrier + 3'd1;
          scan_state <= SCAN_AGE;
        end
        SCAN_AGE: begin
          scan_state <= SCAN_INSERT;
        end
        SCAN_INSERT: begin
          scan_state <= SCAN_ORDER;
        end
        SCAN_ORDER: begin
          for (int r = 0; r < 2; r++) begin
            served_match[r] <= work_valid[2] & work_valid[r] & in_span(work_rel[r], work_rel[2]);
          end
          later <= work_rel[1] < work_rel[0];
          scan_state <= SCAN_CHOOSE;
        end
        SCAN_CHOOSE: begin
          if (arm) begin
            busy <= 1'b1;
            discard <= 1'b0;
            armed <= 1'b1;
            last_carrier <= scan_carrier;
          end
          if (scan_count == 4'(NUM_CARRIERS)) begin
            scan_state <= SCAN_IDLE;
          end else begin
            scan_count <= scan_count + 4'd1;
            scan_carrier <= next_carrier;
            scan_state <= SCAN_AGE;
          end
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  // working copy of the slot under scan
  logic work_clk;

  nwl_clock_gate u_gate_work (
    .clk         (clk),
    .enable      (capture_en & ((scan_state == SCAN_AGE) | (scan_state == SCAN_INSERT))),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (scan_state == SCAN_AGE) begin
      for (int r = 0; r < 3; r++) begin
        work_valid[r] <= age_valid[r];
        work_rel[r] <= age_move[r] ? age_rel[r] + HALF_FRAME : age_rel[r];
      end
      work_dropped_valid <= age_dropped_valid;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (insert_fill[r] | insert_stronger[r]) begin
          work_valid[r] <= 1'b1;
          work_rel[r] <= insert_rel[12:0];
        end
      end
      if (retarget) begin
        work_rel[2] <= insert_rel[12:0];
      end
      if (drop_table)
        work_dropped_valid <= 1'b1;
    end
  end

  // slots written back at the end of their turn
  for (genvar c = 0; c < 8; c++) begin : g_slot
    if (c < NUM_CARRIERS) begin : g_used
      logic slot_clk;

      nwl_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (capture_en & (scan_state == SCAN_CHOOSE) & (scan_carrier == 3'(c))),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      logic [2:0]       valid_q;
      logic [2:0][12:0] target_q;
      logic [3:0]       epoch_q;
      logic             dropped_valid_q;
      logic [12:0]      dropped_target_q;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q[0] <= 1'b0;
          valid_q[1] <= 1'b0;
          valid_q[2] <= 1'b0;
          dropped_valid_q <= 1'b0;
        end else begin
          valid_q[0] <= work_valid[0] & ~(arm & ~choose_pick);
          valid_q[1] <= work_valid[1] & ~(arm & choose_pick);
          valid_q[2] <= arm | work_valid[2];
          dropped_valid_q <= work_dropped_valid;
        end
      end

      always_ff @(posedge slot_clk) begin
        epoch_q <= scan_epoch[c];
        target_q[0] <= work_rel[0] + sample_dsn[12:0];
        target_q[1] <= work_rel[1] + sample_dsn[12:0];
        target_q[2] <= (arm ? pick_rel : work_rel[2]) + sample_dsn[12:0];
      end

      // an entry's N_ID2 and metric load at the insertion that fills or moves it
      for (genvar r = 0; r < 2; r++) begin : g_entry
        logic        entry_clk;
        logic [1:0]  nid2_q;
        logic [23:0] metric_q;

        nwl_clock_gate u_gate_entry (
          .clk         (clk),
          .enable      (capture_en & (insert_fill[r] | insert_stronger[r]) & (scan_carrier == 3'(c))),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          nid2_q <= peak_nid2;
          metric_q <= peak_metric;
        end

        assign slot_nid2[c][r] = nid2_q;
        assign slot_metric[c][r] = metric_q;
      end

      // the dropped peak's target loads at the insertion that drops it
      logic dropped_clk;

      nwl_clock_gate u_gate_dropped (
        .clk         (clk),
        .enable      (capture_en & drop_table & (scan_carrier == 3'(c))),
        .test_enable (scan_en),
        .gclk        (dropped_clk)
      );

      always_ff @(posedge dropped_clk) begin
        dropped_target_q <= peak_target[12:0];
      end

      assign slot_valid[c] = valid_q;
      assign slot_target[c] = target_q;
      assign slot_epoch[c] = epoch_q;
      assign slot_dropped_valid[c] = dropped_valid_q;
      assign slot_dropped_target[c] = dropped_target_q;
    end else begin : g_unused
      assign slot_valid[c] = '0;
      assign slot_nid2[c] = '0;
      assign slot_target[c] = '0;
      assign slot_metric[c] = '0;
      assign slot_epoch[c] = 4'd0;
      assign slot_dropped_valid[c] = 1'b0;
      assign slot_dropped_target[c] = '0;
    end
  end

  // armed capture
  logic capture_clk;

  nwl_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_en & (arm | retarget)),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // a retarget keeps the carrier and the epoch, which the match has already compared
  always_ff @(posedge capture_clk) begin
    cap_carrier <= scan_carrier;
    cap_nid2 <= arm ? pick_nid2 : peak_nid2;
    cap_epoch <= scan_epoch[scan_carrier];
    cap_target <= arm ? sample_dsn + {11'd0, pick_rel} : peak_target;
    cap_metric <= arm ? pick_metric : peak_metric;
  end

`ifndef SYNTHESIS
  // Only a peak of the half-frame before the target can move a capture, so
  // no word of the old target has been written when it moves.
  always_ff @(posedge clk) begin
    if (rst_n & capture_en & retarget)
      assert (cap_offset < SSS_START)
        else $error("sss: capture of target %0d moved at sample %0d, after its SSS window started", cap_target, sample_dsn);
  end
`endif

  // sample stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_valid_boundary <= 1'b0;
      dsn_seen <= 1'b0;
      incoming_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else if (capture_en) begin
      sample_valid <= mix_valid;
      sample_valid_boundary <= mix_valid & new_dsn;
      if (mix_valid)
        dsn_seen <= 1'b1;
      if (mix_valid & new_dsn)
        peak_valid <= incoming_valid;
      if (pk_valid)
        incoming_valid <= 1'b1;
      else if (mix_valid & new_dsn)
        incoming_valid <= 1'b0;
    end
  end

  // capture writes, the PSS half by read-modify-write
  logic        capture_hit;
  logic [23:0] sss_index;
  logic        sss_hit;
  logic        pss_hit;
  logic [1:0]  rmw_state;
  logic [31:0] hold_data;
  logic [5:0]  hold_index;
  logic [63:0] read_q;
  logic        detect_start;

  assign capture_hit = sample_valid & busy & ~complete & (sample_carrier == cap_carrier);
  assign sss_index = cap_offset + 24'd69;
  assign sss_hit = capture_hit & (sss_index < 24'd64);
  assign pss_hit = capture_hit & (cap_offset >= 0) & (cap_offset < 24'sd64);
  assign detect_start = (rmw_state == 2'd3) & (hold_index == 6'd63);

  logic hold_clk;

  nwl_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (capture_en & pss_hit),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= sample_data;
    hold_index <= cap_offset[5:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_state <= 2'd0;
      complete <= 1'b0;
    end else if (capture_en) begin
      if (pss_hit)
        rmw_state <= 2'd1;
      else if (rmw_state != 2'd0)
        rmw_state <= rmw_state + 2'd1;
      if (arm)
        complete <= 1'b0;
      else if (detect_start)
        complete <= 1'b1;
    end
  end

  // memory port
  logic        detect_mem_valid;
  logic        detect_mem_write;
  logic [5:0]  detect_mem_addr;
  logic [63:0] detect_mem_data;
  logic        cmd_valid;
  logic        cmd_write;
  logic [5:0]  cmd_addr;
  logic [63:0] cmd_data;

  always_comb begin
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_addr = detect_mem_addr;
    cmd_data = detect_mem_data;
    if (detect_mem_valid) begin
      cmd_write = detect_mem_write;
    end else if (sss_hit) begin
      cmd_addr = sss_index[5:0];
      cmd_data = {32'd0, sample_data};
    end else if (pss_hit) begin
      cmd_write = 1'b0;
      cmd_addr = cap_offset[5:0];
    end else if (rmw_state == 2'd3) begin
      cmd_addr = hold_index;
      cmd_data = {hold_data, read_q[31:0]};
    end else begin
      cmd_valid = 1'b0;
      cmd_write = 1'b0;
    end
  end

  logic mem_men;
  logic mem_wen;
  logic mem_ren;
  logic read_pending;
  logic command_clk;
  logic read_clk;

  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      read_pending <= 1'b0;
    end else if (capture_en) begin
      mem_men <= cmd_valid;
      mem_wen <= cmd_valid & cmd_write;
      mem_ren <= cmd_valid & ~cmd_write;
      read_pending <= mem_men & mem_ren;
    end
  end

  nwl_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (capture_en & cmd_valid),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      sss_addr <= 6'd0;
    else
      sss_addr <= cmd_addr;
  end

  nwl_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (capture_en & cmd_valid & cmd_write),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    sss_din <= cmd_data;
  end

  // read data registered straight from the macro
  nwl_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (capture_en & read_pending),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= sss_dout;
  end

  assign sss_men = mem_men & capture_en;
  assign sss_wen = mem_wen & capture_en;
  assign sss_ren = mem_ren & capture_en;

  nwl_sss_detect u_detect (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .start      (detect_start),
    .clear      (release_now | abort_idle),
    .nid2       (cap_nid2),
    .read_data  (read_q),
    .mem_valid  (detect_mem_valid),
    .mem_write  (detect_mem_write),
    .mem_addr   (detect_mem_addr),
    .mem_data   (detect_mem_data),
    .done       (detect_done),
    .found      (detect_found),
    .nid1       (detect_nid1),
    .subframe   (detect_subframe),
    .metric     (detect_metric)
  );

  // report
  logic       report_pending;
  logic [8:0] identity;

  assign identity = {detect_nid1, 1'b0} + {1'b0, detect_nid1} + {7'd0, cap_nid2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      report_pending <= 1'b0;
    else if (capture_en)
      report_pending <= release_ok & report_enable[1];
  end

  assign sss_rpt_valid = report_pending & capture_en;
  assign sss_rpt_data = {4'd2, cap_carrier, cap_epoch, identity, detect_nid1, cap_nid2, detect_subframe,
                         cap_target, detect_metric};

  // cells
  logic       cell_valid [8];
  logic [8:0] cell_identity [8];
  logic       cell_subframe [8];
  logic [3:0] cell_epoch [8];
  logic       valid_clk;

  // the valid bits are cleared by rst_n_sync, so the gate opens for the reset too
  nwl_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (!rst_n_sync | (capture_en & (scan_state == SCAN_RELEASE))),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  for (genvar c = 0; c < 8; c++) begin : g_cell
    if (c < NUM_CARRIERS) begin : g_used
      logic cell_clk;
      logic cell_load;
      logic cell_live;

      assign cell_load = release_ok & (cap_carrier == 3'(c));

      nwl_clock_gate u_gate_cell (
        .clk         (clk),
        .enable      (capture_en & cell_load),
        .test_enable (scan_en),
        .gclk        (cell_clk)
      );

      logic [8:0] identity_q;
      logic       subframe_q;
      logic [3:0] epoch_q;
      logic       valid_q;

      always_ff @(posedge cell_clk) begin
        identity_q <= identity;
        subframe_q <= detect_subframe;
        epoch_q <= cap_epoch;
      end

      always_ff @(posedge valid_clk) begin
        if (!rst_n_sync)
          valid_q <= 1'b0;
        else if (cell_load)
          valid_q <= 1'b1;
        else if (~scan_active[c] | (scan_epoch[c] != epoch_q))
          valid_q <= 1'b0;
      end

      assign cell_valid[c] = valid_q;
      assign cell_identity[c] = identity_q;
      assign cell_subframe[c] = subframe_q;
      assign cell_epoch[c] = epoch_q;

      // every enable or disable starts a new epoch, so the epoch alone tells a changed carrier at once
      assign cell_live = cell_valid[c] & (carrier_epoch[c] == cell_epoch[c]);
      assign carrier_cell[c] = cell_live ? {1'b1, 15'd0, cell_epoch[c], 2'd0, cell_subframe[c], cell_identity[c]}
                                         : 32'd0;
    end else begin : g_unused
      assign cell_valid[c] = 1'b0;
      assign cell_identity[c] = 9'd0;
      assign cell_subframe[c] = 1'b0;
      assign cell_epoch[c] = 4'd0;
      assign carrier_cell[c] = 32'd0;
    end
  end

  // dropped peaks
  logic [16:0] drops_next;

  assign drops_next = {1'b0, peak_drops} + {16'd0, drop_incoming} + {16'd0, capture_en & drop_table};

  logic drops_clk;

  nwl_clock_gate u_gate_drops (
    .clk         (clk),
    .enable      (!rst_n_sync | (capture_en & (drop_incoming | drop_table))),
    .test_enable (scan_en),
    .gclk        (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!rst_n_sync)
      peak_drops <= 16'd0;
    else
      peak_drops <= drops_next[16] ? 16'hFFFF : drops_next[15:0];
  end

endmodule
