// ------------------------------------------------------------------
// fifo_abort_props.sv - abort never meets an active port
// ------------------------------------------------------------------
module fifo_abort_props (
  (* gclk *) input logic formal_clock,
  input logic        wr_clk,
  input logic        wr_rst_n,
  input logic        wr_valid,
  input logic [3:0]  wr_data,
  input logic        wr_in_flight,
  input logic        rd_clk,
  input logic        rd_rst_n,
  input logic        rd_ready,
  input logic        rd_in_flight
);

  logic       wr_ready, wr_active, wr_abort;
  logic       rd_valid, rd_active, rd_abort;
  logic [3:0] rd_data;

  selt_fifo_async #(.WIDTH(4), .DEPTH(2)) dut (
    .wr_clk, .wr_rst_n, .wr_valid, .wr_ready, .wr_data, .wr_in_flight,
    .wr_active, .wr_abort, .wr_count (), .wr_ready_next (), .wr_active_next (),
    .rd_clk, .rd_rst_n, .rd_valid, .rd_ready, .rd_data, .rd_in_flight,
    .rd_active, .rd_abort, .rd_count (), .rd_active_next ()
  );

  // start from both sides in reset
  logic started = 1'b0;
  always_ff @(posedge formal_clock) started <= 1'b1;
  always_comb if (!started) assume (!wr_rst_n && !rd_rst_n);

  always_comb begin
    assert (!(wr_abort && wr_active));
    assert (!(rd_abort && rd_active));
  end

endmodule
