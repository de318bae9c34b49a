module nwl_mixer #(
  parameter int NUM_LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_sync,
  input  logic             scan_en,
  input  logic             capture_en,
  input  logic             fft_valid,
  input  logic [3:0]       fft_index,
  input  logic [31:0]      fft_data,
  input  logic [7:0]       cfg_enable,
  input  logic [7:0][3:0]  cfg_bin,
  input  logic [7:0][15:0] cfg_freq,
  input  logic [7:0]       cfg_toggle,
  output logic [7:0]       cfg_toggle_seen,
  output logic             mix_ctx_men,
  output logic             mix_ctx_wen,
  output logic [5:0]       mix_ctx_addr,
  output logic [63:0]      mix_ctx_din,
  input  logic [63:0]      ctx_rdata,
  input  logic [7:0]       loop_ctx_valid,
  output logic             mix_valid,
  output logic [2:0]       mix_carrier,
  output logic [31:0]      mix_data,
  output logic [23:0]      mix_dsn,
  output logic             mix_first,
  output logic             mix_slot,
  output logic [7:0]       carrier_active,
  output logic [7:0][3:0]  carrier_epoch,
  output logic [23:0]      dsn
);

  localparam int NUM_CARRIERS = (NUM_LANES == 3) ? 6 : 8;
  localparam int SLOT         = (NUM_LANES == 3) ? 10 : 8;

  // hop schedule in enabled cycles from the cycle that holds bin 0
  localparam logic [6:0] STEP_FREQ_READ  = 7'd12;
  localparam logic [6:0] STEP_FREQ_TAKE  = 7'd14;
  localparam logic [6:0] STEP_PHASE_READ = 7'd14;
  localparam logic [6:0] STEP_ISSUE      = 7'd16;
  localparam logic [6:0] STEP_PHASE_WRITE = 7'd17;
  localparam logic [6:0] STEP_EVEN_READ  = 7'd31;
  localparam logic [6:0] STEP_EVEN_WRITE = 7'd35;
  localparam logic [6:0] STEP_LAST       = 7'd63;
  localparam logic [6:0] STEP_IDLE       = 7'd64;
  localparam logic [6:0] STEP_SPAN       = 7'(4 * NUM_CARRIERS);
  localparam logic [6:0] STEP_SLOT       = 7'(33 + 4 * (NUM_CARRIERS - 1));

  // bin input register
  logic        bin_valid_q;
  logic [3:0]  bin_index_q;
  logic [31:0] bin_data_q;
  logic        bin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bin_valid_q <= 1'b0;
    else if (capture_en)
      bin_valid_q <= fft_valid;
  end

  nwl_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (capture_en & fft_valid),
    .test_enable (scan_en),
    .gclk        (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_index_q <= fft_index;
    bin_data_q  <= fft_data;
  end

  // hop count and configuration point
  logic       hop_start;
  logic       started;
  logic       hop_odd;
  logic [6:0] step;
  logic       config_hop;
  logic [2:0] config_carrier;
  logic [5:0] next_low;
  logic       next_even;
  logic       next_config;
  logic [2:0] next_carrier;

  assign hop_start = capture_en & fft_valid & (fft_index == 4'd0);
  assign next_even = !started | hop_odd;
  assign next_low  = (started & hop_odd) ? dsn[5:0] + 6'd1 : dsn[5:0];

  always_comb begin
    next_config  = 1'b0;
    next_carrier = 3'd0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (next_low == 6'(SLOT * c)) begin
        next_config  = next_even;
        next_carrier = 3'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      hop_odd        <= 1'b0;
      step           <= STEP_IDLE;
      config_hop     <= 1'b0;
      config_carrier <= 3'd0;
    end else if (capture_en) begin
      if (hop_start) begin
        started        <= 1'b1;
        hop_odd        <= started & !hop_odd;
        step           <= 7'd0;
        config_hop     <= next_config;
        config_carrier <= next_carrier;
      end else if (step != STEP_IDLE) begin
        step <= step + 7'd1;
      end
    end
  end

  logic dsn_clk;

  nwl_clock_gate u_dsn_gate (
    .clk         (clk),
    .enable      (!rst_n_sync | (capture_en & hop_start & started & hop_odd)),
    .test_enable (scan_en),
    .gclk        (dsn_clk)
  );

  always_ff @(posedge dsn_clk) begin
    if (!rst_n_sync)
      dsn <= 24'd0;
    else
      dsn <= dsn + 24'd1;
  end

  // a hop may start in the cycle of the last step, whose actions still belong to the hop before
  always_ff @(posedge clk) begin
    if (rst_n & capture_en & hop_start)
      assert (step == STEP_LAST || step == STEP_IDLE)
      else $error("mixer: hop started before the last one was done");
  end

  // configuration snapshot, taken as the hop starts
  logic        snap_enable;
  logic [3:0]  snap_bin;
  logic [15:0] snap_freq;
  logic        snap_toggle;
  logic        snap_clk;

  nwl_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (capture_en & hop_start & next_config),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_enable <= cfg_enable[next_carrier];
    snap_bin    <= cfg_bin[next_carrier];
    snap_freq   <= cfg_freq[next_carrier];
    snap_toggle <= cfg_toggle[next_carrier];
  end

  // context port requests
  logic [2:0]  read_carrier;
  logic [2:0]  issue_carrier;
  logic [2:0]  write_carrier;
  logic [2:0]  even_carrier;
  logic        read_freq;
  logic        read_phase;
  logic        issue_step;
  logic        write_phase;
  logic        read_even;
  logic        write_even;
  logic [7:0]  active;
  logic [63:0] phase_word;
  logic [31:0] rot_data;

  function automatic logic in_window(input logic [6:0] now, input logic [6:0] first,
                                     input logic [6:0] span);
    return (now >= first) && (now < first + span) && (now[1:0] == first[1:0]);
  endfunction

  assign read_carrier  = 3'((step - STEP_PHASE_READ) >> 2);
  assign issue_carrier = 3'((step - STEP_ISSUE) >> 2);
  assign write_carrier = 3'((step - STEP_PHASE_WRITE) >> 2);
  assign even_carrier  = hop_odd ? 3'((step - STEP_EVEN_READ) >> 2) : 3'((step - STEP_EVEN_WRITE) >> 2);

  assign read_freq   = config_hop & (step == STEP_FREQ_READ);
  assign read_phase  = in_window(step, STEP_PHASE_READ, STEP_SPAN) & active[read_carrier];
  assign issue_step  = in_window(step, STEP_ISSUE, STEP_SPAN);
  assign write_phase = in_window(step, STEP_PHASE_WRITE, STEP_SPAN) & active[write_carrier];
  assign read_even   = hop_odd & in_window(step, STEP_EVEN_READ, STEP_SPAN) & active[even_carrier];
  assign write_even  = !hop_odd & in_window(step, STEP_EVEN_WRITE, STEP_SPAN) & active[even_carrier];

  assign mix_ctx_men = read_freq | read_phase | write_phase | read_even | write_even;
  assign mix_ctx_wen = write_phase | write_even;

  always_comb begin
    if (read_freq)
      mix_ctx_addr = {config_carrier, 3'd2};
    else if (read_phase)
      mix_ctx_addr = {read_carrier, 3'd0};
    else if (write_phase)
      mix_ctx_addr = {write_carrier, 3'd0};
    else
      mix_ctx_addr = {even_carrier, 3'd1};
  end

  assign mix_ctx_din = write_even ? {32'd0, rot_data} : phase_word;

  // frequency of the configuration carrier with the loop's offset
  logic [23:0] loop_freq;
  logic        loop_offset_valid;
  logic        loop_freq_clk;

  assign loop_offset_valid = loop_ctx_valid[config_carrier];

  nwl_clock_gate u_loop_freq_gate (
    .clk         (clk),
    .enable      (capture_en & config_hop & (step == STEP_FREQ_TAKE)),
    .test_enable (scan_en),
    .gclk        (loop_freq_clk)
  );

  always_ff @(posedge loop_freq_clk) begin
    loop_freq <= {snap_freq, 8'd0} + (loop_offset_valid ? ctx_rdata[23:0] : 24'd0);
  end

  // carrier state
  logic [7:0]       toggle_seen;
  logic [7:0]       first_pending;
  logic [7:0][3:0]  active_bin;
  logic [7:0][3:0]  epoch;

  logic        issue_config;
  logic        change;
  logic        epoch_start;
  logic        issue_active;
  logic [23:0] phase_used;
  logic [23:0] freq_now;
  logic [15:0] cfg_freq_now;

  assign issue_config = issue_step & config_hop & (issue_carrier == config_carrier);
  assign change       = (snap_toggle != toggle_seen[issue_carrier])
                      | (snap_enable != active[issue_carrier])
                      | (active[issue_carrier]
                         & ((snap_bin != active_bin[issue_carrier])
                            | (snap_freq != ctx_rdata[63:48])));
  assign epoch_start  = issue_config & change & snap_enable;
  assign issue_active = issue_step & (issue_config ? snap_enable : active[issue_carrier]);
  assign phase_used   = epoch_start ? 24'd0 : ctx_rdata[23:0];

  always_comb begin
    if (!issue_config) begin
      freq_now     = ctx_rdata[47:24];
      cfg_freq_now = ctx_rdata[63:48];
    end else begin
      freq_now     = change ? {snap_freq, 8'd0} : loop_freq;
      cfg_freq_now = snap_freq;
    end
  end

  logic word_clk;

  nwl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture_en & issue_active),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    phase_word <= {cfg_freq_now, freq_now, phase_used + freq_now};
  end

  logic carrier_clk;

  nwl_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (capture_en & issue_config),
    .test_enable (scan_en),
    .gclk        (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 8'd0;
      active_bin  <= '0;
    end else begin
      active_bin[issue_carrier]  <= snap_bin;
      if (change)
        active[issue_carrier] <= snap_enable;
    end
  end

  // the register file reads the toggles taken, so they clear on the clock
  logic [7:0] toggle_next;
  logic       toggle_clk;

  always_comb begin
    toggle_next = toggle_seen;
    if (capture_en & issue_config)
      toggle_next[issue_carrier] = snap_toggle;
  end

  nwl_clock_gate u_toggle_gate (
    .clk         (clk),
    .enable      (!rst_n_sync | (capture_en & issue_config)),
    .test_enable (scan_en),
    .gclk        (toggle_clk)
  );

  always_ff @(posedge toggle_clk) begin
    if (!rst_n_sync)
      toggle_seen <= 8'd0;
    else
      toggle_seen <= toggle_next;
  end

  assign cfg_toggle_seen = toggle_next;

  logic epoch_clk;

  nwl_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (!rst_n_sync | (capture_en & issue_config & change)),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n_sync)
      epoch <= '0;
    else
      epoch[issue_carrier] <= epoch[issue_carrier] + 4'd1;
  end

  assign carrier_active = active;
  assign carrier_epoch  = epoch;

  // held bins, one per carrier
  logic [31:0] bin_hold [NUM_CARRIERS];

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_hold
    logic [3:0]  select;
    logic        hold_clk;
    logic [31:0] hold_q;

    assign select = (config_hop && config_carrier == 3'(c)) ? snap_bin : active_bin[c];

    nwl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_en & bin_valid_q & (bin_index_q == select)),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= bin_data_q;
    end

    assign bin_hold[c] = hold_q;
  end

  // rotation
  logic       rot_valid;
  logic [2:0] rot_carrier;

  nwl_cordic u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture_en (capture_en),
    .in_valid   (issue_active),
    .in_tag     (issue_carrier),
    .in_data    (bin_hold[issue_carrier]),
    .in_phase   (phase_used),
    .out_valid  (rot_valid),
    .out_tag    (rot_carrier),
    .out_data   (rot_data)
  );

  // decimation by two
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign sum_i = 17'(signed'(ctx_rdata[15:0])) + 17'(signed'(rot_data[15:0])) + 17'sd1;
  assign sum_q = 17'(signed'(ctx_rdata[31:16])) + 17'(signed'(rot_data[31:16])) + 17'sd1;

  logic out_clk;

  nwl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (capture_en & rot_valid & hop_odd),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mix_carrier <= rot_carrier;
    mix_data    <= {sum_q[16:1], sum_i[16:1]};
    mix_dsn     <= dsn;
    mix_first   <= first_pending[rot_carrier];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mix_valid <= 1'b0;
    else if (capture_en)
      mix_valid <= rot_valid & hop_odd;
  end

  // slot point strobe, with the last carrier's beat whether or not that carrier is active
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mix_slot <= 1'b0;
    else if (capture_en)
      mix_slot <= hop_odd & (step == STEP_SLOT);
  end

  // first sample of an epoch
  logic first_clk;

  nwl_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_en & ((rot_valid & hop_odd) | (issue_config & change))),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 8'd0;
    end else begin
      if (rot_valid & hop_odd)
        first_pending[rot_carrier] <= 1'b0;
      if (issue_config & change)
        first_pending[issue_carrier] <= snap_enable;
    end
  end

endmodule
