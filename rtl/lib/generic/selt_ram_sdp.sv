// ------------------------------------------------------------------
// selt_ram_sdp.sv - simple dual-port RAM, generic behavioural model
// ------------------------------------------------------------------
module selt_ram_sdp #(
  parameter int    WIDTH     = 18,
  parameter int    DEPTH     = 1024,
  parameter        INIT_FILE = "",
  parameter bit    OUTPUT_REG = 1'b0,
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

  logic [WIDTH-1:0] mem [DEPTH];

  initial if (INIT_FILE != "") $readmemh(INIT_FILE, mem);

  logic [WIDTH-1:0] read_word;

  // optional output register, one more cycle of read latency
  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge clk) rd_data <= read_word;
  end else begin : g_no_output_reg
    assign rd_data = read_word;
  end

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) read_word <= mem[rd_addr];
  end

endmodule
