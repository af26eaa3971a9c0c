// ------------------------------------------------------------------
// selt_fft_rotator.sv - twiddle rotation after a stage pair
// ------------------------------------------------------------------
module selt_fft_rotator
  import selt_fft_pkg::*;
#(
  parameter int    PAIR         = 0,
  parameter int    INDEX_W      = 11 - 2 * PAIR,
  parameter        TWIDDLE_FILE = "rtl/rom/twiddle_512.hex",
  parameter bit    SATURATE     = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     advance,

  input  logic [INDEX_W-1:0]       stage_index,

  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic [INDEX_W-1:0]       in_index,
  input  logic                     in_overflow,

  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im,
  output logic [INDEX_W-1:0]       out_index,
  output logic                     out_overflow
);

  localparam int QUARTER   = 1 << (INDEX_W - 2);
  localparam int PRODUCT_W = 2 * DATA_W;
  localparam int ROUND_BIT = 16;

  // ------------------------------------------------------------------
  // Twiddle address
  // ------------------------------------------------------------------
  // The counter runs two advances ahead of the data entering the
  // multiplier inputs, which covers the angle register and the ROM.
  logic [INDEX_W-1:0] ahead;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ahead <= '0;
    else if (advance)
      ahead <= (stage_index == INDEX_W'(QUARTER - 2)) ? '0 : ahead + 1'b1;

  logic [1:0]         quarter;
  logic [INDEX_W-3:0] offset;
  logic [INDEX_W-1:0] exponent;

  assign quarter = ahead[INDEX_W-1 -: 2];
  assign offset  = ahead[INDEX_W-3:0];

  always_comb
    case (quarter)
      2'd0:    exponent = '0;
      2'd1:    exponent = INDEX_W'({offset, 1'b0});
      2'd2:    exponent = INDEX_W'(offset);
      default: exponent = {offset, 1'b0} + INDEX_W'(offset);
    endcase

  logic [10:0] angle;

  always_ff @(posedge clk)
    if (advance) angle <= 11'(exponent) << (2 * PAIR);

  // ------------------------------------------------------------------
  // Quarter-wave twiddle ROM
  // ------------------------------------------------------------------
  logic [2*DATA_W-1:0] table_word;
  logic [1:0]          turn;

  selt_rom #(
    .WIDTH     (2 * DATA_W),
    .DEPTH     (512),
    .INIT_FILE (TWIDDLE_FILE)
  ) twiddles (
    .clk     (clk),
    .rd_en   (advance),
    .rd_addr (angle[8:0]),
    .rd_data (table_word)
  );

  always_ff @(posedge clk)
    if (advance) turn <= angle[10:9];

  // W^(m + 512 q) = (-j)^q W^m, and q never reaches 3 because every
  // exponent of a pair is below 1536. Each part is negated by inverting
  // and adding one, which keeps one carry chain per part.
  logic signed [DATA_W-1:0] table_re, table_im;
  logic signed [DATA_W-1:0] source_re, source_im;
  logic                     negate_re, negate_im;
  logic signed [DATA_W-1:0] w_re, w_im;

  assign table_re  = table_word[2*DATA_W-1:DATA_W];
  assign table_im  = table_word[DATA_W-1:0];
  assign source_re = turn[0] ? table_im : table_re;
  assign source_im = turn[0] ? table_re : table_im;
  assign negate_re = turn[1];
  assign negate_im = turn[1] || turn[0];

  always_ff @(posedge clk)
    if (advance) begin
      w_re <= (source_re ^ {DATA_W{negate_re}}) + DATA_W'(negate_re);
      w_im <= (source_im ^ {DATA_W{negate_im}}) + DATA_W'(negate_im);
    end

  // ------------------------------------------------------------------
  // Complex product
  // ------------------------------------------------------------------
  logic signed [DATA_W-1:0]    x_re, x_im;
  logic signed [PRODUCT_W-1:0] product_rr, product_ii, product_ri, product_ir;
  logic signed [PRODUCT_W-1:0] real_sum, imag_sum;
  logic [INDEX_W-1:0]          index_mult, index_product, index_sum;

  always_ff @(posedge clk)
    if (advance) begin
      x_re       <= in_re;
      x_im       <= in_im;

      product_rr <= x_re * w_re;
      product_ii <= x_im * w_im;
      product_ri <= x_re * w_im;
      product_ir <= x_im * w_re;

      real_sum   <= product_rr - product_ii;
      imag_sum   <= product_ri + product_ir;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      index_mult    <= '0;
      index_product <= '0;
      index_sum     <= '0;
      out_index     <= '0;
    end else if (advance) begin
      index_mult    <= in_index;
      index_product <= index_mult;
      index_sum     <= index_product;
      out_index     <= index_sum;
    end

  // ------------------------------------------------------------------
  // Round and saturate
  // ------------------------------------------------------------------
  // Adding half an LSB as a third operand of the product sum costs a
  // compressor in LUTs, so the rounding carry is added here instead.
  localparam int ROUND_W = PRODUCT_W - ROUND_BIT;

  logic signed [ROUND_W-1:0] real_round, imag_round;
  logic signed [DATA_W-1:0]  next_re, next_im;
  logic                      saturated;

  assign real_round = real_sum[PRODUCT_W-1:ROUND_BIT] + ROUND_W'(real_sum[ROUND_BIT-1]);
  assign imag_round = imag_sum[PRODUCT_W-1:ROUND_BIT] + ROUND_W'(imag_sum[ROUND_BIT-1]);

  if (SATURATE) begin : g_saturate
    assign saturated = clamped(WIDE_W'(real_round)) || clamped(WIDE_W'(imag_round));
    assign next_re   = clamp(WIDE_W'(real_round));
    assign next_im   = clamp(WIDE_W'(imag_round));
  end else begin : g_in_range
    assign saturated = 1'b0;
    assign next_re   = real_round[DATA_W-1:0];
    assign next_im   = imag_round[DATA_W-1:0];
  end

  always_ff @(posedge clk)
    if (advance) begin
      out_re <= next_re;
      out_im <= next_im;
    end

  // ------------------------------------------------------------------
  // Overflow hand-over per block
  // ------------------------------------------------------------------
  logic block_start;
  logic collected;

  assign block_start  = (index_sum == '0);
  assign out_overflow = block_start && collected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      collected <= 1'b0;
    else if (advance)
      collected <= (collected && !block_start) || saturated || in_overflow;

endmodule
