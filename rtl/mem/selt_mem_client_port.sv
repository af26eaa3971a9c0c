// ------------------------------------------------------------------
// selt_mem_client_port.sv - SDRAM client port, crossing into mem_clk
// ------------------------------------------------------------------
module selt_mem_client_port #(
  parameter int  WR_DEPTH  = 512,
  parameter int  RD_DEPTH  = 512,
  parameter int  REQ_DEPTH = 4,
  parameter int  RD_CROSS  = 16,
  parameter int  SYNC_STAGES = 2,
  localparam int WR_W      = $clog2(WR_DEPTH) + 1,
  localparam int RD_W      = $clog2(RD_DEPTH) + 1
) (
  // client clock
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [23:0] req_addr,
  input  logic [8:0]  req_len,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [15:0] wr_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_data,
  /* verilator lint_off SYMRSVDWORD */
  output logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        wr_idle,

  // mem_clk, towards the arbiter
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  output logic        m_req_valid,
  input  logic        m_req_ready,
  output logic        m_req_write,
  output logic [23:0] m_req_addr,
  output logic [8:0]  m_req_len,
  input  logic        m_wr_take,
  output logic [15:0] m_wr_data,
  output logic        m_wr_mask,
  input  logic        m_rd_valid,
  input  logic [15:0] m_rd_data
);

  localparam int REQUEST_W = 1 + 24 + 9;

  // The client side takes its reset through a synchronizer of its own,
  // because the client reset comes from across the die and its release
  // would otherwise reach the crossings next to the memory system within
  // one client cycle.
  logic client_rst_n;

  selt_reset_sync client_reset (.clk (clk), .rst_in_n (rst_n), .rst_out_n (client_rst_n));

  // ================================================================
  // Crossings
  // ================================================================
  logic                 request_push, request_ready, request_active, request_abort;
  logic                 request_pop, request_valid, request_mem_active;
  logic [REQUEST_W-1:0] request_word;
  logic                 write_push, write_ready, write_active, write_abort;
  logic                 write_word_valid, write_pop, write_mem_active;
  logic [15:0]          write_word;
  logic [WR_W-1:0]      write_stored;
  logic                 read_push, read_mem_active;
  logic                 read_active, read_abort;
  logic                 cross_push, cross_ready, cross_valid, cross_take;
  logic [15:0]          cross_word, cross_data;
  logic                 client_in_flight;
  logic                 request_ready_next, request_active_next, write_active_next, read_active_next;

  selt_fifo_async #(.WIDTH (REQUEST_W), .DEPTH (REQ_DEPTH), .SYNC_STAGES (SYNC_STAGES)) request_fifo (
    .wr_clk       (clk),
    .wr_rst_n     (client_rst_n),
    .wr_valid     (request_push),
    .wr_ready     (request_ready),
    .wr_data      ({req_write, req_addr, req_len}),
    .wr_in_flight (client_in_flight),
    .wr_active    (request_active),
    .wr_abort     (request_abort),
    .wr_count     (),
    .wr_ready_next  (request_ready_next),
    .wr_active_next (request_active_next),
    .rd_clk       (mem_clk),
    .rd_rst_n     (mem_rst_n),
    .rd_valid     (request_valid),
    .rd_ready     (request_pop),
    .rd_data      (request_word),
    .rd_in_flight (1'b0),
    .rd_active    (request_mem_active),
    .rd_abort     (),
    .rd_count     (),
    .rd_active_next ()
  );

  selt_fifo_async #(.WIDTH (16), .DEPTH (WR_DEPTH), .SYNC_STAGES (SYNC_STAGES)) write_fifo (
    .wr_clk       (clk),
    .wr_rst_n     (client_rst_n),
    .wr_valid     (write_push),
    .wr_ready     (write_ready),
    .wr_data      (wr_data),
    .wr_in_flight (client_in_flight),
    .wr_active    (write_active),
    .wr_abort     (write_abort),
    .wr_count     (),
    .wr_ready_next  (),
    .wr_active_next (write_active_next),
    .rd_clk       (mem_clk),
    .rd_rst_n     (mem_rst_n),
    .rd_valid     (write_word_valid),
    .rd_ready     (write_pop),
    .rd_data      (write_word),
    .rd_in_flight (1'b0),
    .rd_active    (write_mem_active),
    .rd_abort     (),
    .rd_count     (write_stored),
    .rd_active_next ()
  );

  // Read words wait in a block RAM on the mem_clk side and cross through
  // a short register FIFO, so the block RAM output never reaches the
  // client clock.
  selt_fifo_async #(.WIDTH (16), .DEPTH (RD_CROSS), .SYNC_STAGES (SYNC_STAGES)) read_fifo (
    .wr_clk       (mem_clk),
    .wr_rst_n     (mem_rst_n),
    .wr_valid     (cross_push),
    .wr_ready     (cross_ready),
    .wr_data      (cross_word),
    .wr_in_flight (1'b0),
    .wr_active    (read_mem_active),
    .wr_abort     (),
    .wr_count     (),
    .wr_ready_next  (),
    .wr_active_next (),
    .rd_clk       (clk),
    .rd_rst_n     (client_rst_n),
    .rd_valid     (cross_valid),
    .rd_ready     (cross_take),
    .rd_data      (cross_data),
    .rd_in_flight (client_in_flight),
    .rd_active    (read_active),
    .rd_abort     (read_abort),
    .rd_count     (),
    .rd_active_next (read_active_next)
  );

  // ================================================================
  // Client side
  // ================================================================
  logic        client_active;
  logic [10:0] read_expected;
  logic [10:0] write_owed;
  logic [2:0]  writes_open;
  logic        write_done_seen, write_done_previous, write_done;
  logic        abort_sent;
  logic        out_valid, spare_valid;
  logic [15:0] out_data, spare_data;
  logic        out_free, cross_move;

  // A request is counted a cycle after its push, so the ready decision
  // ends in the push flops and not in the counter adders. The counts plus
  // the pushed request equal the counts of a same-cycle update, and the
  // limits and the in-flight flag are judged on that sum.
  logic        pushed, pushed_write;
  logic [8:0]  pushed_len;
  logic        pushed_words;
  logic [10:0] length_less, length_limit;

  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) begin
      pushed       <= 1'b0;
      pushed_write <= 1'b0;
      pushed_len   <= '0;
      pushed_words <= 1'b0;
      length_less  <= '0;
      length_limit <= '0;
    end else begin
      pushed       <= request_push;
      pushed_write <= req_write;
      pushed_len   <= req_len;
      pushed_words <= request_push && req_write && req_len != '0;
      length_less  <= 11'(req_len) - 11'd1;
      length_limit <= 11'd768 - 11'(req_len);
    end

  // The counts and the read limit take the pushed request in the forms
  // they add, each prepared from the length alone, so no adder sits behind
  // the push and the take of a word only selects between two addends.
  logic        read_pushed, write_pushed;
  logic [10:0] read_add, read_add_less, read_limit, write_add, write_add_less;

  assign read_pushed    = pushed & ~pushed_write;
  assign write_pushed   = pushed & pushed_write;
  assign read_add       = read_pushed  ? 11'(pushed_len) : 11'd0;
  assign read_add_less  = read_pushed  ? length_less     : 11'h7FF;
  assign read_limit     = read_pushed  ? length_limit    : 11'd768;
  assign write_add      = write_pushed ? 11'(pushed_len) : 11'd0;
  assign write_add_less = write_pushed ? length_less     : 11'h7FF;

  // limits registered, with room for the request of the same cycle
  logic [2:0]  writes_open_all;
  logic        accept_room;

  assign writes_open_all = writes_open + 3'(pushed && pushed_write);

  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) accept_room <= 1'b0;
    else        accept_room <= client_active & (writes_open_all < 3'd6) & (read_expected <= read_limit);

  // The room flag already holds the last cycle's client_active, so the
  // ready leaves out the three crossings' status. A request taken in the
  // first cycle of a clear is the same as one taken a cycle earlier, and
  // the clear discards it with the request queue.
  //
  // The crossings' status flags sit beside their storage, next to the
  // memory system. The client side uses registered copies of them, loaded
  // from the values the flags take at the next edge, so each copy equals
  // its flag in every cycle and the client logic starts at a flip-flop of
  // its own. The copies are compared with the flags in every simulation.
  logic client_active_copy, request_ready_copy;

  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) begin
      client_active_copy <= 1'b0;
      request_ready_copy <= 1'b0;
    end else begin
      client_active_copy <= request_active_next & write_active_next & read_active_next;
      request_ready_copy <= request_ready_next;
    end

  assign client_active = client_active_copy;
  assign req_ready     = request_ready_copy & accept_room;

