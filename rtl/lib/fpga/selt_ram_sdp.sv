// ------------------------------------------------------------------
// selt_ram_sdp.sv - simple dual-port RAM, FPGA block RAM
// ------------------------------------------------------------------
module selt_ram_sdp #(
  parameter int    WIDTH     = 18,
  parameter int    DEPTH     = 1024,
  parameter string INIT_FILE = "",
  localparam int   ADDR_W    = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

  initial if (INIT_FILE != "") $readmemh(INIT_FILE, mem);

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= mem[rd_addr];
  end

endmodule
