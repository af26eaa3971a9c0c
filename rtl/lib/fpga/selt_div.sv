// ------------------------------------------------------------------
// selt_div.sv - unsigned saturating divider, radix-2 restoring
// ------------------------------------------------------------------
module selt_div #(
  parameter int  DIVIDEND_W = 32,
  parameter int  DIVISOR_W  = 16,
  parameter int  QUOTIENT_W = 16,
  localparam int REM_W      = (DIVIDEND_W > DIVISOR_W + QUOTIENT_W ? DIVIDEND_W : DIVISOR_W + QUOTIENT_W) + 1,
  localparam int STEP_W     = $clog2(QUOTIENT_W + 1) + 1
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

  // ----------------------------------------------------------------
  // Iteration
  // ----------------------------------------------------------------
  // Step QUOTIENT_W tries the divisor at the full quotient weight, so
  // success there means the quotient does not fit and it saturates.
  logic [REM_W-1:0]  remainder;
  logic [REM_W-1:0]  shifted;
  logic [REM_W:0]    trial;
  logic [STEP_W-1:0] step;
  logic              fits;

  assign trial = {1'b0, remainder} - {1'b0, shifted};
  assign fits  = !trial[REM_W];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      overflow <= 1'b0;
      quotient <= '0;
      step     <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy     <= 1'b1;
        overflow <= 1'b0;
        quotient <= '0;
        step     <= STEP_W'(QUOTIENT_W);
      end else if (busy) begin
        if (step == STEP_W'(QUOTIENT_W)) begin
          overflow <= fits;
        end else if (!overflow) begin
          quotient <= {quotient[QUOTIENT_W-2:0], fits};
        end

        if (step == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
          if (overflow) quotient <= '1;
        end else begin
          step <= step - STEP_W'(1);
        end
      end
    end

  always_ff @(posedge clk)
    if (start && !busy) begin
      remainder <= REM_W'(dividend);
      shifted   <= REM_W'(divisor) << QUOTIENT_W;
    end else if (busy) begin
      if (fits && step != STEP_W'(QUOTIENT_W)) remainder <= trial[REM_W-1:0];
      shifted <= shifted >> 1;
    end

endmodule
