// ------------------------------------------------------------------
// selt_fft_rotator_w8.sv - eighth-turn rotation of the last pair
// ------------------------------------------------------------------
module selt_fft_rotator_w8
  import selt_fft_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,

  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic [2:0]               in_index,
  input  logic                     in_overflow,

  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im,
  output logic [2:0]               out_index,
  output logic                     out_overflow
);

  localparam int SUM_W     = DATA_W + 1;
  localparam int PRODUCT_W = 2 * DATA_W;
  localparam int ROUND_BIT = 16;

  typedef enum logic [1:0] {
    PASS          = 2'd0,
    MINUS_J       = 2'd1,
    EIGHTH        = 2'd2,
    THREE_EIGHTHS = 2'd3
  } turn_t;

  // ------------------------------------------------------------------
  // Turn selection
  // ------------------------------------------------------------------
  turn_t turn_in;

  always_comb
    if (!in_index[0])
      turn_in = PASS;
    else
      case (in_index[2:1])
        2'd0:    turn_in = PASS;
        2'd1:    turn_in = MINUS_J;
        2'd2:    turn_in = EIGHTH;
        default: turn_in = THREE_EIGHTHS;
      endcase

  // ------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------
  // W_8 = (46341, -46341) and W_8^3 = (-46341, -46341) in the table, so
  // both parts are 46341 times a sum or difference of the inputs.
  logic signed [SUM_W-1:0] negated_re, plus, minus, negated_plus;
  logic signed [SUM_W-1:0] operand_a, operand_b;

  // The negated real part is formed once and reused, so that no sum
  // has three operands.
  assign negated_re   = -SUM_W'(in_re);
  assign plus         = SUM_W'(in_re) + SUM_W'(in_im);
  assign minus        = SUM_W'(in_im) - SUM_W'(in_re);
  assign negated_plus = negated_re - SUM_W'(in_im);

  assign operand_a = (turn_in == EIGHTH) ? plus  : minus;
  assign operand_b = (turn_in == EIGHTH) ? minus : negated_plus;

  // ------------------------------------------------------------------
  // Constant product 46341 u = 9216 (5 u) + 256 u + 5 u
  // ------------------------------------------------------------------
  turn_t                       turn_pipe [3];
  logic signed [DATA_W-1:0]    pass_re [3];
  logic signed [DATA_W-1:0]    pass_im [3];
  logic signed [SUM_W-1:0]     base_a, base_b;
  logic signed [SUM_W+2:0]     five_a, five_b;
  logic signed [SUM_W:0]       held_a, held_b;
  logic signed [PRODUCT_W-1:0] upper_a, upper_b, lower_a, lower_b;
  logic signed [PRODUCT_W-1:0] total_a, total_b;

  // The rounding half LSB (2^15) rides in as 256 x 128, so no sum has a
  // third operand.
  localparam logic signed [SUM_W:0] HALF_SHIFTED = 1 <<< (ROUND_BIT - 9);

  always_ff @(posedge clk)
    if (advance) begin
      turn_pipe[0] <= turn_in;
      pass_re[0]   <= (turn_in == MINUS_J) ? in_im  : in_re;
      pass_im[0]   <= (turn_in == MINUS_J) ? negated_re[DATA_W-1:0] : in_im;
      base_a       <= operand_a;
      base_b       <= operand_b;

      turn_pipe[1] <= turn_pipe[0];
      pass_re[1]   <= pass_re[0];
      pass_im[1]   <= pass_im[0];
      five_a       <= (SUM_W+3)'(base_a) + ((SUM_W+3)'(base_a) <<< 2);
      five_b       <= (SUM_W+3)'(base_b) + ((SUM_W+3)'(base_b) <<< 2);
      held_a       <= (SUM_W+1)'(base_a) + HALF_SHIFTED;
      held_b       <= (SUM_W+1)'(base_b) + HALF_SHIFTED;

      turn_pipe[2] <= turn_pipe[1];
      pass_re[2]   <= pass_re[1];
      pass_im[2]   <= pass_im[1];
      upper_a      <= (PRODUCT_W'(five_a) <<< 13) + (PRODUCT_W'(five_a) <<< 10);
      upper_b      <= (PRODUCT_W'(five_b) <<< 13) + (PRODUCT_W'(five_b) <<< 10);
      lower_a      <= (PRODUCT_W'(held_a) <<< 8) + PRODUCT_W'(five_a);
      lower_b      <= (PRODUCT_W'(held_b) <<< 8) + PRODUCT_W'(five_b);
    end

  assign total_a = upper_a + lower_a;
  assign total_b = upper_b + lower_b;

  // ------------------------------------------------------------------
  // Round, saturate and select
  // ------------------------------------------------------------------
  logic signed [PRODUCT_W-ROUND_BIT-1:0] round_a, round_b;
  logic                                  scaled_turn;
  logic                                  saturated;

  assign round_a     = total_a[PRODUCT_W-1:ROUND_BIT];
  assign round_b     = total_b[PRODUCT_W-1:ROUND_BIT];
  assign scaled_turn = (turn_pipe[2] == EIGHTH) || (turn_pipe[2] == THREE_EIGHTHS);
  assign saturated   = scaled_turn && (clamped(WIDE_W'(round_a)) || clamped(WIDE_W'(round_b)));

  always_ff @(posedge clk)
    if (advance) begin
      out_re <= select(scaled_turn, WIDE_W'(round_a), pass_re[2]);
      out_im <= select(scaled_turn, WIDE_W'(round_b), pass_im[2]);
    end

  // ------------------------------------------------------------------
  // Index and overflow hand-over per block
  // ------------------------------------------------------------------
  logic [2:0] index_pipe [3];
  logic       block_start;
  logic       collected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) index_pipe[i] <= '0;
      out_index <= '0;
    end else if (advance) begin
      index_pipe[0] <= in_index;
      index_pipe[1] <= index_pipe[0];
      index_pipe[2] <= index_pipe[1];
      out_index     <= index_pipe[2];
    end

  assign block_start  = (index_pipe[2] == '0);
  assign out_overflow = block_start && collected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      collected <= 1'b0;
    else if (advance)
      collected <= (collected && !block_start) || saturated || in_overflow;

endmodule
