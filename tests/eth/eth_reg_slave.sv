// ------------------------------------------------------------------
// eth_reg_slave.sv - register bus slave model for the host port bench
// ------------------------------------------------------------------
module eth_reg_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [31:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error
);

  // map
  // 0x000 to 0x03C  sixteen plain registers
  // 0x040           side effect: a write counts once, a read returns the count
  // 0x100 and up    unmapped
  logic [31:0] registers [16];
  int          effect_count;
  int          writes_seen;
  logic [31:0] last_effect_value;
  logic        busy;
  int          delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_req_ready <= 1'b0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
      reg_rsp_error <= 1'b0;
      busy          <= 1'b0;
      delay         <= 0;
    end else begin
      reg_req_ready <= !busy && ($urandom_range(0, 3) != 0);

      if (reg_req_valid && reg_req_ready) begin
        busy          <= 1'b1;
        reg_req_ready <= 1'b0;
        delay         <= $urandom_range(0, 3);
        reg_rsp_error <= reg_req_addr >= 32'h100 || reg_req_addr[1:0] != 2'd0;
        if (reg_req_addr < 32'h40) begin
          if (reg_req_write) registers[reg_req_addr[5:2]] <= reg_req_wdata;
          reg_rsp_rdata <= reg_req_write ? 32'd0 : registers[reg_req_addr[5:2]];
        end else if (reg_req_addr == 32'h40) begin
          if (reg_req_write) begin
            effect_count      <= effect_count + 1;
            last_effect_value <= reg_req_wdata;
          end
          reg_rsp_rdata <= effect_count;
        end else begin
          reg_rsp_rdata <= 32'hDEAD_BEEF;
        end
        if (reg_req_write) writes_seen <= writes_seen + 1;
      end

      if (busy && !reg_rsp_valid && !hold) begin
        if (delay == 0) reg_rsp_valid <= 1'b1;
        else            delay <= delay - 1;
      end

      if (reg_rsp_valid && reg_rsp_ready) begin
        reg_rsp_valid <= 1'b0;
        busy          <= 1'b0;
      end
    end

  initial begin
    effect_count = 0;
    writes_seen  = 0;
    for (int i = 0; i < 16; i++) registers[i] = 32'h0;
  end

endmodule
