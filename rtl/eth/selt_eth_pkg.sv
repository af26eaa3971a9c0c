// ------------------------------------------------------------------
// selt_eth_pkg.sv - host port constants and CRC step
// ------------------------------------------------------------------
package selt_eth_pkg;

  // ================================================================
  // Host protocol
  // ================================================================

  localparam logic [15:0] HOST_MAGIC       = 16'h5E17;
  localparam int          MAX_ITEMS        = 120;
  localparam int          MAX_BLOCK_WORDS  = 256;
  localparam int          MAX_REPLY_BYTES  = 1472;
  localparam int          HEADER_BYTES     = 10;

  localparam logic [7:0]  OP_REG_READ      = 8'h01;
  localparam logic [7:0]  OP_REG_WRITE     = 8'h02;
  localparam logic [7:0]  OP_BLOCK_READ    = 8'h03;

  localparam logic [7:0]  STATUS_OK        = 8'h00;
  localparam logic [7:0]  STATUS_BAD       = 8'h01;
  localparam logic [7:0]  STATUS_TOO_LONG  = 8'h02;
  localparam logic [7:0]  STATUS_ITEM      = 8'h03;
  localparam logic [7:0]  STATUS_CLOSED    = 8'h04;

  localparam logic [7:0]  ITEM_OK          = 8'h00;
  localparam logic [7:0]  ITEM_BUS_ERROR   = 8'h01;
  localparam logic [7:0]  ITEM_BUS_RESET   = 8'h02;
  localparam logic [7:0]  ITEM_MEM_ABORT   = 8'h03;

  localparam logic [7:0]  FLAG_FRESH       = 8'h01;
  localparam int          FLAG_OPEN_BIT    = 0;

  // ================================================================
  // Frame layout
  // ================================================================

  localparam logic [15:0] TYPE_IPV4        = 16'h0800;
  localparam logic [15:0] TYPE_ARP         = 16'h0806;
  localparam int          ITEMS_OFFSET     = 50;
  localparam int          ITEM_BYTES       = 12;

  // ================================================================
  // CRC-32, reflected, one byte per step
  // ================================================================

  localparam logic [31:0] CRC_RESIDUE      = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

endpackage
