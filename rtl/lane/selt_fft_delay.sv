// ------------------------------------------------------------------
// selt_fft_delay.sv - feedback delay line of a butterfly stage
// ------------------------------------------------------------------
module selt_fft_delay #(
  parameter int WIDTH     = 36,
  parameter int DEPTH     = 1024,
  parameter int RAM_DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  if (DEPTH >= RAM_DEPTH) begin : g_ram

    localparam int ADDR_W = $clog2(DEPTH);

    logic [ADDR_W-1:0] address;
    logic [WIDTH-1:0]  ram_data;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)       address <= '0;
      else if (advance) address <= address + 1'b1;

    // Read two entries ahead of the write pointer: one cycle for the RAM
    // and one for the register after it, so a word comes back DEPTH
    // advances after it was written and read and write never collide.
    // Synthesis sees the fixed offset and adds no collision logic.
    selt_ram_sdp #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) ram (
      .clk     (clk),
      .wr_en   (advance),
      .wr_addr (address),
      .wr_data (write_data),
      .rd_en   (advance),
      .rd_addr (address + ADDR_W'(2)),
      .rd_data (ram_data)
    );

    always_ff @(posedge clk)
      if (advance) read_data <= ram_data;

  end else begin : g_registers

    logic [WIDTH-1:0] chain [DEPTH];

    always_ff @(posedge clk)
      if (advance) begin
        chain[0] <= write_data;
        for (int i = 1; i < DEPTH; i++) chain[i] <= chain[i-1];
      end

    assign read_data = chain[DEPTH-1];

  end

endmodule
