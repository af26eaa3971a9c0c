// ------------------------------------------------------------------
// selt_clock_gate.sv - clock gate, ECP5 DCCA
// ------------------------------------------------------------------
module selt_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  DCCA gate (
    .CLKI (clk_in),
    .CE   (enable | test_enable),
    .CLKO (clk_out)
  );

endmodule
