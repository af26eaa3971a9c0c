// ------------------------------------------------------------------
// selt_averager.sv - per-tone coherent averager of one port
// ------------------------------------------------------------------
module selt_averager #(
  parameter int          PORT  = 0,
  parameter int          SUM_W = 36
) (
  input  logic               clk,
  input  logic               rst_n,

  // lane tone stream
  input  logic               tone_valid,
  input  logic [3:0]         tone_port,
  input  logic [9:0]         tone_index,
  input  logic signed [17:0] tone_i,
  input  logic signed [17:0] tone_q,
  input  logic               tone_first,
  input  logic               tone_last,

  // sequencer control
  input  logic               avg_start,
  input  logic [7:0]         avg_settle,
  input  logic [4:0]         avg_log2,
  input  logic               avg_abort,
  output logic               avg_busy,
  output logic               avg_done,
  output logic               avg_overflow,
  output logic [4:0]         avg_log2_used,

  // sum read port
  input  logic               rd_en,
  input  logic [9:0]         rd_tone,
  output logic               rd_valid,
  output logic [2*SUM_W-1:0] rd_data
);

  localparam int                 AVG_LOG2_MAX = 16;
  localparam logic signed [SUM_W:0] SUM_LIMIT = (SUM_W+1)'((65'sd1 <<< (SUM_W - 1)) - 1);

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic               in_valid;
  logic [9:0]         in_index;
  logic signed [17:0] in_i;
  logic signed [17:0] in_q;
  logic               in_first;
  logic               in_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= tone_valid && tone_port == 4'(PORT);
      in_first <= tone_first;
      in_last  <= tone_last;
    end

  always_ff @(posedge clk) begin
    in_index <= tone_index;
    in_i     <= tone_i;
    in_q     <= tone_q;
  end

  // ----------------------------------------------------------------
  // Symbol control
  // ----------------------------------------------------------------
  logic        in_symbol;
  logic        accumulating;
  logic        first_symbol;
  logic [7:0]  settle_left;
  logic [16:0] symbols_left;
  logic        take_tone;
  logic        symbol_starts;

  assign symbol_starts = in_valid && in_first && avg_busy;
  assign take_tone     = in_valid && (symbol_starts ? settle_left == 8'd0 : accumulating);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      avg_busy      <= 1'b0;
      avg_done      <= 1'b0;
      avg_log2_used <= 5'd0;
      accumulating  <= 1'b0;
      first_symbol  <= 1'b0;
      in_symbol     <= 1'b0;
      settle_left   <= 8'd0;
      symbols_left  <= 17'd0;
    end else if (avg_abort) begin
      avg_busy     <= 1'b0;
      avg_done     <= 1'b0;
      accumulating <= 1'b0;
      in_symbol    <= 1'b0;
    end else if (avg_start) begin
      avg_busy      <= 1'b1;
      avg_done      <= 1'b0;
      avg_log2_used <= avg_log2 > 5'(AVG_LOG2_MAX) ? 5'(AVG_LOG2_MAX) : avg_log2;
      symbols_left  <= 17'd1 << (avg_log2 > 5'(AVG_LOG2_MAX) ? 5'(AVG_LOG2_MAX) : avg_log2);
      settle_left   <= avg_settle;
      accumulating  <= 1'b0;
      first_symbol  <= 1'b1;
      in_symbol     <= 1'b0;
    end else begin

      // symbol start: settle or accumulate
      if (symbol_starts) begin
        in_symbol <= 1'b1;
        if (settle_left != 8'd0) begin
          settle_left  <= settle_left - 8'd1;
          accumulating <= 1'b0;
        end else begin
          accumulating <= 1'b1;
        end
      end

      // symbol end
      if (in_valid && in_last && (in_symbol || symbol_starts)) begin
        in_symbol    <= 1'b0;
        accumulating <= 1'b0;
        if (take_tone) begin
          first_symbol <= 1'b0;
          symbols_left <= symbols_left - 17'd1;
          if (symbols_left == 17'd1) begin
            avg_busy <= 1'b0;
            avg_done <= 1'b1;
          end
        end
      end
    end

  // ----------------------------------------------------------------
  // Read-modify-write pipeline
  // ----------------------------------------------------------------
  // A tone comes back no earlier than one symbol (1024 tones) later,
  // because every symbol carries each tone once in the same bit-reversed
  // order, so the four-cycle loop from read to write needs no bypass.
  logic                    ram_rd_en;
  logic [9:0]              ram_rd_addr;
  logic [2*SUM_W-1:0]      ram_rd_data;
  logic                    ram_wr_en;
  logic [9:0]              ram_wr_addr;
  logic [2*SUM_W-1:0]      ram_wr_data;

  logic                    read_valid, add_valid;
  logic                    read_write, add_write;
  logic [9:0]              read_index, add_index;
  logic signed [17:0]      read_i, add_i;
  logic signed [17:0]      read_q, add_q;
  logic [2*SUM_W-1:0]      old_sums;

  assign ram_rd_en   = take_tone || rd_en;
  assign ram_rd_addr = take_tone ? in_index : rd_tone;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid  <= 1'b0;
    end else begin
      read_valid <= take_tone && !avg_abort;
      add_valid  <= read_valid;
    end

  // The RAM output is registered before the adder, because the block RAM
  // clock-to-output delay and a 37-bit carry chain do not fit one cycle.
  always_ff @(posedge clk) begin
    read_write <= first_symbol;
    read_index <= in_index;
    read_i     <= in_i;
    read_q     <= in_q;
    add_write  <= read_write;
    add_index  <= read_index;
    add_i      <= read_i;
    add_q      <= read_q;
    old_sums   <= ram_rd_data;
  end

  // add and saturate
  logic signed [SUM_W-1:0] old_i;
  logic signed [SUM_W-1:0] old_q;
  logic signed [SUM_W:0]   new_i;
  logic signed [SUM_W:0]   new_q;
  logic                    saturate_i;
  logic                    saturate_q;

  assign old_i = old_sums[2*SUM_W-1:SUM_W];
  assign old_q = old_sums[SUM_W-1:0];
  assign new_i = add_write ? (SUM_W+1)'(add_i) : (SUM_W+1)'(old_i) + (SUM_W+1)'(add_i);
  assign new_q = add_write ? (SUM_W+1)'(add_q) : (SUM_W+1)'(old_q) + (SUM_W+1)'(add_q);
  assign saturate_i = new_i > SUM_LIMIT || new_i < -SUM_LIMIT;
  assign saturate_q = new_q > SUM_LIMIT || new_q < -SUM_LIMIT;

  function automatic logic [SUM_W-1:0] clamp(input logic signed [SUM_W:0] value);
    if (value > SUM_LIMIT)       return SUM_W'(SUM_LIMIT);
    else if (value < -SUM_LIMIT) return SUM_W'(-SUM_LIMIT);
    else                         return SUM_W'(value);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ram_wr_en <= 1'b0;
    else        ram_wr_en <= add_valid;

  always_ff @(posedge clk) begin
    ram_wr_addr <= add_index;
    ram_wr_data <= {clamp(new_i), clamp(new_q)};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  avg_overflow <= 1'b0;
    else if (avg_start)          avg_overflow <= 1'b0;
    else if (add_valid && (saturate_i || saturate_q)) avg_overflow <= 1'b1;

  selt_ram_sdp #(.WIDTH(2 * SUM_W), .DEPTH(1024)) sums (
    .clk     (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // ----------------------------------------------------------------
  // Read port output
  // ----------------------------------------------------------------
  // A read that meets an accepted tone in the same cycle loses the RAM
  // port and returns with rd_valid low, so the reader must retry it.
  logic read_served;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_served <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      read_served <= rd_en && !take_tone;
      rd_valid    <= read_served;
    end

  always_ff @(posedge clk)
    if (read_served) rd_data <= ram_rd_data;

endmodule
