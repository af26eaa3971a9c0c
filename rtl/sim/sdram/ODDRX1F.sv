// ------------------------------------------------------------------
// ODDRX1F.sv - ECP5 output DDR register behavioural model
// ------------------------------------------------------------------
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic rise_word, fall_word;

  initial {rise_word, fall_word} = '0;

  always @(posedge SCLK or posedge RST)
    if (RST) rise_word <= 1'b0;
    else     rise_word <= D0;

  // D1 is taken with D0 and sent in the low half of the cycle
  always @(posedge SCLK or posedge RST)
    if (RST) fall_word <= 1'b0;
    else     fall_word <= D1;

  assign Q = SCLK ? rise_word : fall_word;

endmodule
