// ------------------------------------------------------------------
// CLKDIVF.sv - ECP5 edge clock divider behavioural model
// ------------------------------------------------------------------
// Sources: ECP5 and ECP5-5G High-Speed I/O Interface, BW_ALIGN (one
// ALIGNWD pulse rotates a 7-bit word by two bits); OpenLDI/FPD-LINK/LVDS
// Receiver Interface IP User Guide, CLKDIV and BW_ALIGN.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // DIV "3.5" counts seven edge clock half periods, four of them high
  localparam int HALVES = (DIV == "3.5") ? 7 : (DIV == "2.0") ? 4 : 8;
  localparam int HIGH   = (HALVES + 1) / 2;

  // Output delay after the edge clock, so gearbox models see the edge
  // clock edge before the divided clock edge.
  real output_delay_ps = 400.0;

  int   count = HALVES - 1;
  int   hold;
  logic divided;
  logic align_meta;
  logic align_seen;
  logic align_last;

  always @(posedge CLKI) begin
    align_meta <= ALIGNWD;
    align_seen <= align_meta;
  end

  always @(posedge CLKI or negedge CLKI or posedge RST)
    if (RST) begin
      count      = HALVES - 1;
      hold       = 0;
      divided    = 1'b0;
      align_last = 1'b0;
    end else begin
      // An ALIGNWD rising edge holds the divider for one edge clock
      // period, two bits, which is how seven pulses visit every position.
      if (CLKI && align_seen && !align_last) hold = 2;
      if (CLKI) align_last = align_seen;

      if (hold > 0) begin
        hold = hold - 1;
      end else begin
        count   = (count == HALVES - 1) ? 0 : count + 1;
        divided = (count < HIGH);
      end
    end

  logic divided_late = 1'b0;

  always @(divided) divided_late <= #(output_delay_ps) divided;

  assign CDIVX = divided_late;

endmodule
