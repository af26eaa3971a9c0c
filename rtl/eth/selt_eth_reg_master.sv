// ------------------------------------------------------------------
// selt_eth_reg_master.sv - register bus master across to core_clk
// ------------------------------------------------------------------
module selt_eth_reg_master (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // engine side
  output logic        bus_alive,
  output logic        bus_abort,
  input  logic        waiting,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [31:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // register bus
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [31:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  output logic        reg_rsp_ready,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error
);

  // ================================================================
  // Request and response crossings
  // ================================================================

  logic        request_active;
  logic        request_abort;
  logic        request_valid;
  logic        request_take;
  logic [64:0] request_word;
  logic        response_active;
  logic        response_abort;
  logic        response_push;
  logic        issued;
  logic        command_ready;
  logic        held_valid;
  logic [64:0] held_command;

  selt_fifo_async #(.WIDTH(65), .DEPTH(2)) request_fifo (
    .wr_clk       (tx_clk),
    .wr_rst_n     (tx_rst_n),
    .wr_valid     (held_valid),
    .wr_ready     (command_ready),
    .wr_data      (held_command),
    .wr_in_flight (waiting),
    .wr_active    (request_active),
    .wr_abort     (request_abort),
    .wr_count     (),
    .wr_ready_next  (),
    .wr_active_next (),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_valid     (request_valid),
    .rd_ready     (request_take),
    .rd_data      (request_word),
    .rd_in_flight (issued),
    .rd_active    (),
    .rd_abort     (),
    .rd_count     (),
    .rd_active_next ()
  );

  selt_fifo_async #(.WIDTH(33), .DEPTH(2)) response_fifo (
    .wr_clk       (core_clk),
    .wr_rst_n     (core_rst_n),
    .wr_valid     (response_push),
    .wr_ready     (),
    .wr_data      ({reg_rsp_error, reg_rsp_rdata}),
    .wr_in_flight (issued),
    .wr_active    (),
    .wr_abort     (),
    .wr_count     (),
    .wr_ready_next  (),
    .wr_active_next (),
    .rd_clk       (tx_clk),
    .rd_rst_n     (tx_rst_n),
    .rd_valid     (rsp_valid),
    .rd_ready     (1'b1),
    .rd_data      ({rsp_error, rsp_rdata}),
    .rd_in_flight (waiting),
    .rd_active    (response_active),
    .rd_abort     (response_abort),
    .rd_count     (),
    .rd_active_next ()
  );

  // The command waits in a register beside the request FIFO, so the
  // FIFO's ready and clear terms end here and not in the engine. A clear
  // drops a waiting command, and the engine then sees the bus not alive.
  assign cmd_ready = ~held_valid;

  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n)                      held_valid <= 1'b0;
    else if (!request_active)           held_valid <= 1'b0;
    else if (cmd_valid && !held_valid)  held_valid <= 1'b1;
    else if (command_ready)             held_valid <= 1'b0;

  always_ff @(posedge tx_clk)
    if (cmd_valid && !held_valid) held_command <= {cmd_write, cmd_addr, cmd_wdata};

  assign bus_alive = request_active && response_active;
  assign bus_abort = request_abort || response_abort;

  // ================================================================
  // Bus side
  // ================================================================

  // A slave may answer in the cycle that it takes the request. A response
  // that finds the host side cleared is dropped, as nobody waits for it.
  assign reg_req_valid = request_valid && !issued;
  assign reg_req_write = request_word[64];
  assign reg_req_addr  = request_word[63:32];
  assign reg_req_wdata = request_word[31:0];
  assign request_take  = reg_req_valid && reg_req_ready;
  assign reg_rsp_ready = issued || request_take;
  assign response_push = reg_rsp_valid && reg_rsp_ready;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)        issued <= 1'b0;
    else if (response_push) issued <= 1'b0;
    else if (request_take)  issued <= 1'b1;

endmodule
