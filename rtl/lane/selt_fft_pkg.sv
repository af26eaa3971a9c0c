// ------------------------------------------------------------------
// selt_fft_pkg.sv - transform saturation helpers
// ------------------------------------------------------------------
package selt_fft_pkg;

  localparam int DATA_W = 18;
  localparam int WIDE_W = 21;

  localparam logic signed [DATA_W-1:0] LIMIT = (1 <<< (DATA_W - 1)) - 1;

  // Range checks look at the top bits only, because comparators would
  // each take a carry chain in every butterfly and rotator output.
  function automatic logic clamped(input logic signed [WIDE_W-1:0] value);
    logic [WIDE_W-DATA_W:0] top;
    top = value[WIDE_W-1:DATA_W-1];
    return (top != '0 && top != '1) || (top == '1 && value[DATA_W-2:0] == '0);
  endfunction

  // Symmetric clamp to +-(2^17 - 1), or the other input when the value is
  // not taken. The negative limit is tested first, so that synthesis can
  // turn it into a synchronous reset of the register behind.
  function automatic logic signed [DATA_W-1:0] select(input logic                     take_value,
                                                      input logic signed [WIDE_W-1:0] value,
                                                      input logic signed [DATA_W-1:0] other);
    logic over;

    over = take_value && clamped(value);
    if (over && value[WIDE_W-1])
      return -LIMIT;
    else if (over)
      return LIMIT;
    else if (take_value)
      return value[DATA_W-1:0];
    else
      return other;
  endfunction

  function automatic logic signed [DATA_W-1:0] clamp(input logic signed [WIDE_W-1:0] value);
    return select(1'b1, value, '0);
  endfunction

  // ------------------------------------------------------------------
  // Saturation plan
  // ------------------------------------------------------------------
  // Bit s is set when butterfly stage s can leave the 18-bit range for
  // inputs of input_width bits, bit 11 + p when the rotator of pair p
  // can. The bound is kept on the complex magnitude, which no part can
  // exceed. A sum or difference adds magnitudes, a halving stage halves
  // them, a rotation grows them by at most 65537/65536, and rounding
  // adds at most 0.71.
  localparam int  STAGE_COUNT = 11;
  localparam int  PAIR_COUNT  = 5;
  localparam int  PLAN_W      = STAGE_COUNT + PAIR_COUNT;
  localparam real ROOT_TWO    = 1.4143;
  localparam real ROUNDING    = 0.7072;
  localparam real ROTATION    = 65537.0 / 65536.0;

  function automatic logic [PLAN_W-1:0] saturation_plan(input int          input_width,
                                                        input bit          real_input,
                                                        input logic [10:0] scale_mask);
    logic [PLAN_W-1:0] plan;
    real               bound;
    real               limit;

    plan  = '0;
    limit = real'(LIMIT);
    bound = 2.0 ** (input_width - 1) * (real_input ? 1.0 : ROOT_TWO);
    for (int stage = 0; stage < STAGE_COUNT; stage++) begin
      bound = scale_mask[stage] ? bound + ROUNDING : 2.0 * bound;
      if (bound > limit) begin
        plan[stage] = 1'b1;
        bound       = limit * ROOT_TWO;
      end

      if (stage % 2 == 1 && stage / 2 < PAIR_COUNT) begin
        bound = bound * ROTATION + ROUNDING;
        if (bound > limit) begin
          plan[STAGE_COUNT + stage / 2] = 1'b1;
          bound                         = limit * ROOT_TWO;
        end
      end
    end
    return plan;
  endfunction

endpackage
