// ------------------------------------------------------------------
// IDDRX1F.sv - ECP5 input DDR register behavioural model
// ------------------------------------------------------------------
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  logic rise_bit, fall_bit, rise_out, fall_out;

  initial {rise_bit, fall_bit, rise_out, fall_out} = '0;

  always @(posedge SCLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  // both bits are handed over together on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_out <= 1'b0;
      fall_out <= 1'b0;
    end else begin
      rise_out <= rise_bit;
      fall_out <= fall_bit;
    end

  assign Q0 = rise_out;
  assign Q1 = fall_out;

endmodule
