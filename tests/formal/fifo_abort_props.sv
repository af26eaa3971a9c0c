// ------------------------------------------------------------------
// fifo_abort_props.sv - FIFO abort and status copy properties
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

  // start from both sides in reset
  logic started = 1'b0;
  always_ff @(posedge formal_clock) started <= 1'b1;
  always_comb if (!started) assume (!wr_rst_n && !rd_rst_n);

  // Both configurations see the same inputs. The second has the stages
  // and depth of the host port's request crossing and the RAM output.
  for (genvar index = 0; index < 2; index++) begin : setup
    localparam int STAGES    = 2 + index;
    localparam int DEPTH     = 2 << index;
    localparam bit REGISTERS = (index == 0);

    logic wr_ready, wr_active, wr_abort, wr_ready_next, wr_active_next;
    logic rd_valid, rd_active, rd_abort, rd_active_next;
    logic [3:0] rd_data;

    selt_fifo_async #(.WIDTH(4), .DEPTH(DEPTH), .REGISTERS(REGISTERS), .SYNC_STAGES(STAGES)) dut (
      .wr_clk, .wr_rst_n, .wr_valid, .wr_ready, .wr_data, .wr_in_flight,
      .wr_active, .wr_abort, .wr_count (), .wr_ready_next, .wr_active_next,
      .rd_clk, .rd_rst_n, .rd_valid, .rd_ready, .rd_data, .rd_in_flight,
      .rd_active, .rd_abort, .rd_count (), .rd_active_next
    );

    // abort never meets an active port
    always_comb begin
      assert (!(wr_abort && wr_active));
      assert (!(rd_abort && rd_active));
    end

    // registered copies, reset with their side
    logic wr_ready_copy, wr_active_copy, rd_active_copy;

    always_ff @(posedge wr_clk or negedge wr_rst_n)
      if (!wr_rst_n) begin
        wr_ready_copy  <= 1'b0;
        wr_active_copy <= 1'b0;
      end else begin
        wr_ready_copy  <= wr_ready_next;
        wr_active_copy <= wr_active_next;
      end

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n) rd_active_copy <= 1'b0;
      else           rd_active_copy <= rd_active_next;

    always_comb begin
      wr_ready_copy_equal:  assert (wr_ready_copy == wr_ready);
      wr_active_copy_equal: assert (wr_active_copy == wr_active);
      rd_active_copy_equal: assert (rd_active_copy == rd_active);
    end
  end

endmodule