`ifndef SYNTHESIS
  always @(posedge clk or negedge client_rst_n)
    if (client_rst_n && (client_active_copy !== (request_active & write_active & read_active)
                  || request_ready_copy !== request_ready))
      $error("selt_mem_client_port: registered crossing status differs from the crossings at %0t", $time);
`endif
  assign request_push  = req_valid & req_ready;
  assign wr_ready      = write_ready & client_active & ((write_owed != '0) | pushed_words);
  assign write_push    = wr_valid & wr_ready;

  assign client_in_flight = (read_expected != '0) | (write_owed != '0) | (writes_open != '0) | pushed;

  // write completions come back as a toggle
  logic write_done_toggle;

  selt_sync sync_write_done (.clk (clk), .rst_n (client_rst_n), .d (write_done_toggle), .q (write_done_seen));

  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) write_done_previous <= 1'b0;
    else        write_done_previous <= write_done_seen;

  assign write_done = write_done_seen ^ write_done_previous;

  // transfers in flight
  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) begin
      read_expected <= '0;
      write_owed    <= '0;
      writes_open   <= '0;
    end else if (!client_active) begin
      read_expected <= '0;
      write_owed    <= '0;
      writes_open   <= '0;
    end else begin
      read_expected <= read_expected + ((out_valid && rd_ready) ? read_add_less : read_add);
      write_owed    <= write_owed + (write_push ? write_add_less : write_add);
      writes_open   <= writes_open_all - 3'(write_done && writes_open_all != '0);
    end

  // no write accepted and not yet at the SDRAM pins
  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) wr_idle <= 1'b1;
    else               wr_idle <= !client_active
                                  || (write_owed == '0 && writes_open == '0 && !(pushed && pushed_write)
                                      && !(request_push && req_write));

  // one abort per clear, whichever crossing reports it first
  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) begin
      abort      <= 1'b0;
      abort_sent <= 1'b0;
    end else begin
      abort <= (request_abort | write_abort | read_abort) & ~abort_sent;
      if (request_abort | write_abort | read_abort) abort_sent <= 1'b1;
      else if (client_active)                       abort_sent <= 1'b0;
    end

  // read output registers
  // The crossing is read into an output word and a spare, so the client's
  // take only steers these two registers and never reaches the crossing's
  // pointers. The spare is empty whenever the crossing may move a word.
  assign cross_take = ~spare_valid;
  assign cross_move = cross_valid & ~spare_valid;
  assign out_free   = ~out_valid | rd_ready;
  assign rd_valid   = out_valid & client_active;
  assign rd_data    = out_data;

  always_ff @(posedge clk or negedge client_rst_n)
    if (!client_rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!client_active) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid | cross_move;
      spare_valid <= 1'b0;
    end else if (cross_move) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (out_free) out_data <= spare_valid ? spare_data : cross_data;
    if (!out_free && cross_move) spare_data <= cross_data;
  end

  // ================================================================
  // mem_clk side
  // ================================================================
  logic        mem_active;
  logic        pending, pending_write;
  logic [23:0] pending_addr;
  logic [8:0]  pending_len;
  logic [9:0]  write_remaining;
  logic [10:0] read_outstanding;
  logic        write_dead, read_discard;
  logic        eligible;

  assign mem_active  = request_mem_active & write_mem_active & read_mem_active;
  assign request_pop = request_valid & ~pending;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      pending       <= 1'b0;
      pending_write <= 1'b0;
      pending_addr  <= '0;
      pending_len   <= '0;
    end else if (!mem_active) begin
      pending <= 1'b0;
    end else if (request_pop) begin
      pending                                  <= 1'b1;
      {pending_write, pending_addr, pending_len} <= request_word;
    end else if (m_req_valid && m_req_ready) begin
      pending <= 1'b0;
    end

  // The grant is counted a cycle late, off the arbiter's path. The first
  // word of a burst moves at least three cycles after its grant.
  logic       granted, granted_write;
  logic [8:0] granted_len;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      granted       <= 1'b0;
      granted_write <= 1'b0;
      granted_len   <= '0;
    end else begin
      granted       <= m_req_valid & m_req_ready;
      granted_write <= pending_write;
      granted_len   <= pending_len;
    end

  // ================================================================
  // Read store, mem_clk
  // ================================================================
  // A burst is written into the store at the SDRAM rate. Words are fetched
  // into a queue of three ahead of the crossing, only while the queue has
  // room for the fetch and for the two still in the RAM's read pipeline,
  // because the RAM keeps its output register and delivers two cycles
  // after the fetch. The store is emptied whenever the port clears.
  logic [RD_W-1:0] store_write, store_read, store_level;
  logic            store_space, store_fetch, fetched_1, fetched_2, queue_pop;
  logic [15:0]     store_word;
  logic [1:0]      queue_count;
  logic [15:0]     queue [3];

  selt_ram_sdp #(.WIDTH (16), .DEPTH (RD_DEPTH), .OUTPUT_REG (1'b1)) read_store (
    .clk     (mem_clk),
    .wr_en   (read_push),
    .wr_addr (store_write[RD_W-2:0]),
    .wr_data (m_rd_data),
    .rd_en   (store_fetch),
    .rd_addr (store_read[RD_W-2:0]),
    .rd_data (store_word)
  );

  assign store_level = store_write - store_read;
  assign store_fetch = mem_active & (store_write != store_read)
                       & (3'(queue_count) + 3'(fetched_1) + 3'(fetched_2) < 3'd3);
  assign cross_push  = queue_count != 2'd0;
  assign cross_word  = queue[0];
  assign queue_pop   = cross_push & cross_ready;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      store_write <= '0;
      store_read  <= '0;
      store_space <= 1'b0;
      fetched_1   <= 1'b0;
      fetched_2   <= 1'b0;
      queue_count <= '0;
    end else if (!mem_active) begin
      store_write <= '0;
      store_read  <= '0;
      store_space <= 1'b0;
      fetched_1   <= 1'b0;
      fetched_2   <= 1'b0;
      queue_count <= '0;
    end else begin
      if (read_push)   store_write <= store_write + 1'b1;
      if (store_fetch) store_read  <= store_read + 1'b1;
      store_space <= store_level < RD_W'(RD_DEPTH - 1);
      fetched_1   <= store_fetch;
      fetched_2   <= fetched_1;
      queue_count <= queue_count + 2'(fetched_2) - 2'(queue_pop);
    end

  // the queue shifts on a pop, and a fetched word takes the first free place
  always_ff @(posedge mem_clk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (fetched_2) queue[queue_count - 2'(queue_pop)] <= store_word;
  end

  // A request is offered only when its whole burst can run without a
  // stall: all write words stored, or room for every read word. The
  // levels are registered for timing, so a read keeps two words spare,
  // one for the push that the registered level has not seen yet and one
  // that the store never fills, and no request is offered in the three
  // cycles after a grant, while the registered counts catch up.
  logic [WR_W-1:0] write_stored_seen;
  logic [RD_W-1:0] read_used_seen;
  logic [10:0]     write_available;
  logic [12:0]     read_room;
  logic [1:0]      grant_recent;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      write_stored_seen <= '0;
      read_used_seen    <= '1;
      write_available   <= '0;
      read_room         <= '1;
      grant_recent      <= '0;
    end else begin
      write_stored_seen <= write_stored;
      read_used_seen    <= mem_active ? store_level : RD_W'(RD_DEPTH);
      write_available   <= ({1'b0, write_stored_seen} >= {1'b0, write_remaining})
                           ? 11'(write_stored_seen) - 11'(write_remaining) : 11'd0;
      read_room         <= 13'(RD_DEPTH) - 13'(read_used_seen) - 13'(read_outstanding) - 13'd2;
      grant_recent      <= {grant_recent[0], granted};
    end

  assign eligible = pending_write ? (write_available >= 11'(pending_len))
                                  : (!read_room[12] && read_room[11:0] >= 12'(pending_len));

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) m_req_valid <= 1'b0;
    else            m_req_valid <= pending & eligible & mem_active & ~write_dead & ~read_discard
                                   & ~(m_req_valid & m_req_ready) & ~granted & ~|grant_recent;

  assign m_req_write = pending_write;
  assign m_req_addr  = pending_addr;
  assign m_req_len   = pending_len;

  // write words, masked once the crossing was cleared under the burst
  assign write_pop = m_wr_take & write_word_valid & ~write_dead;
  assign m_wr_data = write_word;
  assign m_wr_mask = ~write_word_valid | write_dead;

  // read words, dropped once the crossing was cleared under the burst
  assign read_push = m_rd_valid & ~read_discard & mem_active & store_space;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      write_remaining  <= '0;
      read_outstanding <= '0;
      write_dead       <= 1'b0;
      read_discard     <= 1'b0;
    end else begin
      write_remaining  <= write_remaining + ((granted && granted_write) ? 10'(granted_len) : 10'd0)
                                          - 10'(m_wr_take);
      read_outstanding <= read_outstanding + ((granted && !granted_write) ? 11'(granted_len) : 11'd0)
                                            - 11'(m_rd_valid);

      if (write_remaining == 10'(m_wr_take))                                     write_dead <= 1'b0;
      else if (!mem_active || (m_wr_take && !write_word_valid))                  write_dead <= 1'b1;

      if (read_outstanding == 11'(m_rd_valid))                                   read_discard <= 1'b0;
      else if (!mem_active)                                                      read_discard <= 1'b1;
    end

  // completion toggle after the last word has reached the pins
  logic [3:0] done_delay;

  initial write_done_toggle = 1'b0;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) done_delay <= '0;
    else            done_delay <= {done_delay[2:0], m_wr_take && write_remaining == 10'd1};

  // The toggle keeps its value through a mem_clk reset, so a reset never
  // shows the client side a completion that did not happen.
  always_ff @(posedge mem_clk)
    if (done_delay[3]) write_done_toggle <= ~write_done_toggle;

endmodule
