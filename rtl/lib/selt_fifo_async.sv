// ------------------------------------------------------------------
// selt_fifo_async.sv - dual-clock gray-pointer FIFO, paired reset
// ------------------------------------------------------------------
module selt_fifo_async #(
  parameter int  WIDTH       = 16,
  parameter int  DEPTH       = 16,
  parameter bit  REGISTERS   = (DEPTH <= 16),
  parameter int  SYNC_STAGES = 2,
  localparam int ADDR_W      = $clog2(DEPTH),
  localparam int COUNT_W     = ADDR_W + 1
) (
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [WIDTH-1:0]   wr_data,
  input  logic               wr_in_flight,
  output logic               wr_active,
  output logic               wr_abort,
  output logic [COUNT_W-1:0] wr_count,
  // the values wr_ready and wr_active take at the next wr_clk edge
  output logic               wr_ready_next,
  output logic               wr_active_next,

  input  logic               rd_clk,
  input  logic               rd_rst_n,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               rd_in_flight,
  output logic               rd_active,
  output logic               rd_abort,
  output logic [COUNT_W-1:0] rd_count,
  // the value rd_active takes at the next rd_clk edge
  output logic               rd_active_next
);

  localparam int SETTLE = SYNC_STAGES + 2;

  // ----------------------------------------------------------------
  // Gray code helpers
  // ----------------------------------------------------------------
  function automatic logic [COUNT_W-1:0] to_gray(input logic [COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, so synthesis builds a shallow tree
  // per bit rather than one chain through all of them.
  function automatic logic [COUNT_W-1:0] to_binary(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] value;
    for (int i = 0; i < COUNT_W; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Reset handshake
  // ----------------------------------------------------------------
  // A reset of either side sets its busy flag at once, which holds the
  // other side not ready, and then runs a four-phase request and
  // acknowledge. A request is raised only after the previous
  // acknowledge has been seen low, so a stale acknowledge is never
  // taken. Pointers are zeroed only while the other side is known to be
  // clear, so neither side can see a pointer jump while it is active,
  // however short the reset or slow the other clock.
  logic wr_pending, wr_request, wr_busy, wr_acknowledge, wr_peer_acknowledge, wr_peer_busy;
  logic rd_pending, rd_request, rd_busy, rd_acknowledge, rd_peer_acknowledge, rd_peer_busy;
  logic wr_clear, wr_zero, rd_clear, rd_zero;
  logic [SETTLE-1:0] wr_settle, rd_settle;

  // write side
  // The last stage of each status synchronizer is kept here, so that the
  // value it takes at the next edge is at hand for wr_ready_next.
  logic wr_acknowledge_early, wr_peer_acknowledge_early, wr_peer_busy_early;

  selt_sync #(.STAGES(SYNC_STAGES - 1), .RESET_VALUE(1'b0)) sync_rd_request (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (rd_request), .q (wr_acknowledge_early)
  );

  selt_sync #(.STAGES(SYNC_STAGES - 1), .RESET_VALUE(1'b1)) sync_rd_acknowledge (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (rd_acknowledge), .q (wr_peer_acknowledge_early)
  );

  selt_sync #(.STAGES(SYNC_STAGES - 1), .RESET_VALUE(1'b1)) sync_rd_busy (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (rd_busy), .q (wr_peer_busy_early)
  );

  (* async_reg = "true" *) logic wr_status_stage_ack, wr_status_stage_peer_ack, wr_status_stage_peer_busy;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_status_stage_ack       <= 1'b0;
      wr_status_stage_peer_ack  <= 1'b1;
      wr_status_stage_peer_busy <= 1'b1;
    end else begin
      wr_status_stage_ack       <= wr_acknowledge_early;
      wr_status_stage_peer_ack  <= wr_peer_acknowledge_early;
      wr_status_stage_peer_busy <= wr_peer_busy_early;
    end

  assign wr_acknowledge      = wr_status_stage_ack;
  assign wr_peer_acknowledge = wr_status_stage_peer_ack;
  assign wr_peer_busy        = wr_status_stage_peer_busy;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_pending <= 1'b1;
      wr_request <= 1'b0;
      wr_busy    <= 1'b1;
    end else if (wr_pending) begin
      if (!wr_peer_acknowledge) begin
        wr_pending <= 1'b0;
        wr_request <= 1'b1;
      end
    end else if (wr_request && wr_peer_acknowledge) begin
      wr_request <= 1'b0;
      wr_busy    <= 1'b0;
    end

  assign wr_clear = wr_busy | wr_acknowledge | wr_peer_acknowledge | wr_peer_busy;
  assign wr_zero  = (wr_request & wr_peer_acknowledge) | wr_acknowledge;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)     wr_settle <= '0;
    else if (wr_clear) wr_settle <= '0;
    else               wr_settle <= {wr_settle[SETTLE-2:0], 1'b1};

  assign wr_active      = wr_settle[SETTLE-1];
  assign wr_active_next = ~wr_clear & wr_settle[SETTLE-2];

  // read side
  selt_sync #(.STAGES(SYNC_STAGES), .RESET_VALUE(1'b0)) sync_wr_request (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (wr_request), .q (rd_acknowledge)
  );

  selt_sync #(.STAGES(SYNC_STAGES), .RESET_VALUE(1'b1)) sync_wr_acknowledge (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (wr_acknowledge), .q (rd_peer_acknowledge)
  );

  selt_sync #(.STAGES(SYNC_STAGES), .RESET_VALUE(1'b1)) sync_wr_busy (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (wr_busy), .q (rd_peer_busy)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_pending <= 1'b1;
      rd_request <= 1'b0;
      rd_busy    <= 1'b1;
    end else if (rd_pending) begin
      if (!rd_peer_acknowledge) begin
        rd_pending <= 1'b0;
        rd_request <= 1'b1;
      end
    end else if (rd_request && rd_peer_acknowledge) begin
      rd_request <= 1'b0;
      rd_busy    <= 1'b0;
    end

  assign rd_clear = rd_busy | rd_acknowledge | rd_peer_acknowledge | rd_peer_busy;
  assign rd_zero  = (rd_request & rd_peer_acknowledge) | rd_acknowledge;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)     rd_settle <= '0;
    else if (rd_clear) rd_settle <= '0;
    else               rd_settle <= {rd_settle[SETTLE-2:0], 1'b1};

  assign rd_active      = rd_settle[SETTLE-1];
  assign rd_active_next = ~rd_clear & rd_settle[SETTLE-2];

  // ----------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------
  // Pointers carry no reset on purpose: an own reset must leave them
  // frozen until the handshake allows zeroing them.
  logic [COUNT_W-1:0] wr_gray, rd_gray;
  logic [COUNT_W-1:0] wr_pointer, wr_peer_gray, wr_peer_pointer, wr_level;
  logic               wr_enable;

  selt_sync #(.WIDTH(COUNT_W), .STAGES(SYNC_STAGES)) sync_rd_gray (
    .clk (wr_clk), .rst_n (wr_rst_n), .d (rd_gray), .q (wr_peer_gray)
  );

  // The decoded pointer is registered to keep the gray decode out of the
  // level arithmetic; it only makes the level more pessimistic.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_peer_pointer <= '0;
    else           wr_peer_pointer <= to_binary(wr_peer_gray);

  // Room is registered, so the ready output does not wait for the level
  // subtraction. It is judged before the write of the same cycle, so it
  // asks for two free words and ready falls at DEPTH - 1 stored words.
  // The abort test uses a registered level too; the pointers it compares
  // are frozen by then.
  logic wr_space, wr_stored_any;
  logic wr_busy_next, wr_clear_next, wr_space_next;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_space      <= 1'b0;
      wr_stored_any <= 1'b0;
    end else begin
      wr_space      <= wr_space_next;
      wr_stored_any <= (wr_pointer != wr_peer_pointer);
    end

  assign wr_level        = wr_pointer - wr_peer_pointer;
  assign wr_ready        = wr_active & ~wr_clear & wr_space;

  // The next value of wr_ready, from the next values of its terms, so a
  // client far from this side can keep an exact registered copy of the
  // ready (tests/formal/fifo_abort_props.sv proves copy and ready equal).
  assign wr_busy_next  = wr_busy & ~(~wr_pending & wr_request & wr_peer_acknowledge);
  assign wr_clear_next = wr_busy_next | wr_acknowledge_early | wr_peer_acknowledge_early | wr_peer_busy_early;
  assign wr_space_next = (wr_pointer - wr_peer_pointer) < COUNT_W'(DEPTH - 1);
  assign wr_ready_next = wr_active_next & ~wr_clear_next & wr_space_next;
  assign wr_count        = (wr_active & ~wr_clear) ? wr_level : COUNT_W'(DEPTH);
  assign wr_enable       = wr_valid & wr_ready;

  always_ff @(posedge wr_clk)
    if (wr_zero) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (wr_enable) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray    <= to_gray(wr_pointer + 1'b1);
    end

  // abort on a clear from the read side
  logic wr_watch, wr_lost;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_watch <= 1'b0;
      wr_lost  <= 1'b0;
      wr_abort <= 1'b0;
    end else begin
      wr_abort <= 1'b0;
      if (wr_active && wr_clear) begin
        wr_watch <= ~wr_zero;
        wr_lost  <= wr_in_flight;
        wr_abort <= wr_zero & (wr_in_flight | wr_stored_any);
      end else if (wr_watch && wr_zero) begin
        wr_watch <= 1'b0;
        wr_abort <= wr_lost | wr_stored_any;
      end
    end

  // ----------------------------------------------------------------
  // Read pointers and output word
  // ----------------------------------------------------------------
  // The pointer sent to the write side counts words taken by the
  // reader, not words fetched, so the write side sees the output words
  // as still stored and knows they are lost if the read side is cleared.
  logic [COUNT_W-1:0] rd_pointer, rd_taken, rd_peer_gray, rd_peer_pointer, rd_stored, rd_level;
  logic               rd_fetch, rd_take, rd_holding, rd_move, out_holding;
  logic [WIDTH-1:0]   ram_data;

  selt_sync #(.WIDTH(COUNT_W), .STAGES(SYNC_STAGES)) sync_wr_gray (
    .clk (rd_clk), .rst_n (rd_rst_n), .d (wr_gray), .q (rd_peer_gray)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) rd_peer_pointer <= '0;
    else           rd_peer_pointer <= to_binary(rd_peer_gray);

  assign rd_stored = rd_peer_pointer - rd_pointer;

  // A word may be fetched when one is stored. The test is registered,
  // so it counts a fetch of the previous cycle as already done.
  logic rd_stored_one, rd_stored_two, rd_fetched, rd_word;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_stored_one <= 1'b0;
      rd_stored_two <= 1'b0;
      rd_fetched    <= 1'b0;
    end else begin
      rd_stored_one <= (rd_stored != '0);
      rd_stored_two <= (rd_stored > COUNT_W'(1));
      rd_fetched    <= rd_fetch;
    end

  assign rd_word = rd_stored_two | (rd_stored_one & ~rd_fetched);
  assign rd_level  = rd_stored + COUNT_W'(rd_holding) + COUNT_W'(out_holding);
  assign rd_count  = (rd_active & ~rd_clear) ? rd_level : '0;
  assign rd_take   = rd_valid & rd_ready;

  always_ff @(posedge rd_clk)
    if (rd_zero) begin
      rd_pointer <= '0;
      rd_taken   <= '0;
      rd_gray    <= '0;
    end else begin
      if (rd_fetch) rd_pointer <= rd_pointer + 1'b1;
      if (rd_take) begin
        rd_taken <= rd_taken + 1'b1;
        rd_gray  <= to_gray(rd_taken + 1'b1);
      end
    end

  // block RAM output, then a fabric register, because the block RAM
  // clock-to-output alone takes most of a mem_clk cycle
  if (!REGISTERS) begin : gen_output_stage
    assign rd_move  = rd_holding & (~out_holding | rd_take);
    assign rd_fetch = rd_active & ~rd_clear & rd_word & (~rd_holding | rd_move);
    assign rd_valid = rd_active & ~rd_clear & out_holding;

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n)     out_holding <= 1'b0;
      else if (rd_clear) out_holding <= 1'b0;
      else if (rd_move)  out_holding <= 1'b1;
      else if (rd_take)  out_holding <= 1'b0;

    always_ff @(posedge rd_clk)
      if (rd_move) rd_data <= ram_data;
  end else begin : gen_direct_output
    assign rd_move     = rd_take;
    assign rd_fetch    = rd_active & ~rd_clear & rd_word & (~rd_holding | rd_take);
    assign rd_valid    = rd_active & ~rd_clear & rd_holding;
    assign out_holding = 1'b0;
    assign rd_data     = ram_data;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)     rd_holding <= 1'b0;
    else if (rd_clear) rd_holding <= 1'b0;
    else if (rd_fetch) rd_holding <= 1'b1;
    else if (rd_move)  rd_holding <= 1'b0;

  // abort on a clear from the write side
  logic rd_watch, rd_lost;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_watch <= 1'b0;
      rd_lost  <= 1'b0;
      rd_abort <= 1'b0;
    end else begin
      rd_abort <= 1'b0;
      if (rd_active && rd_clear) begin
        rd_watch <= ~rd_zero;
        rd_lost  <= rd_in_flight | rd_holding | out_holding;
        rd_abort <= rd_zero & (rd_in_flight | rd_stored_one | rd_holding | out_holding);
      end else if (rd_watch && rd_zero) begin
        rd_watch <= 1'b0;
        rd_abort <= rd_lost | rd_stored_one;
      end
    end

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
  if (REGISTERS) begin : gen_registers
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_enable) storage[wr_pointer[ADDR_W-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_fetch) ram_data <= storage[rd_pointer[ADDR_W-1:0]];
  end else begin : gen_ram
    selt_ram_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .wr_clk  (wr_clk),
      .wr_en   (wr_enable),
      .wr_addr (wr_pointer[ADDR_W-1:0]),
      .wr_data (wr_data),
      .rd_clk  (rd_clk),
      .rd_en   (rd_fetch),
      .rd_addr (rd_pointer[ADDR_W-1:0]),
      .rd_data (ram_data)
    );
  end

endmodule
