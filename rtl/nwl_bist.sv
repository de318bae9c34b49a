module nwl_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_half,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [31:0] bist_rdata,

  output logic        bist_active,
  output logic        mem_hold,

  output logic        mem_bist_en,
  output logic        mem_bist_wen,
  output logic        mem_bist_ren,
  output logic [7:0]  mem_bist_addr,
  output logic [31:0] mem_bist_din,
  output logic [63:0] wide_bist_din,
  output logic [63:0] wide_bist_bm,
  output logic [1:0]  hist_bist_a_men,
  output logic [1:0]  hist_bist_b_men,
  output logic [3:0]  cbuf_bist_men,
  output logic        ctx_bist_men,
  output logic        sss_bist_men,

  input  logic [31:0] hist0_a_dout,
  input  logic [31:0] hist0_b_dout,
  input  logic [31:0] hist1_a_dout,
  input  logic [31:0] hist1_b_dout,
  input  logic [31:0] cbuf0_dout,
  input  logic [31:0] cbuf1_dout,
  input  logic [31:0] cbuf2_dout,
  input  logic [31:0] cbuf3_dout,
  input  logic [63:0] ctx_dout,
  input  logic [63:0] sss_dout
);

  // port registers
  logic        en_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [3:0]  sel_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q  <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end
    else begin
      en_q  <= bist_en;
      men_q <= bist_men;
      wen_q <= bist_wen;
      ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    sel_q   <= bist_sel;
    addr_q  <= bist_addr;
    wdata_q <= bist_wdata;
    half_q  <= bist_half;
  end

  // entry and exit sequence; a reset in BIST mode clears the accesses at
  // once but the macros' BIST enable only at the synchronous copy, and the
  // hold one edge after that, so that no access lies next to its change
  typedef enum logic [2:0] {
    IDLE,
    HOLD_IN,
    GUARD_IN,
    ACTIVE,
    GUARD_OUT,
    HOLD_OUT
  } state_t;

  state_t state;
  logic   wait_count;
  logic   hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state       <= IDLE;
      wait_count  <= 1'b0;
      hold_q      <= mem_bist_en;
      mem_bist_en <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          hold_q <= en_q;
          if (en_q) begin
            state      <= HOLD_IN;
            wait_count <= 1'b1;
          end
        end
        HOLD_IN: begin
          wait_count <= 1'b0;
          if (!wait_count) begin
            state       <= GUARD_IN;
            mem_bist_en <= 1'b1;
          end
        end
        GUARD_IN: begin
          state <= ACTIVE;
        end
        ACTIVE: begin
          if (!en_q) begin
            state      <= GUARD_OUT;
            wait_count <= 1'b1;
          end
        end
        GUARD_OUT: begin
          wait_count <= 1'b0;
          if (!wait_count) begin
            state       <= HOLD_OUT;
            wait_count  <= 1'b1;
            mem_bist_en <= 1'b0;
          end
        end
        HOLD_OUT: begin
          wait_count <= 1'b0;
          if (!wait_count) begin
            state  <= IDLE;
            hold_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_active = hold_q;
  assign mem_hold    = hold_q;

  // access registers, at most one access every second cycle
  logic       allowed;
  logic       issue;
  logic       issued_q;
  logic [7:0] select;
  logic       access_clk;

  assign allowed = (state == ACTIVE) & en_q & men_q & (wen_q | ren_q) & ~issued_q;

  always_comb begin
    select = 8'd0;
    if (!sel_q[3])
      select[sel_q[2:0]] = 1'b1;
  end

  assign issue = allowed & ~sel_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_bist_a_men <= 2'b00;
      hist_bist_b_men <= 2'b00;
      cbuf_bist_men   <= 4'b0000;
      ctx_bist_men    <= 1'b0;
      sss_bist_men    <= 1'b0;
      mem_bist_wen    <= 1'b0;
      mem_bist_ren    <= 1'b0;
      issued_q        <= 1'b0;
    end
    else begin
      issued_q        <= issue;
      hist_bist_a_men <= {2{issue & ~half_q}} & select[1:0];
      hist_bist_b_men <= {2{issue & half_q}} & select[1:0];
      cbuf_bist_men   <= {4{issue}} & select[5:2];
      ctx_bist_men    <= issue & select[6];
      sss_bist_men    <= issue & select[7];
      mem_bist_wen    <= issue & wen_q;
      mem_bist_ren    <= issue & ren_q;
    end
  end

  nwl_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  logic half_access;

  always_ff @(posedge access_clk) begin
    mem_bist_addr <= addr_q;
    mem_bist_din  <= wdata_q;
    half_access   <= half_q;
  end

  assign wide_bist_din = {mem_bist_din, mem_bist_din};
  assign wide_bist_bm  = {{32{half_access}}, {32{~half_access}}};

  // read data, two cycles after the access
  logic       read_q;
  logic [3:0] source_q;
  logic       capture_q;
  logic       capture_late_q;
  logic [3:0] capture_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q         <= 1'b0;
      capture_q      <= 1'b0;
      capture_late_q <= 1'b0;
    end
    else begin
      read_q         <= issue & ren_q;
      capture_q      <= read_q;
      capture_late_q <= capture_q;
    end
  end

  logic source_clk;

  always_ff @(posedge access_clk) begin
    source_q <= {sel_q[2:0], half_q};
  end

  nwl_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (source_clk)
  );

  always_ff @(posedge source_clk) begin
    capture_source <= source_q;
  end

  logic [31:0] read_data;

  always_comb begin
    case (capture_source)
      4'b0000: read_data = hist0_a_dout;
      4'b0001: read_data = hist0_b_dout;
      4'b0010: read_data = hist1_a_dout;
      4'b0011: read_data = hist1_b_dout;
      4'b0100: read_data = cbuf0_dout;
      4'b0101: read_data = cbuf0_dout;
      4'b0110: read_data = cbuf1_dout;
      4'b0111: read_data = cbuf1_dout;
      4'b1000: read_data = cbuf2_dout;
      4'b1001: read_data = cbuf2_dout;
      4'b1010: read_data = cbuf3_dout;
      4'b1011: read_data = cbuf3_dout;
      4'b1100: read_data = ctx_dout[31:0];
      4'b1101: read_data = ctx_dout[63:32];
      4'b1110: read_data = sss_dout[31:0];
      default: read_data = sss_dout[63:32];
    endcase
  end

  // the macro outputs cross the die to this mux, so the capture waits a
  // second cycle; accesses two cycles apart keep the outputs steady for it,
  // which is what makes this a two-cycle path
  logic rdata_clk;

  nwl_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (capture_late_q),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      bist_rdata <= 32'd0;
    else
      bist_rdata <= read_data;
  end

  // no access of either kind on the edges around a BIST enable change
  logic any_bist_men;
  logic any_bist_men_q;
  logic mem_bist_en_q;

  assign any_bist_men = (|hist_bist_a_men) | (|hist_bist_b_men) | (|cbuf_bist_men)
                      | ctx_bist_men | sss_bist_men;

  always_ff @(posedge clk) begin
    any_bist_men_q <= any_bist_men;
    mem_bist_en_q  <= mem_bist_en;
  end

  always_ff @(posedge clk) begin
    if (mem_bist_en != mem_bist_en_q)
      assert (hold_q && !any_bist_men && !any_bist_men_q);
  end

  // two-cycle read path: no memory is accessed on the edge between the read
  // and the capture, so the selected output holds for both cycles
  always_ff @(posedge clk) begin
    if (capture_q)
      assert (mem_hold && !any_bist_men);
  end

endmodule
