// ------------------------------------------------------------------
// selt_eth_rx_ring.sv - dual-clock receive frame ring
// ------------------------------------------------------------------
module selt_eth_rx_ring #(
  parameter int  DEPTH  = 2048,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  // receive side
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       wr_valid,
  input  logic [7:0] wr_data,
  input  logic       wr_last,
  input  logic       wr_commit,
  input  logic       wr_discard,

  // engine side
  input  logic       tx_clk,
  input  logic       tx_rst_n,
  output logic       rd_alive,
  output logic       rd_frame_ready,
  output logic       rd_available,
  input  logic       rd_en,
  output logic [7:0] rd_data,
  output logic       rd_last,
  input  logic       rd_release,
  input  logic [10:0] rd_release_count
);

  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] g);
    logic [PTR_W-1:0] b;
    b[PTR_W-1] = g[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // ================================================================
  // Resets
  // ================================================================

  // Either side's reset clears both sides, so the pointers never disagree.
  logic wr_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic rd_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  selt_reset_sync wr_reset (.clk(rx_clk), .rst_in_n(rx_rst_n & tx_rst_n), .rst_out_n(wr_rst_n));
  selt_reset_sync rd_reset (.clk(tx_clk), .rst_in_n(tx_rst_n & rx_rst_n), .rst_out_n(rd_rst_n));

  // The engine samples the reset state, so it is synchronized first.
  selt_sync alive_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(rd_rst_n), .q(rd_alive));

  logic [PTR_W-1:0] published_rd_gray;

  // ================================================================
  // Write side
  // ================================================================

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] frame_start;
  logic [PTR_W-1:0] published_wr;
  logic [PTR_W-1:0] published_wr_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] read_ptr_at_wr;
  logic             wr_full;
  logic             overflow;

  selt_sync #(.WIDTH(PTR_W)) read_to_wr (
    .clk (rx_clk), .rst_n (wr_rst_n), .d (published_rd_gray), .q (read_gray_sync)
  );


  // The committed pointer is published one step per cycle, so its Gray
  // code changes by one bit at a time across the crossing.
  always_ff @(posedge rx_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_ptr            <= '0;
      frame_start       <= '0;
      published_wr      <= '0;
      published_wr_gray <= '0;
      overflow          <= 1'b0;
      read_ptr_at_wr    <= '0;
      wr_full           <= 1'b0;
    end else begin
      logic [PTR_W-1:0] next_ptr;
      logic             drop;
      read_ptr_at_wr <= from_gray(read_gray_sync);

      // registered a cycle late, so it keeps two entries of margin
      wr_full <= (wr_ptr - read_ptr_at_wr) >= PTR_W'(DEPTH - 2);

      next_ptr = wr_ptr + PTR_W'(wr_valid && !wr_full);
      drop     = wr_discard || (wr_commit && (overflow || (wr_valid && wr_full)));

      if (drop) begin
        wr_ptr   <= frame_start;
        overflow <= 1'b0;
      end else begin
        wr_ptr <= next_ptr;
        if (wr_valid && wr_full) overflow <= 1'b1;
        if (wr_commit) begin
          frame_start <= next_ptr;
          overflow    <= 1'b0;
        end
      end

      if (published_wr != frame_start) published_wr <= published_wr + 1'b1;
      published_wr_gray <= to_gray(published_wr);
    end

  // ================================================================
  // Frame memory
  // ================================================================

  logic [ADDR_W-1:0] rd_addr;

  // read every cycle, the engine tracks which words are valid
  selt_ram_2clk #(.WIDTH(9), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) frames (
    .wr_clk  (rx_clk),
    .wr_en   (wr_valid && !wr_full && wr_rst_n),
    .wr_addr (wr_ptr[ADDR_W-1:0]),
    .wr_data ({wr_last, wr_data}),
    .rd_clk  (tx_clk),
    .rd_en   (1'b1),
    .rd_addr (rd_addr),
    .rd_data ({rd_last, rd_data})
  );

  // ================================================================
  // Read side
  // ================================================================

  logic [PTR_W-1:0] rd_next;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] published_rd;
  logic [PTR_W-1:0] commit_gray_sync;
  logic [PTR_W-1:0] commit_at_rd;
  logic [PTR_W-1:0] level;
  logic             read_before;

  selt_sync #(.WIDTH(PTR_W)) commit_to_rd (
    .clk (tx_clk), .rst_n (rd_rst_n), .d (published_wr_gray), .q (commit_gray_sync)
  );

  // The level is a cycle old, so a read in that cycle is taken off it.
  assign rd_available   = rd_rst_n && (level[PTR_W-1:1] != '0 || (level[0] && !read_before));
  assign rd_addr        = rd_next[ADDR_W-1:0];

  always_ff @(posedge tx_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_next           <= '0;
      rd_ptr            <= '0;
      published_rd      <= '0;
      published_rd_gray <= '0;
      commit_at_rd      <= '0;
      level             <= '0;
      read_before       <= 1'b0;
      rd_frame_ready    <= 1'b0;
    end else begin
      commit_at_rd <= from_gray(commit_gray_sync);
      level        <= commit_at_rd - rd_next;
      read_before  <= rd_en && rd_available && !rd_release;

      // The flag trails a release by a cycle, which is harmless because
      // the engine is still checking that frame.
      rd_frame_ready <= rd_ptr != commit_at_rd;

      // reads past the end of a frame are taken back by the release
      if (rd_release) begin
        rd_ptr  <= rd_ptr + PTR_W'(rd_release_count);
        rd_next <= rd_ptr + PTR_W'(rd_release_count);
      end else if (rd_en && rd_available) begin
        rd_next <= rd_next + 1'b1;
      end

      if (published_rd != rd_ptr) published_rd <= published_rd + 1'b1;
      published_rd_gray <= to_gray(published_rd);
    end

endmodule
