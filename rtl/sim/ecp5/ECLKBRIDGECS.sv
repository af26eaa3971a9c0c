// ------------------------------------------------------------------
// ECLKBRIDGECS.sv - ECP5 edge clock bridge behavioural model
// ------------------------------------------------------------------
// Source: ECP5 and ECP5-5G High-Speed I/O Interface, edge clocks.
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
