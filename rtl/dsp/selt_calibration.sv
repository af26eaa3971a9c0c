// ------------------------------------------------------------------
// selt_calibration.sv - open-short-load correction of one tone
// ------------------------------------------------------------------
module selt_calibration #(
  parameter int GAMMA_FRAC = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // configuration
  input  logic [6:0]         cfg_den_floor,
  input  logic [4:0]         open_log2,
  input  logic [4:0]         short_log2,
  input  logic [4:0]         load_log2,
  input  logic [4:0]         meas_log2,

  // tone sums in
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [9:0]         in_tone,
  input  logic [71:0]        in_open,
  input  logic [71:0]        in_short,
  input  logic [71:0]        in_load,
  input  logic [71:0]        in_meas,

  // Gamma out
  output logic               out_valid,
  output logic [9:0]         out_tone,
  output logic signed [17:0] out_gamma_re,
  output logic signed [17:0] out_gamma_im,
  output logic               out_masked,
  output logic               out_num_saturated,
  output logic               out_gamma_saturated
);

  localparam int NORM_W     = 34;
  localparam int DIFF_W     = 35;
  localparam int OPERAND_W  = 35;
  localparam int ACC_W      = 72;
  localparam int DEN_LIMIT  = (1 << 17) - 1;
  localparam int DIVIDEND_W = 53 + GAMMA_FRAC;
  localparam int DIVISOR_W  = 35;

  localparam logic signed [ACC_W-1:0] NUM_LIMIT = (ACC_W'(1) <<< 35) - ACC_W'(1);

  typedef enum logic [3:0] {
    IDLE, NORMALIZE, DIFFERENCE, PRODUCTS, CHECK, SHIFT, SATURATE, DIVIDE, WAIT_DIVIDE, OUTPUT
  } state_t;

  state_t state;

  // ----------------------------------------------------------------
  // Input and normalization
  // ----------------------------------------------------------------
  // The four standards rotate through one pair of shifters, one per
  // cycle, instead of eight shifters side by side.
  logic [71:0]              raw [4];
  logic [4:0]               raw_log2 [4];
  logic [1:0]               load_count;
  logic signed [NORM_W-1:0] norm_re [4];
  logic signed [NORM_W-1:0] norm_im [4];
  logic [4:0]               shift_left;
  logic [9:0]               tone;

  assign shift_left = raw_log2[0] >= 5'd16 ? 5'd0 : 5'd16 - raw_log2[0];

  always_ff @(posedge clk) begin
    if (state == IDLE && in_valid) begin
      raw[0]      <= in_open;
      raw[1]      <= in_short;
      raw[2]      <= in_load;
      raw[3]      <= in_meas;
      raw_log2[0] <= open_log2;
      raw_log2[1] <= short_log2;
      raw_log2[2] <= load_log2;
      raw_log2[3] <= meas_log2;
      tone        <= in_tone;
    end else if (state == NORMALIZE) begin
      for (int j = 0; j < 3; j++) begin
        raw[j]      <= raw[j+1];
        raw_log2[j] <= raw_log2[j+1];
      end
      for (int j = 0; j < 3; j++) begin
        norm_re[j] <= norm_re[j+1];
        norm_im[j] <= norm_im[j+1];
      end
      norm_re[3] <= NORM_W'(raw[0][71:36] << shift_left);
      norm_im[3] <= NORM_W'(raw[0][35:0] << shift_left);
    end
  end

  // differences to the load
  logic signed [DIFF_W-1:0] d_re, d_im, a_re, a_im, b_re, b_im;

  always_ff @(posedge clk)
    if (state == DIFFERENCE) begin
      d_re <= DIFF_W'(norm_re[3]) - DIFF_W'(norm_re[2]);
      d_im <= DIFF_W'(norm_im[3]) - DIFF_W'(norm_im[2]);
      a_re <= DIFF_W'(norm_re[0]) - DIFF_W'(norm_re[2]);
      a_im <= DIFF_W'(norm_im[0]) - DIFF_W'(norm_im[2]);
      b_re <= DIFF_W'(norm_re[1]) - DIFF_W'(norm_re[2]);
      b_im <= DIFF_W'(norm_im[1]) - DIFF_W'(norm_im[2]);
    end

  // ----------------------------------------------------------------
  // Product program
  // ----------------------------------------------------------------
  // Steps 0 to 11 build num = DA - DB and den = DA + DB - 2AB from the
  // twelve real products. Steps 12 to 21 form num_k * conj(den_k) and
  // |den_k|^2, with num_k split into its upper 19 and lower 17 bits so
  // that every operand fits the 35-bit multiplier.
  typedef struct packed {
    logic [3:0] sel_a;
    logic [2:0] sel_b;
    logic [1:0] num_op;
    logic       num_im;
    logic       num_shift;
    logic [1:0] den_op;
    logic       den_im;
    logic       den_double;
  } step_t;

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] ADD  = 2'd1;
  localparam logic [1:0] SUB  = 2'd2;

  localparam logic [3:0] A_D_RE     = 4'd0;
  localparam logic [3:0] A_D_IM     = 4'd1;
  localparam logic [3:0] A_A_RE     = 4'd2;
  localparam logic [3:0] A_A_IM     = 4'd3;
  localparam logic [3:0] A_NK_RE_HI = 4'd4;
  localparam logic [3:0] A_NK_RE_LO = 4'd5;
  localparam logic [3:0] A_NK_IM_HI = 4'd6;
  localparam logic [3:0] A_NK_IM_LO = 4'd7;
  localparam logic [3:0] A_DK_RE    = 4'd8;
  localparam logic [3:0] A_DK_IM    = 4'd9;

  localparam logic [2:0] B_A_RE  = 3'd0;
  localparam logic [2:0] B_A_IM  = 3'd1;
  localparam logic [2:0] B_B_RE  = 3'd2;
  localparam logic [2:0] B_B_IM  = 3'd3;
  localparam logic [2:0] B_DK_RE = 3'd4;
  localparam logic [2:0] B_DK_IM = 3'd5;

  localparam int PHASE1_LAST = 11;
  localparam int PHASE2_LAST = 21;
  localparam int DRAIN       = 5;

  function automatic step_t program_step(input logic [4:0] index);
    case (index)
      //                   a           b        num   im    <<17  den   im    x2
      5'd0:    return '{A_D_RE,     B_A_RE,  ADD,  1'b0, 1'b0, ADD,  1'b0, 1'b0};
      5'd1:    return '{A_D_IM,     B_A_IM,  SUB,  1'b0, 1'b0, SUB,  1'b0, 1'b0};
      5'd2:    return '{A_D_RE,     B_A_IM,  ADD,  1'b1, 1'b0, ADD,  1'b1, 1'b0};
      5'd3:    return '{A_D_IM,     B_A_RE,  ADD,  1'b1, 1'b0, ADD,  1'b1, 1'b0};
      5'd4:    return '{A_D_RE,     B_B_RE,  SUB,  1'b0, 1'b0, ADD,  1'b0, 1'b0};
      5'd5:    return '{A_D_IM,     B_B_IM,  ADD,  1'b0, 1'b0, SUB,  1'b0, 1'b0};
      5'd6:    return '{A_D_RE,     B_B_IM,  SUB,  1'b1, 1'b0, ADD,  1'b1, 1'b0};
      5'd7:    return '{A_D_IM,     B_B_RE,  SUB,  1'b1, 1'b0, ADD,  1'b1, 1'b0};
      5'd8:    return '{A_A_RE,     B_B_RE,  NONE, 1'b0, 1'b0, SUB,  1'b0, 1'b1};
      5'd9:    return '{A_A_IM,     B_B_IM,  NONE, 1'b0, 1'b0, ADD,  1'b0, 1'b1};
      5'd10:   return '{A_A_RE,     B_B_IM,  NONE, 1'b0, 1'b0, SUB,  1'b1, 1'b1};
      5'd11:   return '{A_A_IM,     B_B_RE,  NONE, 1'b0, 1'b0, SUB,  1'b1, 1'b1};
      5'd12:   return '{A_NK_RE_HI, B_DK_RE, ADD,  1'b0, 1'b1, NONE, 1'b0, 1'b0};
      5'd13:   return '{A_NK_RE_LO, B_DK_RE, ADD,  1'b0, 1'b0, NONE, 1'b0, 1'b0};
      5'd14:   return '{A_NK_IM_HI, B_DK_IM, ADD,  1'b0, 1'b1, NONE, 1'b0, 1'b0};
      5'd15:   return '{A_NK_IM_LO, B_DK_IM, ADD,  1'b0, 1'b0, NONE, 1'b0, 1'b0};
      5'd16:   return '{A_NK_IM_HI, B_DK_RE, ADD,  1'b1, 1'b1, NONE, 1'b0, 1'b0};
      5'd17:   return '{A_NK_IM_LO, B_DK_RE, ADD,  1'b1, 1'b0, NONE, 1'b0, 1'b0};
      5'd18:   return '{A_NK_RE_HI, B_DK_IM, SUB,  1'b1, 1'b1, NONE, 1'b0, 1'b0};
      5'd19:   return '{A_NK_RE_LO, B_DK_IM, SUB,  1'b1, 1'b0, NONE, 1'b0, 1'b0};
      5'd20:   return '{A_DK_RE,    B_DK_RE, NONE, 1'b0, 1'b0, ADD,  1'b0, 1'b0};
      5'd21:   return '{A_DK_IM,    B_DK_IM, NONE, 1'b0, 1'b0, ADD,  1'b0, 1'b0};
      default: return '{A_D_RE,     B_A_RE,  NONE, 1'b0, 1'b0, NONE, 1'b0, 1'b0};
    endcase
  endfunction

  logic [4:0]                  step;
  logic [4:0]                  step_last;
  logic [2:0]                  drain;
  logic                        issuing;
  step_t                       issue;

  logic signed [35:0]          nk_re, nk_im;
  logic signed [17:0]          dk_re, dk_im;

  assign issue = program_step(step);

  // operand select
  logic signed [OPERAND_W-1:0] pick_a, pick_b;

  always_comb begin
    case (issue.sel_a)
      A_D_RE:     pick_a = d_re;
      A_D_IM:     pick_a = d_im;
      A_A_RE:     pick_a = a_re;
      A_A_IM:     pick_a = a_im;
      A_NK_RE_HI: pick_a = OPERAND_W'(nk_re >>> 17);
      A_NK_RE_LO: pick_a = OPERAND_W'({1'b0, nk_re[16:0]});
      A_NK_IM_HI: pick_a = OPERAND_W'(nk_im >>> 17);
      A_NK_IM_LO: pick_a = OPERAND_W'({1'b0, nk_im[16:0]});
      A_DK_RE:    pick_a = OPERAND_W'(dk_re);
      default:    pick_a = OPERAND_W'(dk_im);
    endcase
    case (issue.sel_b)
      B_A_RE:  pick_b = a_re;
      B_A_IM:  pick_b = a_im;
      B_B_RE:  pick_b = b_re;
      B_B_IM:  pick_b = b_im;
      B_DK_RE: pick_b = OPERAND_W'(dk_re);
      default: pick_b = OPERAND_W'(dk_im);
    endcase
  end

  // multiplier pipeline
  // Each partial product is one signed 18 x 18 block with its own output
  // register, and the partial products are summed two cycles later, so
  // the block delay and the 70-bit sum never share a cycle. The operands
  // and the partial products pass one more register each, because the
  // placer puts the blocks far from both the operand selection and the
  // sum, and each of those routes needs a cycle of its own.
  logic signed [OPERAND_W-1:0]   operand_a, operand_b, block_a, block_b;
  logic signed [17:0]            high_a, high_b, low_a, low_b;
  logic signed [35:0]            part_hh, part_hl, part_lh, part_ll;
  logic signed [35:0]            sum_hh, sum_hl, sum_lh, sum_ll;
  logic signed [2*OPERAND_W-1:0] product_hold;
  step_t                         control [5];
  logic [4:0]                    stage_valid;

  assign high_a = block_a[OPERAND_W-1:17];
  assign high_b = block_b[OPERAND_W-1:17];
  assign low_a  = {1'b0, block_a[16:0]};
  assign low_b  = {1'b0, block_b[16:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage_valid <= '0;
    else        stage_valid <= {stage_valid[3:0], issuing};

  always_ff @(posedge clk) begin
    operand_a    <= pick_a;
    operand_b    <= pick_b;
    control[0]   <= issue;
    block_a      <= operand_a;
    block_b      <= operand_b;
    control[1]   <= control[0];
    part_hh      <= high_a * high_b;
    part_hl      <= high_a * low_b;
    part_lh      <= low_a * high_b;
    part_ll      <= low_a * low_b;
    control[2]   <= control[1];
    sum_hh       <= part_hh;
    sum_hl       <= part_hl;
    sum_lh       <= part_lh;
    sum_ll       <= part_ll;
    control[3]   <= control[2];
    product_hold <= ((2*OPERAND_W)'(sum_hh) <<< 34)
                  + (((2*OPERAND_W)'(sum_hl) + (2*OPERAND_W)'(sum_lh)) <<< 17)
                  + (2*OPERAND_W)'(sum_ll);
    control[4]   <= control[3];
  end

  // ----------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------
  logic signed [ACC_W-1:0] num_re, num_im, den_re, den_im;
  logic signed [ACC_W-1:0] num_term, den_term;
  logic                    clear;
  step_t                   apply;

  assign apply    = control[4];
  assign num_term = apply.num_shift ? ACC_W'(product_hold) <<< 17 : ACC_W'(product_hold);
  assign den_term = apply.den_double ? ACC_W'(product_hold) <<< 1 : ACC_W'(product_hold);

  function automatic logic signed [ACC_W-1:0] accumulate(input logic signed [ACC_W-1:0] value,
                                                         input logic signed [ACC_W-1:0] term,
                                                         input logic [1:0]              op);
    case (op)
      ADD:     return value + term;
      SUB:     return value - term;
      default: return value;
    endcase
  endfunction

  // shift search
  // Range tests look at the bits above the limit instead of comparing, so
  // each costs an AND-OR tree rather than a 72-bit carry chain.
  function automatic logic outside(input logic signed [ACC_W-1:0] value);
    logic upper_ones, upper_zeros;
    upper_ones  = &value[ACC_W-1:17];
    upper_zeros = ~|value[ACC_W-1:17];
    return !(upper_ones || upper_zeros) || (upper_ones && value[16:0] == '0);
  endfunction

  function automatic logic beyond36(input logic signed [ACC_W-1:0] value);
    logic upper_ones, upper_zeros;
    upper_ones  = &value[ACC_W-1:35];
    upper_zeros = ~|value[ACC_W-1:35];
    return !(upper_ones || upper_zeros) || (upper_ones && value[34:0] == '0);
  endfunction

  logic wide_shift, single_shift;

  assign wide_shift   = outside(den_re >>> 7) || outside(den_im >>> 7);
  assign single_shift = outside(den_re) || outside(den_im);

  always_ff @(posedge clk)
    if (clear) begin
      num_re <= '0;
      num_im <= '0;
      den_re <= '0;
      den_im <= '0;
    end else if (stage_valid[4]) begin
      if (apply.num_im) num_im <= accumulate(num_im, num_term, apply.num_op);
      else              num_re <= accumulate(num_re, num_term, apply.num_op);
      if (apply.den_im) den_im <= accumulate(den_im, den_term, apply.den_op);
      else              den_re <= accumulate(den_re, den_term, apply.den_op);
    end else if (state == SHIFT) begin
      if (wide_shift) begin
        num_re <= num_re >>> 8;
        num_im <= num_im >>> 8;
        den_re <= den_re >>> 8;
        den_im <= den_im >>> 8;
      end else if (single_shift) begin
        num_re <= num_re >>> 1;
        num_im <= num_im >>> 1;
        den_re <= den_re >>> 1;
        den_im <= den_im >>> 1;
      end
    end

  // ----------------------------------------------------------------
  // Floor mask
  // ----------------------------------------------------------------
  // The denominator is below 2^71 in magnitude, so a floor of 71 or more
  // masks every tone and the compare stays within the accumulator width.
  // With u = den for den >= 0 and u = ~den = |den| - 1 otherwise, the
  // tone is above the floor when u has a bit at or above the floor, or
  // when den is negative and the bits of u below the floor are all ones.
  // The setting comes from the register file across the die and holds
  // while a command runs, so its decode is registered here.
  logic [ACC_W-1:0] floor_low;
  logic             floor_all;
  logic             above_floor;

  always_ff @(posedge clk) begin
    floor_low <= ~({ACC_W{1'b1}} << cfg_den_floor);
    floor_all <= cfg_den_floor >= 7'd71;
  end

  function automatic logic reaches(input logic signed [ACC_W-1:0] value,
                                   input logic [ACC_W-1:0]        low);
    logic [ACC_W-1:0] size;
    size = value[ACC_W-1] ? ~value : value;
    return (size & ~low) != '0 || (value[ACC_W-1] && (size & low) == low);
  endfunction

  assign above_floor = !floor_all && (reaches(den_re, floor_low) || reaches(den_im, floor_low));

  // ----------------------------------------------------------------
  // Division
  // ----------------------------------------------------------------
  logic                  divide_start;
  logic                  divide_second;
  logic [DIVIDEND_W-1:0] dividend, dividend_im;
  logic [DIVISOR_W-1:0]  power;
  logic                  divide_done;
  logic [16:0]           quotient, quotient_re, quotient_im;
  logic                  quotient_over, over_re, over_im;
  logic                  negative_re, negative_im;

  function automatic logic [52:0] magnitude(input logic signed [ACC_W-1:0] value);
    logic signed [53:0] low;
    low = value[53:0];
    return low < 0 ? 53'(-low) : 53'(low);
  endfunction

  // one divider, the real part first
  always_ff @(posedge clk)
    if (state == DIVIDE) begin
      dividend    <= DIVIDEND_W'(magnitude(num_re)) << GAMMA_FRAC;
      dividend_im <= DIVIDEND_W'(magnitude(num_im)) << GAMMA_FRAC;
      power       <= DIVISOR_W'(den_re);
      negative_re <= num_re < 0;
      negative_im <= num_im < 0;
    end else if (state == WAIT_DIVIDE && divide_done && !divide_second) begin
      dividend    <= dividend_im;
      quotient_re <= quotient;
      over_re     <= quotient_over;
    end else if (state == WAIT_DIVIDE && divide_done) begin
      quotient_im <= quotient;
      over_im     <= quotient_over;
    end

  selt_div #(.DIVIDEND_W(DIVIDEND_W), .DIVISOR_W(DIVISOR_W), .QUOTIENT_W(17)) divide (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (power),
    .busy     (),
    .done     (divide_done),
    .quotient (quotient),
    .overflow (quotient_over)
  );

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  logic masked;
  logic num_saturated;

  assign in_ready = state == IDLE;
  assign issuing  = state == PRODUCTS && step <= step_last;
  assign clear    = state == DIFFERENCE || state == SATURATE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      step          <= '0;
      step_last     <= '0;
      load_count    <= '0;
      drain         <= '0;
      divide_start  <= 1'b0;
      divide_second <= 1'b0;
      masked        <= 1'b0;
      num_saturated <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      out_valid    <= 1'b0;
      case (state)
        IDLE:
          if (in_valid) begin
            state         <= NORMALIZE;
            load_count    <= '0;
            masked        <= 1'b0;
            num_saturated <= 1'b0;
          end

        NORMALIZE: begin
          load_count <= load_count + 2'd1;
          if (load_count == 2'd3) state <= DIFFERENCE;
        end

        // DC is never corrected
        DIFFERENCE:
          if (tone == '0) begin
            masked <= 1'b1;
            state  <= OUTPUT;
          end else begin
            state     <= PRODUCTS;
            step      <= 5'd0;
            step_last <= 5'(PHASE1_LAST);
            drain     <= 3'(DRAIN);
          end

        PRODUCTS:
          if (step <= step_last) begin
            step <= step + 5'd1;
          end else if (drain != '0) begin
            drain <= drain - 3'd1;
          end else if (step_last == 5'(PHASE1_LAST)) begin
            state <= CHECK;
          end else begin
            state <= DIVIDE;
          end

        CHECK:
          if (!above_floor) begin
            masked <= 1'b1;
            state  <= OUTPUT;
          end else begin
            state <= SHIFT;
          end

        SHIFT:
          if (!wide_shift && !single_shift) state <= SATURATE;

        SATURATE: begin
          num_saturated <= beyond36(num_re) || beyond36(num_im);
          state     <= PRODUCTS;
          step      <= 5'(PHASE1_LAST + 1);
          step_last <= 5'(PHASE2_LAST);
          drain     <= 3'(DRAIN);
        end

        DIVIDE: begin
          divide_start <= 1'b1;
          divide_second <= 1'b0;
          state         <= WAIT_DIVIDE;
        end

        WAIT_DIVIDE:
          if (divide_done) begin
            if (divide_second) begin
              state <= OUTPUT;
            end else begin
              divide_second <= 1'b1;
              divide_start  <= 1'b1;
            end
          end

        OUTPUT: begin
          out_valid <= 1'b1;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // quotient terms
  function automatic logic signed [35:0] saturate36(input logic signed [ACC_W-1:0] value);
    if (!beyond36(value))        return 36'(value);
    else if (value[ACC_W-1])     return 36'(-NUM_LIMIT);
    else                         return 36'(NUM_LIMIT);
  endfunction

  always_ff @(posedge clk)
    if (state == SATURATE) begin
      nk_re <= saturate36(num_re);
      nk_im <= saturate36(num_im);
      dk_re <= 18'(den_re);
      dk_im <= 18'(den_im);
    end

  // result
  always_ff @(posedge clk)
    if (state == OUTPUT) begin
      out_tone            <= tone;
      out_masked          <= masked;
      out_num_saturated   <= !masked && num_saturated;
      out_gamma_saturated <= !masked && (over_re || over_im);
      if (masked) begin
        out_gamma_re <= '0;
        out_gamma_im <= '0;
      end else begin
        out_gamma_re <= negative_re ? -$signed({1'b0, quotient_re}) : $signed({1'b0, quotient_re});
        out_gamma_im <= negative_im ? -$signed({1'b0, quotient_im}) : $signed({1'b0, quotient_im});
      end
    end

endmodule
