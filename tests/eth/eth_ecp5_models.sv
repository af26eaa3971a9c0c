// ------------------------------------------------------------------
// eth_ecp5_models.sv - behavioural IDDRX1F and ODDRX1F for benches
// ------------------------------------------------------------------

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  always_ff @(posedge SCLK) begin
    Q0   <= rise;
    Q1   <= fall;
    rise <= D;
  end

  always_ff @(negedge SCLK) fall <= D;

endmodule

module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule

module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic first;
  logic second;
  logic second_late;

  always_ff @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end

  always_ff @(negedge SCLK) second_late <= second;

  assign Q = SCLK ? first : second_late;

endmodule
