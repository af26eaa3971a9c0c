// ------------------------------------------------------------------
// selt_rom.sv - initialized ROM, FPGA block RAM
// ------------------------------------------------------------------
module selt_rom #(
  parameter int    WIDTH     = 36,
  parameter int    DEPTH     = 2048,
  parameter        INIT_FILE = "",
  localparam int   ADDR_W    = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

  initial $readmemh(INIT_FILE, mem);

  always_ff @(posedge clk)
    if (rd_en) rd_data <= mem[rd_addr];

endmodule
