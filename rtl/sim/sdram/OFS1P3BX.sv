// ------------------------------------------------------------------
// OFS1P3BX.sv - ECP5 I/O output register with preset, behavioural model
// ------------------------------------------------------------------
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  SP,
  input  PD,
  input  D,
  output Q
);

  logic state;

  initial state = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      state <= 1'b1;
    else if (SP) state <= D;

  assign Q = state;

endmodule
