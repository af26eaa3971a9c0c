// ------------------------------------------------------------------
// gate_cells.sv - ECP5 block RAM, multiplier and pad models for netlists
// ------------------------------------------------------------------
`timescale 1ps / 1ps

// ==================================================================
// DP16KD
// ==================================================================
// The yosys cell library declares DP16KD as a black box. This model
// covers the uses in the netlist: both ports of one width (1, 2, 4, 9 or
// 18), or a 36-bit write on port A with a 36-bit read on port B, chip
// selects decoded at 0b000, either output register mode and every write
// mode. The array is the INITVAL bit order, 1024 words of 18 bits, and a
// narrower word takes its bits in that order. Writes land after the
// reads of the same edge, so a read of the written word returns the old
// data on either port.
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter         REGMODE_A           = "NOREG",
  parameter         REGMODE_B           = "NOREG",
  parameter         RESETMODE           = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A          = "0b000",
  parameter         CSDECODE_B          = "0b000",
  parameter         WRITEMODE_A         = "NORMAL",
  parameter         WRITEMODE_B         = "NORMAL",
  parameter         CLKAMUX             = "CLKA",
  parameter         CLKBMUX             = "CLKB",
  parameter         GSR                 = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36;

  initial begin
    if (!(WIDE ? DATA_WIDTH_B == 36 : DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18)))
      $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: chip select decode not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: inverted clocks not modelled");
  end

  function automatic logic [319:0] initval(input int row);
    case (row)
       0: return INITVAL_00;  1: return INITVAL_01;  2: return INITVAL_02;  3: return INITVAL_03;
       4: return INITVAL_04;  5: return INITVAL_05;  6: return INITVAL_06;  7: return INITVAL_07;
       8: return INITVAL_08;  9: return INITVAL_09; 10: return INITVAL_0A; 11: return INITVAL_0B;
      12: return INITVAL_0C; 13: return INITVAL_0D; 14: return INITVAL_0E; 15: return INITVAL_0F;
      16: return INITVAL_10; 17: return INITVAL_11; 18: return INITVAL_12; 19: return INITVAL_13;
      20: return INITVAL_14; 21: return INITVAL_15; 22: return INITVAL_16; 23: return INITVAL_17;
      24: return INITVAL_18; 25: return INITVAL_19; 26: return INITVAL_1A; 27: return INITVAL_1B;
      28: return INITVAL_1C; 29: return INITVAL_1D; 30: return INITVAL_1E; 31: return INITVAL_1F;
      32: return INITVAL_20; 33: return INITVAL_21; 34: return INITVAL_22; 35: return INITVAL_23;
      36: return INITVAL_24; 37: return INITVAL_25; 38: return INITVAL_26; 39: return INITVAL_27;
      40: return INITVAL_28; 41: return INITVAL_29; 42: return INITVAL_2A; 43: return INITVAL_2B;
      44: return INITVAL_2C; 45: return INITVAL_2D; 46: return INITVAL_2E; 47: return INITVAL_2F;
      48: return INITVAL_30; 49: return INITVAL_31; 50: return INITVAL_32; 51: return INITVAL_33;
      52: return INITVAL_34; 53: return INITVAL_35; 54: return INITVAL_36; 55: return INITVAL_37;
      56: return INITVAL_38; 57: return INITVAL_39; 58: return INITVAL_3A; 59: return INITVAL_3B;
      60: return INITVAL_3C; 61: return INITVAL_3D; 62: return INITVAL_3E; 63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  // The top word of the array reads past its end, so the array carries
  // one spare 36-bit word.
  logic [18431+36:0] memory = '0;

  initial
    for (int word = 0; word < 1024; word++) begin
      logic [319:0] row;
      row = initval(word / 16);
      memory[word * 18 +: 18] = row[(word % 16) * 20 +: 18];
    end

  // first bit of a word; below nine bits a word sits in the low eight
  // bits of a nine-bit byte
  function automatic int offset(input int width, input logic [13:0] address);
    case (width)
      36:      return int'(address[13:5]) * 36;
      18:      return int'(address[13:4]) * 18;
      9:       return int'(address[13:3]) * 9;
      4:       return int'(address[13:3]) * 9 + int'(address[2]) * 4;
      2:       return int'(address[13:3]) * 9 + int'(address[2:1]) * 2;
      default: return int'(address[13:3]) * 9 + int'(address[2:0]);
    endcase
  endfunction

  function automatic logic [35:0] width_mask(input int width);
    return width >= 36 ? '1 : (36'd1 << width) - 36'd1;
  endfunction

  // byte enables on the low address bits at 18 and 36 bits
  function automatic logic [35:0] write_mask(input int width, input logic [13:0] address);
    case (width)
      36:      return {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
      18:      return {18'd0, {9{address[1]}}, {9{address[0]}}};
      default: return width_mask(width);
    endcase
  endfunction

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;

  wire [35:0] data_a = WIDE ? {dib, dia} : {18'd0, dia};
  wire [35:0] data_b = {18'd0, dib};
  wire [35:0] mask_a = write_mask(DATA_WIDTH_A, ada);
  wire [35:0] mask_b = write_mask(DATA_WIDTH_B, adb);
  wire [35:0] old_a  = memory[offset(DATA_WIDTH_A, ada) +: 36] & width_mask(DATA_WIDTH_A);
  wire [35:0] old_b  = memory[offset(DATA_WIDTH_B, adb) +: 36] & width_mask(DATA_WIDTH_B);
  wire        write_a = CEA && select_a && WEA;
  wire        write_b = CEB && select_b && WEB && !WIDE;

  // ----------------------------------------------------------------
  // Writes, port A carrying the 36-bit word
  // ----------------------------------------------------------------
  always @(posedge CLKA)
    if (write_a)
      for (int bit_index = 0; bit_index < 36; bit_index++)
        if (mask_a[bit_index]) memory[offset(DATA_WIDTH_A, ada) + bit_index] <= data_a[bit_index];

  always @(posedge CLKB)
    if (write_b)
      for (int bit_index = 0; bit_index < 18; bit_index++)
        if (mask_b[bit_index]) memory[offset(DATA_WIDTH_B, adb) + bit_index] <= data_b[bit_index];

  // ----------------------------------------------------------------
  // Reads, port B carrying the 36-bit word
  // ----------------------------------------------------------------
  logic [35:0] latch_a = '0, latch_b = '0;
  logic [35:0] out_a = '0, out_b = '0;

  always @(posedge CLKA or posedge async_reset_a)
    if (async_reset_a || RSTA)
      latch_a <= '0;
    else if (CEA && select_a && !WIDE)
      if (!WEA)                                latch_a <= old_a;
      else if (WRITEMODE_A == "WRITETHROUGH")    latch_a <= (old_a & ~mask_a) | (data_a & mask_a);
      else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= old_a;

  always @(posedge CLKB or posedge async_reset_b)
    if (async_reset_b || RSTB)
      latch_b <= '0;
    else if (CEB && select_b)
      if (!write_b)                              latch_b <= old_b;
      else if (WRITEMODE_B == "WRITETHROUGH")    latch_b <= (old_b & ~mask_b) | (data_b & mask_b);
      else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= old_b;

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------
  always @(posedge CLKA)
    if (RSTA) out_a <= '0;
    else if (OCEA) out_a <= latch_a;

  always @(posedge CLKB)
    if (RSTB) out_b <= '0;
    else if (OCEB) out_b <= latch_b;

  wire [35:0] read_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
  wire [17:0] doa    = WIDE ? read_b[17:0]  : read_a[17:0];
  wire [17:0] dob    = WIDE ? read_b[35:18] : read_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule

// ==================================================================
// MULT18X18D
// ==================================================================
// Only the unregistered multiplier that yosys maps is modelled, and a
// register setting stops the simulation.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9,
  input  A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9,
  input  B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9,
  input  C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27,
  output P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9,
  output P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D model: registers and bypass not modelled");

  wire        [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire        [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [18:0] a_wide = {SIGNEDA & a[17], a};
  wire signed [18:0] b_wide = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
          ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
          ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
          ROC2, ROC1, ROC0} = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
          SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
          SROB4, SROB3, SROB2, SROB1, SROB0} = b;

endmodule

// ==================================================================
// TRELLIS_IO
// ==================================================================
// The yosys model compares T with z, which Verilator refuses on a pin of
// the top level. The netlist's pads are renamed to this cell, which
// covers the bidirectional pads of the SDRAM data bus.
module gate_TRELLIS_IO #(
  parameter DIR = "BIDIR"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  initial
    if (DIR != "BIDIR") $fatal(1, "gate_TRELLIS_IO: direction %s not modelled", DIR);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
