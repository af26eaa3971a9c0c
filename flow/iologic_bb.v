// ------------------------------------------------------------------
// iologic_bb.v - I/O cell black boxes for synthesis
// ------------------------------------------------------------------
// The yosys ECP5 library has no IOLOGIC cell. Defaults are those of the
// cell that nextpnr creates when it packs an I/O gearbox, so the netlist
// carries every parameter that the bitstream writer reads.
(* blackbox *)
module IOLOGIC #(
  parameter MODE                    = "NONE",
  parameter GSR                     = "DISABLED",
  parameter CLKIMUX                 = "CLK",
  parameter CLKOMUX                 = "CLK",
  parameter LSRIMUX                 = "0",
  parameter LSROMUX                 = "0",
  parameter LSRMUX                  = "LSR",
  parameter \IDDRXN.MODE            = "NONE",
  parameter \ODDRXN.MODE            = "NONE",
  parameter \MIDDRX.MODE            = "NONE",
  parameter \MODDRX.MODE            = "NONE",
  parameter \MTDDRX.MODE            = "NONE",
  parameter IOLTOMUX                = "NONE",
  parameter \MTDDRX.DQSW_INVERT     = "DISABLED",
  parameter \MTDDRX.REGSET          = "RESET",
  parameter \MIDDRX_MODDRX.WRCLKMUX = "NONE",
  parameter \DELAY.OUTDEL           = "DISABLED",
  parameter \DELAY.DEL_VALUE        = 0,
  parameter \DELAY.WAIT_FOR_EDGE    = "DISABLED"
) (
  input  PADDI,
  input  CLK,
  input  ECLK,
  input  LSR,
  input  SLIP,
  output RXDATA0,
  output RXDATA1,
  output RXDATA2,
  output RXDATA3,
  output RXDATA4,
  output RXDATA5,
  output RXDATA6
);
endmodule

// The yosys ECP5 library holds BB and OFS1P3BX only as mapping rules, so
// the front end needs their ports here. synth_ecp5 maps them to TRELLIS_IO
// and an I/O flip-flop.
(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule

(* blackbox *)
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
endmodule
