// ------------------------------------------------------------------
// selt_averager.sv - per-tone coherent and power averager
// ------------------------------------------------------------------
module selt_averager #(
  parameter int          PORT    = 0,
  parameter int          SUM_W   = 36,
  parameter int          POWER_W = 51
) (
  input  logic               clk,
  input  logic               rst_n,

  // lane tone stream
  input  logic               tone_valid,
  input  logic [3:0]         tone_port,
  input  logic [9:0]         tone_index,
  input  logic signed [17:0] tone_i,
  input  logic signed [17:0] tone_q,
  input  logic [34:0]        tone_power,
  input  logic               tone_first,
  input  logic               tone_last,
  input  logic               tone_overflow,

  // sequencer control
  input  logic               avg_start,
  input  logic               avg_mode,
  input  logic [7:0]         avg_settle,
  input  logic [4:0]         avg_log2,
  input  logic               avg_abort,
  output logic               avg_busy,
  output logic               avg_done,
  output logic               avg_overflow,
  output logic               avg_lane_overflow,
  output logic [4:0]         avg_log2_used,

  // sum read port
  input  logic               rd_en,
  input  logic [9:0]         rd_tone,
  output logic               rd_valid,
  output logic [2*SUM_W-1:0] rd_data
);

  localparam int                 AVG_LOG2_MAX = 16;
  localparam int                 WORD_W       = 2 * SUM_W;
  localparam logic signed [SUM_W:0] SUM_LIMIT = (SUM_W+1)'((65'sd1 <<< (SUM_W - 1)) - 1);

  // The power sum shares the word of the I and Q sums and must hold at
  // least one tone power.
  if (POWER_W < 35 || POWER_W > WORD_W) begin : g_power_width
    $error("selt_averager: POWER_W must lie between 35 and 2 * SUM_W");
  end

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic               in_valid;
  logic [9:0]         in_index;
  logic signed [17:0] in_i;
  logic signed [17:0] in_q;
  logic [34:0]        in_power;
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
    in_power <= tone_power;
  end

  // ----------------------------------------------------------------
  // Symbol control
  // ----------------------------------------------------------------
  logic        power_mode;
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
      power_mode    <= 1'b0;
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
      power_mode    <= avg_mode;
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
  // Lane overflow of the counted symbols
  // ----------------------------------------------------------------
  // The lane flags a saturated symbol in the cycle after its last tone,
  // which is one cycle after the averager has taken that tone.
  logic counted_end;
  logic in_overflow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counted_end       <= 1'b0;
      in_overflow       <= 1'b0;
      avg_lane_overflow <= 1'b0;
    end else begin
      counted_end <= in_valid && in_last && take_tone && !avg_start && !avg_abort;
      in_overflow <= tone_overflow && tone_port == 4'(PORT);
      if (avg_start)
        avg_lane_overflow <= 1'b0;
      else if (counted_end && in_overflow)
        avg_lane_overflow <= 1'b1;
    end

  // ----------------------------------------------------------------
  // Read-modify-write pipeline
  // ----------------------------------------------------------------
  // A tone comes back no earlier than one symbol (1024 tones) later,
  // because every symbol carries each tone once in the same bit-reversed
  // order, so the four-cycle loop from read to write needs no bypass.
  logic                    ram_rd_en;
  logic [9:0]              ram_rd_addr;
  logic [WORD_W-1:0]       ram_rd_data;
  logic                    ram_wr_en;
  logic [9:0]              ram_wr_addr;
  logic [WORD_W-1:0]       ram_wr_data;

  logic                    read_valid, add_valid;
  logic                    read_write, add_write;
  logic                    read_power_mode, add_power_mode;
  logic [9:0]              read_index, add_index;
  logic signed [17:0]      read_i, add_i;
  logic signed [17:0]      read_q, add_q;
  logic [34:0]             read_power, add_power;
  logic [WORD_W-1:0]       old_sums;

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
  //
  // The mode travels with each tone, so a tone still in the loop at the
  // next avg_start is written as it was taken.
  always_ff @(posedge clk) begin
    read_write      <= first_symbol;
    read_power_mode <= power_mode;
    read_index      <= in_index;
    read_i          <= in_i;
    read_q          <= in_q;
    read_power      <= in_power;
    add_write       <= read_write;
    add_power_mode  <= read_power_mode;
    add_index       <= read_index;
    add_i           <= read_i;
    add_q           <= read_q;
    add_power       <= read_power;
    old_sums        <= ram_rd_data;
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

  // power add, unsigned, saturating at all ones
  logic [POWER_W-1:0] old_power;
  logic [POWER_W:0]   new_power;
  logic               saturate_power;
  logic [POWER_W-1:0] power_sum;

  assign old_power      = old_sums[POWER_W-1:0];
  assign new_power      = add_write ? (POWER_W+1)'(add_power) : (POWER_W+1)'(old_power) + (POWER_W+1)'(add_power);
  assign saturate_power = new_power[POWER_W];
  assign power_sum      = saturate_power ? '1 : new_power[POWER_W-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ram_wr_en <= 1'b0;
    else        ram_wr_en <= add_valid;

  always_ff @(posedge clk) begin
    ram_wr_addr <= add_index;
    ram_wr_data <= add_power_mode ? WORD_W'(power_sum) : {clamp(new_i), clamp(new_q)};
  end

  logic saturated;

  assign saturated = add_power_mode ? saturate_power : saturate_i || saturate_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      avg_overflow <= 1'b0;
    else if (avg_start)              avg_overflow <= 1'b0;
    else if (add_valid && saturated) avg_overflow <= 1'b1;

  selt_ram_sdp #(.WIDTH(WORD_W), .DEPTH(1024)) sums (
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

  // In power mode the bits above the sum read as zero, even for a tone
  // that still holds a coherent sum of an earlier run.
  always_ff @(posedge clk)
    if (read_served) rd_data <= power_mode ? WORD_W'(ram_rd_data[POWER_W-1:0]) : ram_rd_data;

endmodule
