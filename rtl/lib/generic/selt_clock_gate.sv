// ------------------------------------------------------------------
// selt_clock_gate.sv - clock gate, latch and AND
// ------------------------------------------------------------------
module selt_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  always_latch
    if (!clk_in) enable_latched = enable | test_enable;

  assign clk_out = clk_in & enable_latched;

endmodule
