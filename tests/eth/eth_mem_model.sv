// ------------------------------------------------------------------
// eth_mem_model.sv - memory client port model for block reads
// ------------------------------------------------------------------
module eth_mem_model (
  input  logic        clk,
  input  logic        rst_n,
  input  int          abort_after,
  input  int          abort_request,
  input  int          stall_request,
  input  int          stall_cycles,
  input  int          generation,
  input  bit          fast,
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

  // Word w of the SDRAM reads as the low 16 bits of w times 40503 plus 7,
  // with generation times 977 xored in, so the bench can change the whole
  // memory at once.
  function automatic logic [15:0] pattern(input logic [23:0] address);
    return 16'(address * 24'd40503 + 24'd7) ^ 16'(generation * 977);
  endfunction

  logic [23:0] address;
  int          left;
  int          sent;
  int          requests;
  int          held;
  realtime     last_word;

  // Request number stall_request (from 1) waits stall_cycles before it is
  // taken, and abort_after applies to request abort_request only, or to
  // every request when it is 0.
  wire stalling = requests + 1 == stall_request && held < stall_cycles;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_req_ready <= 1'b0;
      mem_rd_valid  <= 1'b0;
      mem_rd_data   <= '0;
      mem_abort     <= 1'b0;
      left          <= 0;
      sent          <= 0;
      requests      <= 0;
      held          <= 0;
    end else begin
      mem_abort     <= 1'b0;
      mem_req_ready <= left == 0 && !stalling && (fast || $urandom_range(0, 2) == 0);
      if (mem_req_valid && stalling) held <= held + 1;

      if (mem_req_valid && mem_req_ready && left == 0) begin
        address       <= mem_req_addr;
        left          <= int'(mem_req_len);
        sent          <= 0;
        requests      <= requests + 1;
        held          <= 0;
        mem_req_ready <= 1'b0;
      end

      // fast streams one word per cycle
      if (mem_rd_valid && mem_rd_ready) begin
        mem_rd_valid <= fast && left > 1;
        mem_rd_data  <= pattern(address + 1'b1);
        address      <= address + 1'b1;
        left         <= left - 1;
        sent         <= sent + 1;
        last_word    <= $realtime;
      end else if (left > 0 && !mem_rd_valid) begin
        if (abort_after >= 0 && sent == abort_after && (abort_request == 0 || requests == abort_request)) begin
          mem_abort <= 1'b1;
          left      <= 0;
        end else if ($urandom_range(0, 3) != 0) begin
          mem_rd_valid <= 1'b1;
          mem_rd_data  <= pattern(address);
        end
      end
    end

endmodule
