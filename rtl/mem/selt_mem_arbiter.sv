// ------------------------------------------------------------------
// selt_mem_arbiter.sv - SDRAM arbiter with the trace writer port
// ------------------------------------------------------------------
module selt_mem_arbiter #(
  parameter int          TRACE_DEPTH = 1024,
  parameter int          TRACE_BURST = 128,
  parameter int          TRACE_FLUSH = 512,
  parameter logic [23:0] TRACE_BASE  = 24'h080000,
  localparam int         TRACE_W     = $clog2(TRACE_DEPTH) + 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // trace writer, in the trace clock
  input  logic        trace_clk,
  input  logic        trace_rst_n,
  input  logic        trace_valid,
  input  logic [15:0] trace_data,
  output logic        trace_ready,
  output logic        trace_gap,
  output logic [15:0] trace_lost,
  output logic        trace_empty,
  input  logic        trace_start = 1'b0,
  output logic        trace_started,
  output logic [23:0] trace_addr,

  // engine client, mem_clk side
  input  logic        engine_req_valid,
  output logic        engine_req_ready,
  input  logic        engine_req_write,
  input  logic [23:0] engine_req_addr,
  input  logic [8:0]  engine_req_len,
  output logic        engine_wr_take,
  input  logic [15:0] engine_wr_data,
  input  logic        engine_wr_mask,
  output logic        engine_rd_valid,
  output logic [15:0] engine_rd_data,

  // host client, mem_clk side
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [23:0] host_req_addr,
  input  logic [8:0]  host_req_len,
  output logic        host_wr_take,
  input  logic [15:0] host_wr_data,
  input  logic        host_wr_mask,
  output logic        host_rd_valid,
  output logic [15:0] host_rd_data,

  // controller
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [8:0]  cmd_len,
  output logic [1:0]  cmd_tag,
  input  logic        wr_take,
  input  logic [1:0]  wr_tag,
  output logic [15:0] wr_data,
  output logic        wr_mask,
  input  logic        rd_valid,
  input  logic [1:0]  rd_tag,
  input  logic [15:0] rd_data,

  // status
  output logic [15:0] host_deferred
);

  localparam logic [1:0] TAG_TRACE  = 2'd0;
  localparam logic [1:0] TAG_ENGINE = 2'd1;
  localparam logic [1:0] TAG_HOST   = 2'd2;

  // ================================================================
  // Trace writer
  // ================================================================
  logic               trace_push, trace_fifo_ready, trace_abort, trace_written, trace_core_active;
  logic               trace_word_valid, trace_pop, trace_mem_active;
  logic [15:0]        trace_word;
  logic [TRACE_W-1:0] trace_stored, trace_count;
  logic               trace_drop, trace_restarted;
  logic               restart_request, restart_done, restart_ready, trace_restart;

  // trace clock side: words are never held back, a full FIFO drops them
  assign trace_push  = trace_valid & trace_fifo_ready;
  assign trace_ready = trace_fifo_ready;
  assign trace_drop  = trace_valid & ~trace_fifo_ready;

  // Ring restart acknowledge. Gap and lost count clear with it, because
  // the ring positions are exact again from the next word on.
  selt_sync sync_restart_done (
    .clk (trace_clk), .rst_n (trace_rst_n), .d (restart_done), .q (trace_started)
  );

  assign trace_restarted = trace_start & trace_started;

  always_ff @(posedge trace_clk or negedge trace_rst_n)
    if (!trace_rst_n) begin
      trace_gap     <= 1'b0;
      trace_lost    <= '0;
      trace_written <= 1'b0;
      trace_empty   <= 1'b0;
    end else begin
      trace_written <= trace_core_active & (trace_written | trace_push);
      trace_empty   <= (trace_count == '0);

      if (trace_drop || trace_abort) trace_gap <= 1'b1;
      else if (trace_restarted)      trace_gap <= 1'b0;

      if (trace_restarted)                     trace_lost <= '0;
      else if (trace_drop && trace_lost != '1) trace_lost <= trace_lost + 1'b1;
    end

  selt_fifo_async #(.WIDTH (16), .DEPTH (TRACE_DEPTH)) trace_fifo (
    .wr_clk       (trace_clk),
    .wr_rst_n     (trace_rst_n),
    .wr_valid     (trace_push),
    .wr_ready     (trace_fifo_ready),
    .wr_data      (trace_data),
    .wr_in_flight (trace_written),
    .wr_active    (trace_core_active),
    .wr_abort     (trace_abort),
    .wr_count     (trace_count),
    .wr_ready_next  (),
    .wr_active_next (),
    .rd_clk       (clk),
    .rd_rst_n     (rst_n),
    .rd_valid     (trace_word_valid),
    .rd_ready     (trace_pop),
    .rd_data      (trace_word),
    .rd_in_flight (1'b0),
    .rd_active    (trace_mem_active),
    .rd_abort     (),
    .rd_count     (trace_stored),
    .rd_active_next ()
  );

  // mem_clk side: bursts of what is stored, up to 256 words and never
  // across a 256-word boundary, so a burst never crosses the ring end
  logic [9:0]         trace_remaining;
  logic               trace_dead;
  logic [TRACE_W-1:0] trace_level, trace_level_previous;
  logic [8:0]         boundary_room;
  logic [8:0]         trace_length;
  logic               trace_request;
  logic               trace_pop_slot;
  logic [$clog2(TRACE_FLUSH+1)-1:0] trace_idle;

  localparam int IDLE_W = $clog2(TRACE_FLUSH + 1);

  // A restart waits until no trace burst runs or is due and the FIFO
  // holds nothing, so no word of the previous trace lands after it. The
  // test is registered and looks at the registered level, because the
  // FIFO level arithmetic leaves no time for more logic in the cycle. A
  // level of zero cannot raise a request in the next cycle, and the
  // writer pushes nothing while it asks for a restart.
  selt_sync sync_restart_request (
    .clk (clk), .rst_n (rst_n), .d (trace_start), .q (restart_request)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart_ready <= 1'b0;
    else        restart_ready <= trace_mem_active && trace_level == '0 && trace_remaining == '0
                                 && !trace_request;

  assign trace_restart = restart_request & ~restart_done & restart_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                restart_done <= 1'b0;
    else if (!restart_request) restart_done <= 1'b0;
    else if (trace_restart)    restart_done <= 1'b1;

  assign boundary_room = 9'd256 - {1'b0, trace_addr[7:0]};

  // The level is registered first to keep the FIFO arithmetic apart
  // from the request logic; it only delays a request by one cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_level          <= '0;
      trace_level_previous <= '0;
      trace_request        <= 1'b0;
      trace_length         <= '0;
      trace_idle           <= '0;
    end else begin
      trace_level          <= trace_stored;
      trace_level_previous <= trace_level;

      if (trace_level != trace_level_previous || trace_level == '0) trace_idle <= '0;
      else if (trace_idle != IDLE_W'(TRACE_FLUSH))                   trace_idle <= trace_idle + 1'b1;

      trace_request <= trace_mem_active && !trace_dead && trace_remaining == '0
                       && !(cmd_valid && cmd_ready && cmd_tag == TAG_TRACE)
                       && (trace_level >= TRACE_W'(TRACE_BURST)
                           || (trace_level != '0 && trace_idle == IDLE_W'(TRACE_FLUSH)));
      trace_length  <= (trace_level >= TRACE_W'(boundary_room)) ? boundary_room : 9'(trace_level);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_addr      <= TRACE_BASE;
      trace_remaining <= '0;
      trace_dead      <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready && cmd_tag == TAG_TRACE) begin
        trace_addr      <= (trace_addr[23:8] == 16'hFFFF && trace_length == boundary_room) ? TRACE_BASE
                                                                                           : trace_addr + 24'(trace_length);
        trace_remaining <= 10'(trace_length);
      end else if (trace_pop_slot) begin
        trace_remaining <= trace_remaining - 1'b1;
      end

      if (trace_restart) trace_addr <= TRACE_BASE;

      if (trace_remaining == 10'(trace_pop_slot))                    trace_dead <= 1'b0;
      else if (!trace_mem_active || (trace_pop_slot && !trace_word_valid)) trace_dead <= 1'b1;
    end

  assign trace_pop_slot = wr_take && wr_tag == TAG_TRACE;
  assign trace_pop      = trace_pop_slot & trace_word_valid & ~trace_dead;

  // ================================================================
  // Grant
  // ================================================================
  // Trace first. The engine and the host then alternate, one burst each
  // per round, so a host block read waits behind every engine burst.
  logic host_turn;
  logic grant_trace, grant_engine, grant_host;

  always_comb begin
    grant_trace  = trace_request;
    grant_engine = 1'b0;
    grant_host   = 1'b0;
    if (!trace_request) begin
      if (engine_req_valid && (!host_turn || !host_req_valid)) grant_engine = 1'b1;
      else if (host_req_valid)                                 grant_host   = 1'b1;
    end
  end

  assign cmd_valid = grant_trace | grant_engine | grant_host;

  always_comb begin
    cmd_write = 1'b1;
    cmd_addr  = trace_addr;
    cmd_len   = trace_length;
    cmd_tag   = TAG_TRACE;
    if (grant_engine) begin
      cmd_write = engine_req_write;
      cmd_addr  = engine_req_addr;
      cmd_len   = engine_req_len;
      cmd_tag   = TAG_ENGINE;
    end else if (grant_host) begin
      cmd_write = host_req_write;
      cmd_addr  = host_req_addr;
      cmd_len   = host_req_len;
      cmd_tag   = TAG_HOST;
    end
  end

  assign engine_req_ready = cmd_ready & grant_engine;
  assign host_req_ready   = cmd_ready & grant_host;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_turn     <= 1'b0;
      host_deferred <= '0;
    end else if (cmd_ready && cmd_valid) begin
      if (grant_engine) host_turn <= 1'b1;
      if (grant_host)   host_turn <= 1'b0;
      if (host_req_valid && !grant_host && host_deferred != '1) host_deferred <= host_deferred + 1'b1;
    end

  // ================================================================
  // Data routing
  // ================================================================
  assign engine_wr_take = wr_take && wr_tag == TAG_ENGINE;
  assign host_wr_take   = wr_take && wr_tag == TAG_HOST;

  always_comb
    case (wr_tag)
      TAG_ENGINE: {wr_data, wr_mask} = {engine_wr_data, engine_wr_mask};
      TAG_HOST:   {wr_data, wr_mask} = {host_wr_data, host_wr_mask};
      default:    {wr_data, wr_mask} = {trace_word, ~trace_word_valid | trace_dead};
    endcase

  assign engine_rd_valid = rd_valid && rd_tag == TAG_ENGINE;
  assign host_rd_valid   = rd_valid && rd_tag == TAG_HOST;
  assign engine_rd_data  = rd_data;
  assign host_rd_data    = rd_data;

endmodule
