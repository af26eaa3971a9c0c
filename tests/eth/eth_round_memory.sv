// ------------------------------------------------------------------
// eth_round_memory.sv - host memory port busy in rounds
// ------------------------------------------------------------------
module eth_round_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  int          period,
  input  int          busy,
  input  int          latency,
  input  int          spread,
  input  int          generation,
  input  logic [23:0] hold_address,
  input  int          hold_after,
  input  int          hold_cycles,
  input  logic [23:0] abort_address,
  input  int          abort_after,
  input  logic        mem_req_valid,
  output logic        mem_req_ready,
  input  logic        mem_req_write,
  input  logic [23:0] mem_req_addr,
  input  logic [8:0]  mem_req_len,
  output logic        mem_rd_valid,
  input  logic        mem_rd_ready,
  output logic [15:0] mem_rd_data,
  output logic        mem_abort
);

  // A word reads as a hash of its address xored with an odd multiple of
  // the generation, so every word of one generation differs from the same
  // word of any other.
  function automatic logic [15:0] word_at(input logic [23:0] address, input int contents);
    logic [31:0] mixed = {8'h00, address} * 32'd2654435761;
    return mixed[31:16] ^ mixed[15:0] ^ 16'(contents * 4099);
  endfunction

  // ================================================================
  // Rounds
  // ================================================================

  // The memory serves other clients for the first busy cycles of every
  // period. A host burst starts only in the rest of a period, at most one
  // per period, and then runs at the SDRAM rate of 108 words per 125
  // cycles. A period of 0 leaves the memory free at every cycle.
  int tick;
  int last_round;

  function automatic bit free_now();
    if (period == 0) return 1'b1;
    return tick % period >= busy && tick / period != last_round;
  endfunction

  // ================================================================
  // Burst and read queue
  // ================================================================

  logic [15:0] queue [$];
  logic [23:0] address;
  int          length;
  int          read;
  int          taken;
  int          wait_left;
  int          hold_left;
  int          rate;
  int          recover;
  bit          pending;
  bit          streaming;
  bit          aborted;

  function automatic bit in_flight();
    return pending || streaming || queue.size() > 0;
  endfunction

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_req_ready <= 1'b0;
      mem_rd_valid  <= 1'b0;
      mem_rd_data   <= '0;
      mem_abort     <= 1'b0;
      queue.delete();
      tick       = 0;
      last_round = -1;
      pending    = 1'b0;
      streaming  = 1'b0;
      recover    = 0;
    end else begin
      mem_abort <= 1'b0;

      // words taken by the port
      if (mem_rd_valid && mem_rd_ready) begin
        void'(queue.pop_front());
        taken++;
      end

      // request taken
      if (mem_req_valid && mem_req_ready) begin
        address   = mem_req_addr;
        length    = int'(mem_req_len);
        read      = 0;
        taken     = 0;
        pending   = 1'b1;
        aborted   = 1'b0;
        hold_left = (mem_req_addr == hold_address) ? hold_cycles : 0;
      end

      // grant at the next free cycle of a round
      if (pending && free_now()) begin
        pending    = 1'b0;
        streaming  = 1'b1;
        wait_left  = latency + $urandom_range(0, spread);
        rate       = 0;
        if (period != 0) last_round = tick / period;
      end

      if (streaming) begin
        if (wait_left > 0) wait_left--;
        else if (read == hold_after && hold_left > 0) hold_left--;
        else begin
          rate += 108;
          if (rate >= 125) begin
            rate -= 125;
            queue.push_back(word_at(address + 24'(read), generation));
            read++;
            if (read == length) streaming = 1'b0;
          end
        end
      end

      // abort after a set number of words taken, the rest dropped
      if (in_flight() && !aborted && address == abort_address && taken == abort_after) begin
        aborted   = 1'b1;
        pending   = 1'b0;
        streaming = 1'b0;
        queue.delete();
        recover   = 40;
        mem_abort <= 1'b1;
      end

      if (recover > 0) recover--;
      tick++;

      mem_rd_valid  <= queue.size() > 0;
      mem_rd_data   <= (queue.size() > 0) ? queue[0] : 16'h0000;
      mem_req_ready <= !in_flight() && recover == 0;
    end

  // ================================================================
  // Bench view
  // ================================================================

  function automatic bit idle();
    return !in_flight() && recover == 0;
  endfunction

  function automatic bit all_read();
    return !pending && !streaming;
  endfunction

endmodule
