// ------------------------------------------------------------------
// selt_fft_butterfly.sv - single-delay-feedback radix-2 butterfly stage
// ------------------------------------------------------------------
module selt_fft_butterfly
  import selt_fft_pkg::*;
#(
  parameter int DELAY      = 1024,
  parameter int INDEX_W    = 11,
  parameter bit SCALE      = 1'b0,
  parameter bit ROTATE     = 1'b0,
  parameter bit REAL_INPUT = 1'b0,
  parameter bit SATURATE   = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,

  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic [INDEX_W-1:0]       in_index,
  input  logic                     in_overflow,

  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im,
  output logic [INDEX_W-1:0]       out_index,
  output logic                     out_overflow
);

  localparam int PHASE_BIT = $clog2(DELAY);
  localparam int LANES     = REAL_INPUT ? 1 : 2;

  // ------------------------------------------------------------------
  // Phase and trivial rotation
  // ------------------------------------------------------------------
  logic combine;
  logic turn;

  assign combine = in_index[PHASE_BIT];

  if (ROTATE) begin : g_turn
    assign turn = combine && in_index[PHASE_BIT+1];
  end else begin : g_no_turn
    assign turn = 1'b0;
  end

  logic signed [DATA_W-1:0] b_re, b_im;

  assign b_re = turn ? in_im  : in_re;
  assign b_im = turn ? -in_re : in_im;

  // ------------------------------------------------------------------
  // Feedback delay
  // ------------------------------------------------------------------
  logic signed [DATA_W-1:0] a_re, a_im;
  logic signed [DATA_W-1:0] store_re, store_im;
  logic [LANES*DATA_W-1:0]  delay_in, delay_out;

  if (REAL_INPUT) begin : g_real_delay
    assign delay_in = store_re;
    assign a_re     = delay_out;
    assign a_im     = '0;
  end else begin : g_complex_delay
    assign delay_in     = {store_re, store_im};
    assign {a_re, a_im} = delay_out;
  end

  selt_fft_delay #(
    .WIDTH (LANES * DATA_W),
    .DEPTH (DELAY)
  ) delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .write_data (delay_in),
    .read_data  (delay_out)
  );

  // ------------------------------------------------------------------
  // Sum and difference
  // ------------------------------------------------------------------
  // Operands are widened to 20 bits, which holds every intermediate sum
  // even for a raw first-stage input of -2^17.
  localparam logic signed [DATA_W+1:0] HALF = 1;

  logic signed [DATA_W+1:0] wide_a_re, wide_a_im, wide_b_re, wide_b_im;
  logic signed [DATA_W:0]   sum_re, sum_im, dif_re, dif_im;

  assign wide_a_re = (DATA_W+2)'(a_re);
  assign wide_a_im = (DATA_W+2)'(a_im);
  assign wide_b_re = (DATA_W+2)'(b_re);
  assign wide_b_im = (DATA_W+2)'(b_im);

  if (SCALE) begin : g_scale
    assign sum_re = (DATA_W+1)'((wide_a_re + wide_b_re + HALF) >>> 1);
    assign sum_im = (DATA_W+1)'((wide_a_im + wide_b_im + HALF) >>> 1);
    // (a - b + 1) / 2 is taken as (a + b + 1) / 2 - b, because a third
    // operand in one sum is built from LUTs, not from the carry chain.
    assign dif_re = (DATA_W+1)'((DATA_W+2)'(sum_re) - wide_b_re);
    assign dif_im = (DATA_W+1)'((DATA_W+2)'(sum_im) - wide_b_im);
  end else begin : g_full
    assign sum_re = (DATA_W+1)'(wide_a_re + wide_b_re);
    assign sum_im = (DATA_W+1)'(wide_a_im + wide_b_im);
    assign dif_re = (DATA_W+1)'(wide_a_re - wide_b_re);
    assign dif_im = (DATA_W+1)'(wide_a_im - wide_b_im);
  end

  logic                     saturated;
  logic signed [DATA_W-1:0] next_re, next_im;

  if (SATURATE) begin : g_saturate
    assign saturated = combine && (clamped(WIDE_W'(sum_re)) || clamped(WIDE_W'(sum_im)) ||
                                   clamped(WIDE_W'(dif_re)) || clamped(WIDE_W'(dif_im)));

    assign next_re  = select(combine, WIDE_W'(sum_re), a_re);
    assign next_im  = select(combine, WIDE_W'(sum_im), a_im);
    assign store_re = select(combine, WIDE_W'(dif_re), b_re);
    assign store_im = select(combine, WIDE_W'(dif_im), b_im);
  end else begin : g_in_range
    assign saturated = 1'b0;

    assign next_re  = combine ? sum_re[DATA_W-1:0] : a_re;
    assign next_im  = combine ? sum_im[DATA_W-1:0] : a_im;
    assign store_re = combine ? dif_re[DATA_W-1:0] : b_re;
    assign store_im = combine ? dif_im[DATA_W-1:0] : b_im;
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk)
    if (advance) begin
      out_re <= next_re;
      out_im <= next_im;
    end

  // The output holds the position taken DELAY advances earlier. The count
  // restarts when the input reaches DELAY, which stays right when a new
  // symbol cuts a flush short.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_index <= '0;
    else if (advance)
      out_index <= (in_index == INDEX_W'(DELAY)) ? '0 : out_index + 1'b1;

  // ------------------------------------------------------------------
  // Overflow hand-over per block
  // ------------------------------------------------------------------
  // Saturation of a block is passed on when the next block starts, so it
  // travels behind the last value of its own symbol.
  logic block_start;
  logic collected;

  assign block_start  = (in_index == '0);
  assign out_overflow = block_start && collected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      collected <= 1'b0;
    else if (advance)
      collected <= (collected && !block_start) || saturated || in_overflow;

endmodule
