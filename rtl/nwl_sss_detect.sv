module nwl_sss_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_en,
  input  logic        start,
  input  logic        clear,
  input  logic [1:0]  nid2,
  input  logic [63:0] read_data,
  output logic        mem_valid,
  output logic        mem_write,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_data,
  output logic        done,
  output logic        found,
  output logic [7:0]  nid1,
  output logic        subframe,
  output logic [8:0]  metric
);

  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM,
    EQUALIZE,
    CORRELATE,
    SEARCH,
    DIVIDE,
    FINISHED
  } phase_t;

  typedef enum logic [1:0] {
    ACC_HOLD,
    ACC_LOAD,
    ACC_ADD,
    ACC_SUB
  } acc_mode_t;

  localparam logic [4:0] TRANSFORM_LAST = 5'd17;
  localparam logic [4:0] EQUALIZE_LAST = 5'd18;

  phase_t      phase;
  logic [2:0]  stage;
  logic [5:0]  item;
  logic [4:0]  step;
  logic        parity;
  logic        issuing;
  logic [4:0]  issue_m;
  logic [4:0]  issue_k;
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_negative;
  logic [2:0]  pipe_first;
  logic [2:0]  pipe_last;
  logic [4:0]  result_m;
  logic [7:0]  search_index;
  logic        search_valid;
  logic [3:0]  divide_step;

  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic [63:0]        hold;
  logic signed [16:0] diff_sss_re;
  logic signed [16:0] diff_sss_im;
  logic signed [16:0] diff_pss_re;
  logic signed [16:0] diff_pss_im;
  logic signed [16:0] op_x;
  logic signed [15:0] op_y;
  acc_mode_t          op_mode;
  logic signed [16:0] op_x_q;
  logic signed [15:0] op_y_q;
  acc_mode_t          op_mode_q;
  logic signed [25:0] prod_low;
  logic signed [24:0] prod_high;
  acc_mode_t          prod_mode;
  logic signed [32:0] prod;
  acc_mode_t          acc_mode;
  logic signed [33:0] acc;
  logic signed [15:0] soft_value;
  logic signed [15:0] soft_out;
  logic [14:0]        magnitude;
  logic [4:0]         shift;
  logic [20:0]        total;
  logic signed [20:0] even_value;
  logic [4:0]         even_m;
  logic signed [20:0] odd_value;
  logic [4:0]         odd_m;
  logic [4:0]         table_m0_q;
  logic [4:0]         table_m1_q;
  logic [7:0]         search_index_q;

  function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767)
      return 16'sh7FFF;
    if (value < -36'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // subcarrier n (frequency -31..-1, 1..31) to the transform's output address
  function automatic logic [5:0] subcarrier_address(input logic [5:0] n);
    logic [5:0] bin;
    bin = (n <= 6'd30) ? n + 6'd33 : n - 6'd30;
    return bit_reverse(bin);
  endfunction

  function automatic logic [4:0] mod31(input logic [5:0] value);
    return (value >= 6'd31) ? 5'(value - 6'd31) : value[4:0];
  endfunction

  function automatic logic [14:0] ones_magnitude(input logic [15:0] value);
    return value[15] ? ~value[14:0] : value[14:0];
  endfunction

  logic running;
  assign running = (phase != IDLE) && (phase != FINISHED);
  assign done = (phase == FINISHED);

  // butterfly addresses and twiddle
  logic [4:0] span_mask;
  logic [4:0] item_high;
  logic [5:0] addr_a;
  logic [5:0] addr_b;
  logic [4:0] twiddle_index;

  assign span_mask = 5'h1F >> stage;
  assign item_high = item[4:0] >> (3'd5 - stage);
  assign addr_a = ({1'b0, item_high} << (3'd6 - stage)) | {1'b0, item[4:0] & span_mask};
  assign addr_b = addr_a | ({1'b0, span_mask} + 6'd1);
  assign twiddle_index = (item[4:0] & span_mask) << stage;

  logic signed [15:0] rom_twiddle_re;
  logic signed [15:0] rom_twiddle_im;
  logic signed [15:0] rom_coeff_re;
  logic signed [15:0] rom_coeff_im;

  nwl_sss_twiddle u_twiddle (
    .index      (twiddle_index),
    .twiddle_re (rom_twiddle_re),
    .twiddle_im (rom_twiddle_im)
  );

  nwl_sss_coeff u_coeff (
    .nid2     (nid2),
    .index    (item),
    .coeff_re (rom_coeff_re),
    .coeff_im (rom_coeff_im)
  );

  // scrambling sequences
  logic [4:0] s_index;
  logic [4:0] c_index;
  logic [4:0] z_index;
  logic       s_negative;
  logic       c_negative;
  logic       z_negative;

  assign s_index = mod31({1'b0, issue_k} + {1'b0, issue_m});
  assign c_index = mod31({1'b0, item[5:1]} + {4'd0, nid2} + (item[0] ? 6'd3 : 6'd0));
  assign z_index = mod31({1'b0, issue_k} + {3'd0, even_m[2:0]});

  nwl_sss_sequence u_sequence (
    .s_index    (s_index),
    .c_index    (c_index),
    .z_index    (z_index),
    .s_negative (s_negative),
    .c_negative (c_negative),
    .z_negative (z_negative)
  );

  logic [4:0] table_m0;
  logic [4:0] table_m1;

  nwl_sss_index u_index (
    .nid1 (search_index),
    .m0   (table_m0),
    .m1   (table_m1)
  );

  // halved sums; (a + b + 1) / 2 of two 16-bit values always fits 16 bits
  logic signed [15:0] a_field [4];
  logic signed [15:0] b_field [4];
  logic signed [16:0] sum_wide [4];
  logic [63:0]        sum_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      a_field[i] = hold[16*i +: 16];
      b_field[i] = read_data[16*i +: 16];
      sum_wide[i] = 17'(a_field[i]) + 17'(b_field[i]) + 17'sd1;
    end
  end

  assign sum_word = {sum_wide[3][16:1], sum_wide[2][16:1], sum_wide[1][16:1], sum_wide[0][16:1]};

  logic [14:0] sum_magnitude;
  logic [14:0] hold_magnitude;

  assign sum_magnitude = ones_magnitude(sum_word[15:0]) | ones_magnitude(sum_word[31:16])
                       | ones_magnitude(sum_word[47:32]) | ones_magnitude(sum_word[63:48]);
  assign hold_magnitude = ones_magnitude(hold[15:0]) | ones_magnitude(hold[31:16])
                        | ones_magnitude(hold[47:32]) | ones_magnitude(hold[63:48]);

  // rounding of the accumulated products
  logic signed [15:0] round15;
  logic signed [15:0] round14;
  logic signed [33:0] round_half;
  logic signed [15:0] shifted;

  assign round15 = saturate16((36'(acc) + 36'sd16384) >>> 15);
  assign round14 = saturate16((36'(acc) + 36'sd8192) >>> 14);
  assign round_half = (shift == 5'd0) ? 34'sd0 : 34'sd1 <<< (shift - 5'd1);
  assign shifted = saturate16(36'(acc) >>> shift);

  logic [16:0] soft_magnitude;
  assign soft_magnitude = soft_out[15] ? 17'(-18'(soft_out)) : 17'(soft_out);

  // equalizer shift from the transform's output magnitude
  logic [4:0] magnitude_bits;

  always_comb begin
    magnitude_bits = 5'd0;
    for (int i = 0; i < 15; i++) begin
      if (magnitude[i])
        magnitude_bits = 5'(i + 1);
    end
  end

  logic [5:0] shift_wide;
  assign shift_wide = {magnitude_bits, 1'b0};

  // correlation term
  logic signed [20:0] term;
  logic signed [20:0] corr_sum;
  logic signed [20:0] corr_best;

  assign term = pipe_negative[2] ? -21'(signed'(read_data[15:0])) : 21'(signed'(read_data[15:0]));
  assign corr_sum = (pipe_first[2] ? 21'sd0 : acc[20:0]) + term;
  assign corr_best = parity ? odd_value : even_value;

  // metric division by shift and subtract
  logic [21:0]        agree;
  logic signed [33:0] divide_trial;

  assign agree = (even_value[20] ? 22'd0 : 22'(even_value)) + (odd_value[20] ? 22'd0 : 22'(odd_value));
  assign divide_trial = acc - signed'({4'd0, total, 9'd0});

  // memory commands
  always_comb begin
    mem_valid = 1'b0;
    mem_write = 1'b0;
    mem_addr = 6'd0;
    mem_data = sum_word;
    case (phase)
      TRANSFORM: begin
        if (step == 5'd0) begin
          mem_valid = 1'b1;
          mem_addr = addr_a;
        end
        if (step == 5'd1) begin
          mem_valid = 1'b1;
          mem_addr = addr_b;
        end
        if (step == 5'd4) begin
          mem_valid = 1'b1;
          mem_write = 1'b1;
          mem_addr = addr_a;
        end
        if (step == TRANSFORM_LAST) begin
          mem_valid = 1'b1;
          mem_write = 1'b1;
          mem_addr = addr_b;
          mem_data = hold;
        end
      end
      EQUALIZE: begin
        if (step == 5'd0) begin
          mem_valid = 1'b1;
          mem_addr = subcarrier_address(item);
        end
        if (step == EQUALIZE_LAST) begin
          mem_valid = 1'b1;
          mem_write = 1'b1;
          mem_addr = subcarrier_address(item);
          mem_data = {48'd0, soft_out};
        end
      end
      CORRELATE: begin
        mem_valid = issuing;
        mem_addr = subcarrier_address({issue_k, parity});
      end
      default: begin
        mem_valid = 1'b0;
      end
    endcase
  end

  // the counters and the datapath load only while the detector starts or runs
  logic dp_clk;

  nwl_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (capture_en & (running | start)),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  // phase and pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pipe_valid <= 3'd0;
      pipe_negative <= 3'd0;
      pipe_first <= 3'd0;
      pipe_last <= 3'd0;
      search_valid <= 1'b0;
    end else if (capture_en) begin
      pipe_valid <= {pipe_valid[1:0], 1'b0};
      pipe_negative <= {pipe_negative[1:0], s_negative ^ (parity & z_negative)};
      pipe_first <= {pipe_first[1:0], issue_k == 5'd0};
      pipe_last <= {pipe_last[1:0], issue_k == 5'd30};
      search_valid <= 1'b0;

      if (clear) begin
        phase <= IDLE;
      end else if (start) begin
        phase <= TRANSFORM;
      end else begin
        case (phase)
          TRANSFORM: begin
            if (step == TRANSFORM_LAST && item == 6'd31 && stage == 3'd5)
              phase <= EQUALIZE;
          end

          EQUALIZE: begin
            if (step == EQUALIZE_LAST && item == 6'd61)
              phase <= CORRELATE;
          end

          CORRELATE: begin
            pipe_valid[0] <= issuing;
            if (pipe_valid[2] && pipe_last[2] && result_m == 5'd30 && parity)
              phase <= SEARCH;
          end

          SEARCH: begin
            search_valid <= 1'b1;
            if (search_index == 8'd167)
              phase <= DIVIDE;
          end

          DIVIDE: begin
            if (!search_valid && (divide_step == 4'd9 || (divide_step == 4'd0 && total == 21'd0)))
              phase <= FINISHED;
          end

          default: begin
            phase <= phase;
          end
        endcase
      end
    end
  end

  // counters
  always_ff @(posedge dp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'd0;
      item <= 6'd0;
      step <= 5'd0;
      parity <= 1'b0;
      issuing <= 1'b0;
      issue_m <= 5'd0;
      issue_k <= 5'd0;
      result_m <= 5'd0;
      search_index <= 8'd0;
      divide_step <= 4'd0;
    end else if (!clear) begin
      if (start) begin
        stage <= 3'd0;
        item <= 6'd0;
        step <= 5'd0;
      end else begin
        case (phase)
          TRANSFORM: begin
            if (step == TRANSFORM_LAST) begin
              step <= 5'd0;
              if (item == 6'd31) begin
                item <= 6'd0;
                if (stage != 3'd5)
                  stage <= stage + 3'd1;
              end else begin
                item <= item + 6'd1;
              end
            end else begin
              step <= step + 5'd1;
            end
          end

          EQUALIZE: begin
            if (step == EQUALIZE_LAST) begin
              step <= 5'd0;
              if (item == 6'd61) begin
                item <= 6'd0;
                parity <= 1'b0;
                issuing <= 1'b1;
                issue_m <= 5'd0;
                issue_k <= 5'd0;
                result_m <= 5'd0;
              end else begin
                item <= item + 6'd1;
              end
            end else begin
              step <= step + 5'd1;
            end
          end

          CORRELATE: begin
            if (issuing) begin
              if (issue_k == 5'd30) begin
                issue_k <= 5'd0;
                if (issue_m == 5'd30)
                  issuing <= 1'b0;
                else
                  issue_m <= issue_m + 5'd1;
              end else begin
                issue_k <= issue_k + 5'd1;
              end
            end
            if (pipe_valid[2] && pipe_last[2]) begin
              result_m <= result_m + 5'd1;
              if (result_m == 5'd30) begin
                result_m <= 5'd0;
                if (parity) begin
                  search_index <= 8'd0;
                end else begin
                  parity <= 1'b1;
                  issuing <= 1'b1;
                  issue_m <= 5'd0;
                  issue_k <= 5'd0;
                end
              end
            end
          end

          SEARCH: begin
            if (search_index != 8'd167)
              search_index <= search_index + 8'd1;
            divide_step <= 4'd0;
          end

          DIVIDE: begin
            if (search_valid)
              divide_step <= 4'd0;
            else if (divide_step != 4'd9 && (divide_step != 4'd0 || total != 21'd0))
              divide_step <= divide_step + 4'd1;
          end
        endcase
      end
    end
  end

  // multiplier operands, each with what the accumulator does with its product
  always_comb begin
    op_mode = ACC_HOLD;
    op_x = diff_sss_re;
    op_y = twiddle_re;
    if (phase == TRANSFORM) begin
      case (step)
        5'd5: begin
          op_x = diff_sss_re;
          op_y = twiddle_re;
          op_mode = ACC_LOAD;
        end
        5'd6: begin
          op_x = diff_sss_im;
          op_y = twiddle_im;
          op_mode = ACC_SUB;
        end
        5'd7: begin
          op_x = diff_sss_re;
          op_y = twiddle_im;
          op_mode = ACC_LOAD;
        end
        5'd8: begin
          op_x = diff_sss_im;
          op_y = twiddle_re;
          op_mode = ACC_ADD;
        end
        5'd9: begin
          op_x = diff_pss_re;
          op_y = twiddle_re;
          op_mode = ACC_LOAD;
        end
        5'd10: begin
          op_x = diff_pss_im;
          op_y = twiddle_im;
          op_mode = ACC_SUB;
        end
        5'd11: begin
          op_x = diff_pss_re;
          op_y = twiddle_im;
          op_mode = ACC_LOAD;
        end
        5'd12: begin
          op_x = diff_pss_im;
          op_y = twiddle_re;
          op_mode = ACC_ADD;
        end
        default: begin
          op_mode = ACC_HOLD;
        end
      endcase
    end
    if (phase == EQUALIZE) begin
      case (step)
        5'd3: begin
          op_x = 17'(b_field[2]);
          op_y = twiddle_re;
          op_mode = ACC_LOAD;
        end
        5'd4: begin
          op_x = 17'(b_field[3]);
          op_y = twiddle_im;
          op_mode = ACC_SUB;
        end
        5'd5: begin
          op_x = 17'(b_field[2]);
          op_y = twiddle_im;
          op_mode = ACC_LOAD;
        end
        5'd6: begin
          op_x = 17'(b_field[3]);
          op_y = twiddle_re;
          op_mode = ACC_ADD;
        end
        5'd9: begin
          op_x = 17'(b_field[0]);
          op_y = hold[15:0];
          op_mode = ACC_LOAD;
        end
        5'd11: begin
          op_x = 17'(b_field[1]);
          op_y = hold[31:16];
          op_mode = ACC_ADD;
        end
        default: begin
          op_mode = ACC_HOLD;
        end
      endcase
    end
  end

  // datapath
  // registered operands, then two 17x8 halves added in the next stage
  always_ff @(posedge dp_clk) begin
    op_x_q <= op_x;
    op_y_q <= op_y;
    op_mode_q <= op_mode;
    prod_low <= op_x_q * signed'({1'b0, op_y_q[7:0]});
    prod_high <= op_x_q * signed'(op_y_q[15:8]);
    prod_mode <= op_mode_q;
    prod <= (33'(prod_high) <<< 8) + 33'(prod_low);
    acc_mode <= prod_mode;
  end

  always_ff @(posedge dp_clk) begin
    case (acc_mode)
      ACC_LOAD: acc <= 34'(prod);
      ACC_ADD: acc <= acc + 34'(prod);
      ACC_SUB: acc <= acc - 34'(prod);
      default: acc <= acc;
    endcase

    if (start) begin
      magnitude <= 15'd0;
    end else begin
      case (phase)
        TRANSFORM: begin
          case (step)
            5'd0: begin
              twiddle_re <= rom_twiddle_re;
              twiddle_im <= rom_twiddle_im;
            end
            5'd3: begin
              hold <= read_data;
            end
            5'd4: begin
              diff_sss_re <= 17'(a_field[0]) - 17'(b_field[0]);
              diff_sss_im <= 17'(a_field[1]) - 17'(b_field[1]);
              diff_pss_re <= 17'(a_field[2]) - 17'(b_field[2]);
              diff_pss_im <= 17'(a_field[3]) - 17'(b_field[3]);
              if (stage == 3'd5)
                magnitude <= magnitude | sum_magnitude;
            end
            5'd10: begin
              hold[15:0] <= round15;
            end
            5'd12: begin
              hold[31:16] <= round15;
            end
            5'd14: begin
              hold[47:32] <= round15;
            end
            5'd16: begin
              hold[63:48] <= round15;
            end
            TRANSFORM_LAST: begin
              if (stage == 3'd5)
                magnitude <= magnitude | hold_magnitude;
            end
            default: begin
              hold <= hold;
            end
          endcase
        end

        EQUALIZE: begin
          case (step)
            5'd0: begin
              twiddle_re <= rom_coeff_re;
              twiddle_im <= rom_coeff_im;
              if (item == 6'd0) begin
                shift <= (shift_wide > 6'd13) ? 5'(shift_wide - 6'd13) : 5'd0;
                total <= 21'd0;
              end
            end
            5'd8: begin
              hold[15:0] <= round14;
            end
            5'd10: begin
              hold[31:16] <= round14;
            end
            5'd15: begin
              acc <= acc + round_half;
            end
            5'd16: begin
              soft_value <= shifted;
            end
            5'd17: begin
              soft_out <= c_negative ? saturate16(-36'(soft_value)) : soft_value;
            end
            EQUALIZE_LAST: begin
              total <= total + {4'd0, soft_magnitude};
            end
            default: begin
              hold <= hold;
            end
          endcase
        end

        CORRELATE: begin
          if (pipe_valid[2]) begin
            acc <= 34'(corr_sum);
            if (pipe_last[2] && (result_m == 5'd0 || corr_sum > corr_best)) begin
              if (parity) begin
                odd_value <= corr_sum;
                odd_m <= result_m;
              end else begin
                even_value <= corr_sum;
                even_m <= result_m;
              end
            end
          end
        end

        SEARCH: begin
          table_m0_q <= table_m0;
          table_m1_q <= table_m1;
          search_index_q <= search_index;
          if (search_index == 8'd0)
            found <= 1'b0;
        end

        DIVIDE: begin
          if (search_valid) begin
            acc <= 34'(agree);
            metric <= 9'd0;
          end else if (divide_step == 4'd0) begin
            acc <= (acc <<< 9) + 34'(total);
            metric <= 9'd0;
          end else begin
            acc <= (divide_trial[33] ? acc : divide_trial) <<< 1;
            metric <= {metric[7:0], ~divide_trial[33]};
          end
        end

        default: begin
          hold <= hold;
        end
      endcase
    end

    // table matches are taken one cycle behind the table read
    if (search_valid) begin
      if (table_m0_q == even_m && table_m1_q == odd_m) begin
        found <= 1'b1;
        nid1 <= search_index_q;
        subframe <= 1'b0;
      end
      if (table_m0_q == odd_m && table_m1_q == even_m) begin
        found <= 1'b1;
        nid1 <= search_index_q;
        subframe <= 1'b1;
      end
    end
  end

endmodule
