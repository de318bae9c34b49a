module nwl_loop #(
  parameter int NUM_LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_sync,
  input  logic             scan_en,
  input  logic             capture_en,
  input  logic             vr_valid,
  input  logic [2:0]       vr_carrier,
  input  logic [3:0]       vr_epoch,
  input  logic             vr_found,
  input  logic [1:0]       vr_nid2,
  input  logic [23:0]      vr_pos,
  input  logic [23:0]      vr_metric,
  input  logic [31:0]      vr_corr,
  input  logic [7:0]       carrier_active,
  input  logic [7:0][3:0]  carrier_epoch,
  input  logic [7:0][15:0] cfg_drift,
  input  logic [19:0]      loop_gains,
  input  logic [2:0]       report_enable,
  output logic             swap_busy,
  output logic             loop_rpt_valid,
  output logic [63:0]      loop_rpt_data,
  output logic [7:0]       carrier_locked,
  output logic [7:0][15:0] carrier_freq,
  output logic [7:0][23:0] carrier_timing,
  input  logic             mix_ctx_men,
  input  logic             mix_ctx_wen,
  input  logic [5:0]       mix_ctx_addr,
  input  logic [63:0]      mix_ctx_din,
  output logic [63:0]      ctx_rdata,
  output logic [7:0]       loop_ctx_valid,
  output logic             ctx_men,
  output logic             ctx_wen,
  output logic             ctx_ren,
  output logic [5:0]       ctx_addr,
  output logic [63:0]      ctx_din,
  input  logic [63:0]      ctx_dout
);

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;
  localparam int SLOT         = (NUM_LANES == 3) ? 10 : 8;

  localparam logic [23:0] HALF_FRAME = 24'd4800;
  localparam logic [23:0] NEAR       = 24'd137;
  localparam logic [23:0] NEAR_SPAN  = 24'd274;
  localparam logic [2:0]  WORD_FREQ  = 3'd2;
  localparam logic [2:0]  WORD_TRACK = 3'd3;

  typedef struct packed {
    logic [23:0] freq;
    logic [23:0] rate;
    logic [23:0] position;
    logic [7:0]  fraction;
    logic [15:0] ref_angle;
    logic [1:0]  ref_nid2;
    logic [1:0]  hits;
    logic [2:0]  misses;
    logic        track;
    logic        locked;
    logic        ref_valid;
    logic [15:0] metric;
  } context_t;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    FETCH,
    ANGLE_START,
    ANGLE_WAIT,
    UPDATE_MATCH,
    UPDATE_FIELDS,
    UPDATE_FREQ,
    COMMIT,
    WRITE,
    NEXT
  } state_t;

  state_t state;

  // context port, the mixer's fixed slots first
  logic        loop_req;
  logic        loop_wen;
  logic [5:0]  loop_addr;
  logic [63:0] loop_din;
  logic        grant;
  logic        read_pending;
  logic        rdata_clk;

  assign grant    = loop_req & !mix_ctx_men;
  assign ctx_men  = capture_en & (mix_ctx_men | loop_req);
  assign ctx_wen  = mix_ctx_men ? mix_ctx_wen : loop_wen;
  assign ctx_ren  = ctx_men & !ctx_wen;
  assign ctx_addr = mix_ctx_men ? mix_ctx_addr : loop_addr;
  assign ctx_din  = mix_ctx_men ? mix_ctx_din : loop_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else if (capture_en)
      read_pending <= ctx_ren;
  end

  nwl_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (capture_en & read_pending),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ctx_rdata <= ctx_dout;
  end

  // visit result, held while it is processed
  logic [2:0]  res_carrier;
  logic [3:0]  res_epoch;
  logic        res_found;
  logic [1:0]  res_nid2;
  logic [23:0] res_pos;
  logic [23:0] res_start;
  logic [15:0] res_metric;
  logic [31:0] res_corr;
  logic [5:0]  window_first;
  logic        take_result;
  logic        res_clk;

  // the visit's first window starts at SLOT*c + SLOT + 1 modulo 64
  always_comb begin
    window_first = 6'd0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (vr_carrier == 3'(c))
        window_first = 6'((SLOT * c + SLOT + 1) % 64);
    end
  end

  assign take_result = capture_en & vr_valid & (state == IDLE);

  nwl_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (take_result),
    .test_enable (scan_en),
    .gclk        (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_carrier <= vr_carrier;
    res_epoch   <= vr_epoch;
    res_found   <= vr_found;
    res_nid2    <= vr_nid2;
    res_pos     <= vr_pos;
    res_start   <= vr_pos - {18'd0, vr_pos[5:0] - window_first};
    res_metric  <= vr_metric[23:8];
    res_corr    <= vr_corr;
  end

  always_ff @(posedge clk) begin
    if (rst_n & capture_en & vr_valid)
      assert (state == IDLE)
      else $error("loop: visit result while the last one is still processed");
  end

  // context register sets
  context_t    work_ctx;
  logic [2:0]  work_carrier;
  logic [3:0]  work_epoch;
  logic        work_full;
  logic        work_fresh;
  context_t    pend_ctx;
  logic [2:0]  pend_carrier;
  logic [3:0]  pend_epoch;
  logic        pend_full;

  // epochs as last seen and stored context flags
  logic [7:0][3:0] epoch_seen;
  logic [7:0]      ctx_valid;
  logic [7:0]      epoch_moved;
  logic            set_valid;

  for (genvar c = 0; c < 8; c++) begin : g_moved
    assign epoch_moved[c] = epoch_seen[c] != carrier_epoch[c];
  end

  // the gate stays shut while no epoch has moved, since epoch_seen then equals carrier_epoch
  logic seen_clk;

  nwl_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (capture_en & ((|epoch_moved) | set_valid)),
    .test_enable (scan_en),
    .gclk        (seen_clk)
  );

  always_ff @(posedge seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_seen <= '0;
      ctx_valid  <= 8'd0;
    end else begin
      epoch_seen <= carrier_epoch;
      for (int c = 0; c < 8; c++) begin
        if (epoch_moved[c])
          ctx_valid[c] <= 1'b0;
        else if (set_valid && c == 32'(pend_carrier))
          ctx_valid[c] <= 1'b1;
      end
    end
  end

  assign loop_ctx_valid = ctx_valid;

  logic        result_current;
  logic        work_hit;
  logic        pend_hit;

  assign result_current = carrier_active[res_carrier] & (carrier_epoch[res_carrier] == res_epoch);
  assign work_hit = work_full & (work_carrier == res_carrier) & (work_epoch == res_epoch);
  assign pend_hit = pend_full & (pend_carrier == res_carrier) & (pend_epoch == res_epoch);

  // next active carrier in slot order
  logic [2:0] next_carrier;
  logic       next_any;
  logic       next_in_work;
  logic       next_in_pend;

  always_comb begin
    next_carrier = res_carrier;
    next_any     = 1'b0;
    for (int k = NUM_CARRIERS; k >= 1; k--) begin
      if (carrier_active[(32'(res_carrier) + k) % NUM_CARRIERS]) begin
        next_carrier = 3'((32'(res_carrier) + k) % NUM_CARRIERS);
        next_any     = 1'b1;
      end
    end
  end

  assign next_in_work = work_full & (work_carrier == next_carrier)
                      & (work_epoch == carrier_epoch[next_carrier]);
  assign next_in_pend = pend_full & (pend_carrier == next_carrier)
                      & (pend_epoch == carrier_epoch[next_carrier]);

  // fetch, data two enabled cycles after each granted read
  logic [2:0] fetch_carrier;
  logic [3:0] fetch_epoch;
  logic       fetch_demand;
  logic [1:0] fetch_issued;
  logic       read1_valid;
  logic       read1_track;
  logic       read2_valid;
  logic       read2_track;
  logic       fetch_done;

  assign fetch_done = (state == FETCH) & read2_valid & read2_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_track <= 1'b0;
      read2_valid <= 1'b0;
      read2_track <= 1'b0;
    end else if (capture_en) begin
      read1_valid <= grant & !loop_wen;
      read1_track <= fetch_issued[0];
      read2_valid <= read1_valid;
      read2_track <= read1_track;
    end
  end

  // write-back of pend, dropped if its epoch has ended
  logic write_current;
  logic write_count;

  assign write_current = carrier_active[pend_carrier] & (carrier_epoch[pend_carrier] == pend_epoch);
  assign set_valid     = (state == WRITE) & grant & write_count & write_current;

  always_comb begin
    loop_req  = 1'b0;
    loop_wen  = 1'b0;
    loop_addr = {fetch_carrier, fetch_issued[0] ? WORD_TRACK : WORD_FREQ};
    loop_din  = {pend_ctx.metric, pend_ctx.rate, pend_ctx.freq};
    if (state == FETCH) begin
      loop_req = !fetch_issued[1];
    end else if (state == WRITE) begin
      loop_req  = write_current;
      loop_wen  = 1'b1;
      loop_addr = {pend_carrier, write_count ? WORD_TRACK : WORD_FREQ};
      if (write_count)
        loop_din = {6'd0, pend_ctx.ref_valid, pend_ctx.locked, pend_ctx.track,
                    pend_ctx.misses, pend_ctx.hits, pend_ctx.ref_nid2, pend_ctx.ref_angle,
                    pend_ctx.fraction, pend_ctx.position};
    end
  end

  assign swap_busy = (state == FETCH) | (state == WRITE);

  // angle of the correlation value
  logic        angle_start;
  logic        angle_done;
  logic [15:0] peak_angle;

  assign angle_start = capture_en & (state == ANGLE_START) & res_found;

  nwl_cordic_angle u_angle (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .start      (angle_start),
    .in_data    (res_corr),
    .done       (angle_done),
    .angle      (peak_angle)
  );

  // update arithmetic
  logic [3:0]  freq_shift;
  logic [3:0]  rate_shift;
  logic [3:0]  timing_shift;

  assign freq_shift   = loop_gains[3:0];
  assign rate_shift   = loop_gains[11:8];
  assign timing_shift = loop_gains[19:16];

  function automatic logic signed [16:0] round_shift(input logic signed [16:0] value,
                                                     input logic [3:0] shift);
    logic signed [17:0] biased;
    if (shift == 4'd0)
      return value;
    biased = 18'(value) + (18'sd1 <<< (shift - 4'd1));
    return 17'(biased >>> shift);
  endfunction

  function automatic logic [23:0] add_saturate(input logic [23:0] a, input logic signed [24:0] b);
    logic signed [25:0] sum;
    sum = 26'(signed'(a)) + 26'(b);
    if (sum > 26'sd8388607)
      return 24'h7FFFFF;
    if (sum < -26'sd8388608)
      return 24'h800000;
    return sum[23:0];
  endfunction

  logic        match_expected;
  logic        match_hit;
  logic        match_stronger;
  logic [10:0] match_error;
  logic [15:0] match_delta;
  logic        advance;
  logic [23:0] ahead;
  logic [23:0] offset;
  logic        near;
  logic        expected;
  logic [23:0] near_next;
  logic [23:0] near_last;
  logic        same_cell;
  logic        near_half;
  logic        match_clk;

  assign ahead     = work_ctx.position - res_start;
  assign offset    = res_pos - work_ctx.position;
  assign near      = (offset == 24'd0) | (offset == 24'd1) | (offset == 24'hFFFFFF);
  assign expected  = work_ctx.track & (ahead[23] | (ahead[22:6] == 17'd0));

  // within NEAR of the expected window or of the one a half-frame before it
  assign near_next = offset + NEAR;
  assign near_last = offset + HALF_FRAME + NEAR;
  assign same_cell = (near_next <= NEAR_SPAN) | (near_last <= NEAR_SPAN);

  // the tracked window itself, seen from the visit beside the expected one
  assign near_half = (offset + HALF_FRAME + 24'd1) <= 24'd2;

  nwl_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (capture_en & (state == UPDATE_MATCH)),
    .test_enable (scan_en),
    .gclk        (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_expected <= expected;
    match_hit      <= expected & res_found & near & (res_nid2 == work_ctx.ref_nid2);
    match_stronger <= work_ctx.track & !work_ctx.locked & res_found & !expected & same_cell
                    & !near & !near_half & (res_metric > work_ctx.metric);
    match_error    <= {offset[1], offset[1:0], 8'd0} - {3'd0, work_ctx.fraction};
    match_delta    <= peak_angle - work_ctx.ref_angle;
  end

  // new context fields, in the order of the tracking rules
  context_t    fields;
  logic        fields_advance;
  logic [31:0] tracked;
  logic [2:0]  misses_next;
  logic [1:0]  hits_next;

  assign tracked     = {work_ctx.position, work_ctx.fraction}
                     + 32'(signed'(round_shift(17'(signed'(match_error)), timing_shift)));
  assign misses_next = work_ctx.misses + 3'd1;
  assign hits_next   = (work_ctx.hits == 2'd3) ? 2'd3 : work_ctx.hits + 2'd1;

  always_comb begin
    fields         = work_ctx;
    fields_advance = 1'b0;
    if (!work_ctx.track | (match_expected & !match_hit & res_found & !work_ctx.locked) | match_stronger) begin
      if (res_found) begin
        fields.track     = 1'b1;
        fields.position  = res_pos;
        fields.fraction  = 8'd0;
        fields.hits      = 2'd1;
        fields.misses    = 3'd0;
        fields.ref_angle = peak_angle;
        fields.ref_nid2  = res_nid2;
        fields.ref_valid = 1'b1;
        fields.metric    = res_metric;
        fields_advance   = 1'b1;
      end
    end else if (match_expected & match_hit) begin
      if (work_ctx.ref_valid) begin
        fields.freq = add_saturate(work_ctx.freq, 25'(round_shift(17'(signed'(match_delta)), freq_shift)));
        fields.rate = add_saturate(work_ctx.rate, 25'(round_shift(17'(signed'(match_delta)), rate_shift)));
      end
      fields.ref_angle = peak_angle;
      fields.ref_valid = 1'b1;
      fields.position  = tracked[31:8];
      fields.fraction  = tracked[7:0];
      fields.hits      = hits_next;
      fields.misses    = 3'd0;
      fields.metric    = res_metric;
      if (hits_next == 2'd3)
        fields.locked = 1'b1;
      fields_advance   = 1'b1;
    end else if (match_expected) begin
      fields.hits      = 2'd0;
      fields.ref_valid = 1'b0;
      if (misses_next == 3'd4) begin
        fields.track  = 1'b0;
        fields.locked = 1'b0;
        fields.misses = 3'd0;
      end else begin
        fields.misses  = misses_next;
        fields_advance = 1'b1;
      end
    end
  end

  // fresh context of a new epoch, with the rate taken from the drift register
  context_t fresh;

  always_comb begin
    fresh      = '0;
    fresh.rate = 24'(signed'(cfg_drift[res_carrier]));
  end

  // work set
  logic work_clk;
  logic work_load;

  assign work_load = capture_en & (((state == CHECK) & result_current & !work_hit & pend_hit)
                                 | ((state == NEXT) & next_any & !next_in_work & next_in_pend)
                                 | ((state == FETCH) & read2_valid)
                                 | ((state == ANGLE_START) & work_fresh)
                                 | (state == UPDATE_FIELDS)
                                 | (state == UPDATE_FREQ));

  nwl_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      CHECK, NEXT: begin
        work_ctx <= pend_ctx;
      end
      FETCH: begin
        if (read2_track) begin
          work_ctx.position  <= ctx_rdata[23:0];
          work_ctx.fraction  <= ctx_rdata[31:24];
          work_ctx.ref_angle <= ctx_rdata[47:32];
          work_ctx.ref_nid2  <= ctx_rdata[49:48];
          work_ctx.hits      <= ctx_rdata[51:50];
          work_ctx.misses    <= ctx_rdata[54:52];
          work_ctx.track     <= ctx_rdata[55];
          work_ctx.locked    <= ctx_rdata[56];
          work_ctx.ref_valid <= ctx_rdata[57];
        end else begin
          work_ctx.freq   <= ctx_rdata[23:0];
          work_ctx.rate   <= ctx_rdata[47:24];
          work_ctx.metric <= ctx_rdata[63:48];
        end
      end
      ANGLE_START: begin
        work_ctx <= fresh;
      end
      UPDATE_FIELDS: begin
        work_ctx <= fields;
        advance  <= fields_advance;
      end
      default: begin
        work_ctx.freq <= add_saturate(work_ctx.freq, 25'(signed'(work_ctx.rate)));
        if (advance)
          work_ctx.position <= work_ctx.position + HALF_FRAME;
      end
    endcase
  end

  // state machine
  logic write_drop;

  assign write_drop = (state == WRITE) & !write_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      work_carrier  <= 3'd0;
      work_epoch    <= 4'd0;
      work_full     <= 1'b0;
      work_fresh    <= 1'b0;
      pend_carrier  <= 3'd0;
      pend_epoch    <= 4'd0;
      pend_full     <= 1'b0;
      fetch_carrier <= 3'd0;
      fetch_epoch   <= 4'd0;
      fetch_demand  <= 1'b0;
      fetch_issued  <= 2'd0;
      write_count   <= 1'b0;
    end else if (capture_en) begin
      case (state)
        IDLE: begin
          if (vr_valid)
            state <= CHECK;
        end

        CHECK: begin
          if (!result_current) begin
            state <= NEXT;
          end else if (work_hit) begin
            state <= ANGLE_START;
          end else if (pend_hit) begin
            work_carrier <= pend_carrier;
            work_epoch   <= pend_epoch;
            work_full    <= 1'b1;
            work_fresh   <= 1'b0;
            state        <= ANGLE_START;
          end else begin
            fetch_carrier <= res_carrier;
            fetch_epoch   <= res_epoch;
            fetch_demand  <= 1'b1;
            fetch_issued  <= 2'd0;
            work_full     <= 1'b0;
            state         <= FETCH;
          end
        end

        FETCH: begin
          if (grant)
            fetch_issued <= {fetch_issued[0], 1'b1};
          if (fetch_done) begin
            work_carrier <= fetch_carrier;
            work_epoch   <= fetch_epoch;
            work_full    <= 1'b1;
            work_fresh   <= !ctx_valid[fetch_carrier];
            state        <= fetch_demand ? ANGLE_START : IDLE;
          end
        end

        ANGLE_START: begin
          work_fresh <= 1'b0;
          state      <= res_found ? ANGLE_WAIT : UPDATE_MATCH;
        end

        ANGLE_WAIT: begin
          if (angle_done)
            state <= UPDATE_MATCH;
        end

        UPDATE_MATCH: begin
          state <= UPDATE_FIELDS;
        end

        UPDATE_FIELDS: begin
          state <= UPDATE_FREQ;
        end

        UPDATE_FREQ: begin
          state <= COMMIT;
        end

        COMMIT: begin
          work_full <= 1'b0;
          if (result_current) begin
            pend_carrier <= res_carrier;
            pend_epoch   <= res_epoch;
            pend_full    <= 1'b1;
            write_count  <= 1'b0;
            state        <= WRITE;
          end else begin
            state <= NEXT;
          end
        end

        WRITE: begin
          if (write_drop) begin
            pend_full <= 1'b0;
            state     <= NEXT;
          end else if (grant) begin
            write_count <= 1'b1;
            if (write_count)
              state <= NEXT;
          end
        end

        NEXT: begin
          if (!next_any | next_in_work) begin
            state <= IDLE;
          end else if (next_in_pend) begin
            work_carrier <= pend_carrier;
            work_epoch   <= pend_epoch;
            work_full    <= 1'b1;
            work_fresh   <= 1'b0;
            state        <= IDLE;
          end else begin
            fetch_carrier <= next_carrier;
            fetch_epoch   <= carrier_epoch[next_carrier];
            fetch_demand  <= 1'b0;
            fetch_issued  <= 2'd0;
            work_full     <= 1'b0;
            state         <= FETCH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pend set
  logic pend_clk;

  nwl_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (capture_en & (state == COMMIT) & result_current),
    .test_enable (scan_en),
    .gclk        (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_ctx <= work_ctx;
  end

  // status and lock reports
  logic        commit;
  logic [15:0] freq_status;
  logic [23:0] timing_status;
  logic        lock_change;

  assign commit        = (state == COMMIT) & result_current;
  assign timing_status = work_ctx.track ? work_ctx.position : 24'd0;
  assign lock_change   = work_ctx.locked != carrier_locked[res_carrier];

  logic signed [16:0] rounded;

  always_comb begin
    rounded = 17'((signed'(work_ctx.freq) + 25'sd128) >>> 8);
    if (rounded > 17'sd32767)
      freq_status = 16'h7FFF;
    else
      freq_status = rounded[15:0];
  end

  for (genvar c = 0; c < 8; c++) begin : g_status
    logic status_clk;
    logic status_commit;

    assign status_commit = commit & (res_carrier == 3'(c));

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n_sync | (capture_en & (epoch_moved[c] | status_commit))),
      .test_enable (scan_en),
      .gclk        (status_clk)
    );

    logic        locked_q;
    logic [15:0] freq_q;
    logic [23:0] timing_q;

    always_ff @(posedge status_clk) begin
      if (!rst_n_sync | epoch_moved[c]) begin
        locked_q <= 1'b0;
        freq_q   <= 16'd0;
        timing_q <= 24'd0;
      end else begin
        locked_q <= work_ctx.locked;
        freq_q   <= freq_status;
        timing_q <= timing_status;
      end
    end

    assign carrier_locked[c] = locked_q;
    assign carrier_freq[c]   = freq_q;
    assign carrier_timing[c] = timing_q;
  end

  logic report_clk;
  logic report_now;

  assign report_now = commit & lock_change & report_enable[2] & !epoch_moved[res_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loop_rpt_valid <= 1'b0;
    else if (capture_en)
      loop_rpt_valid <= report_now;
  end

  nwl_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (capture_en & report_now),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  // the kind and the zero field are constants, so only the other fields are registered
  logic [49:0] report_fields;

  always_ff @(posedge report_clk) begin
    report_fields <= {res_carrier, res_epoch, work_ctx.locked, work_ctx.ref_nid2, work_ctx.position, freq_status};
  end

  assign loop_rpt_data = {4'd3, report_fields, 10'd0};

endmodule
