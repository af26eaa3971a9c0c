// ------------------------------------------------------------------
// top_cells.sv - ECP5 input delay model for the top bench
// ------------------------------------------------------------------
`timescale 1ps / 1ps

// The delay is left out because the simulation has no clock tree
// insertion delay for it to balance.
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule
