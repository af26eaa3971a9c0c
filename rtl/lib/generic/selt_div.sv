// ------------------------------------------------------------------
// selt_div.sv - unsigned saturating divider, behavioural
// ------------------------------------------------------------------
module selt_div #(
  parameter int DIVIDEND_W = 32,
  parameter int DIVISOR_W  = 16,
  parameter int QUOTIENT_W = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  busy,
  output logic                  done,
  output logic [QUOTIENT_W-1:0] quotient,
  output logic                  overflow
);

  localparam int WIDE_W = (DIVIDEND_W > DIVISOR_W + QUOTIENT_W ? DIVIDEND_W : DIVISOR_W + QUOTIENT_W) + 1;

  logic [WIDE_W-1:0] wide_dividend;
  logic [WIDE_W-1:0] wide_limit;
  logic [WIDE_W-1:0] wide_quotient;

  assign wide_dividend = WIDE_W'(dividend);
  assign wide_limit    = WIDE_W'(divisor) << QUOTIENT_W;
  assign wide_quotient = divisor == '0 ? '0 : wide_dividend / WIDE_W'(divisor);

  // one-cycle result
  assign busy = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done     <= 1'b0;
      overflow <= 1'b0;
      quotient <= '0;
    end else begin
      done <= start;
      if (start) begin
        overflow <= wide_dividend >= wide_limit;
        quotient <= wide_dividend >= wide_limit ? '1 : QUOTIENT_W'(wide_quotient);
      end
    end

endmodule
