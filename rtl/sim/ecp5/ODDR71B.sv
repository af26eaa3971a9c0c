// ------------------------------------------------------------------
// ODDR71B.sv - ECP5 7:1 output gearbox behavioural model
// ------------------------------------------------------------------
// Source: ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX71 transmit.
module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D6,
  input  D5,
  input  D4,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  logic [6:0] taken;
  logic [6:0] sending;
  logic [6:0] shifting;
  logic       word_toggle;
  logic       seen_toggle;
  logic       pad;
  int         position;

  // The word taken at one SCLK edge leaves after the next, D0 first, from
  // the first edge clock edge after that SCLK edge.
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      taken       <= '0;
      sending     <= '0;
      word_toggle <= 1'b0;
    end else begin
      sending     <= taken;
      taken       <= {D6, D5, D4, D3, D2, D1, D0};
      word_toggle <= ~word_toggle;
    end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      pad         = 1'b0;
      position    = 7;
      seen_toggle = 1'b0;
    end else begin
      if (word_toggle != seen_toggle) begin
        shifting    = sending;
        position    = 0;
        seen_toggle = word_toggle;
      end
      if (position < 7) begin
        pad      = shifting[position];
        position = position + 1;
      end
    end

  assign Q = pad;

endmodule
