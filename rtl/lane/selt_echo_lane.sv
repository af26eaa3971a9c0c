// ------------------------------------------------------------------
// selt_echo_lane.sv - echo transform lane for three ports
// ------------------------------------------------------------------
module selt_echo_lane #(
  parameter int    LANE         = 0,
  parameter int    SETTLE       = 4,
  parameter        TWIDDLE_FILE = "rtl/rom/twiddle_512.hex"
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0]            slot_ready,
  input  logic [2:0][15:0]      slot_stamp,
  output logic [2:0]            rd_en,
  output logic [10:0]           rd_addr,
  input  logic [2:0][15:0]      rd_data,
  output logic [2:0]            slot_release,
  input  logic [2:0]            port_flagged,
  input  logic [1:0]            noise_shift,

  output logic                  tone_valid,
  output logic [3:0]            tone_port,
  output logic [9:0]            tone_index,
  output logic signed [17:0]    tone_i,
  output logic signed [17:0]    tone_q,
  output logic [34:0]           tone_power,
  output logic                  tone_first,
  output logic                  tone_last,
  output logic                  tone_overflow,
  output logic [2:0]            lane_overflow
);

  localparam int POINTS       = 2048;
  localparam int READ_LATENCY = 2;
  localparam int SETTLE_W     = $clog2(SETTLE + 1);

  // ------------------------------------------------------------------
  // Oldest ready slot
  // ------------------------------------------------------------------
  logic       reading;
  logic [1:0] port;
  logic       last_read;
  logic [2:0] hold;
  logic [2:0] eligible;

  assign eligible = slot_ready & ~port_flagged & ~hold;

  // Stamps are compared modulo 2^16: port j is taken before port k when
  // stamp k - stamp j is not negative, which also sends equal stamps to
  // the lower port.
  logic [15:0] difference_01, difference_02, difference_12;
  logic        before_01, before_02, before_12;

  assign difference_01 = slot_stamp[1] - slot_stamp[0];
  assign difference_02 = slot_stamp[2] - slot_stamp[0];
  assign difference_12 = slot_stamp[2] - slot_stamp[1];

  assign before_01 = !difference_01[15];
  assign before_02 = !difference_02[15];
  assign before_12 = !difference_12[15];

  logic [2:0] wins;
  logic [1:0] choice;

  assign wins[0] = eligible[0] && !(eligible[1] && !before_01) && !(eligible[2] && !before_02);
  assign wins[1] = eligible[1] && !(eligible[0] &&  before_01) && !(eligible[2] && !before_12);
  assign wins[2] = eligible[2] && !(eligible[0] &&  before_02) && !(eligible[1] &&  before_12);

  // Stamps more than half the counter apart cannot be ordered, so the
  // lowest eligible port is taken rather than stalling the lane.
  always_comb
    if      (wins[0])     choice = 2'd0;
    else if (wins[1])     choice = 2'd1;
    else if (wins[2])     choice = 2'd2;
    else if (eligible[0]) choice = 2'd0;
    else if (eligible[1]) choice = 2'd1;
    else                  choice = 2'd2;

  // ------------------------------------------------------------------
  // Slot reader
  // ------------------------------------------------------------------
  logic       launch;
  logic [1:0] shift;

  assign last_read = reading && (rd_addr == 11'(POINTS - 1));
  assign launch    = (!reading || last_read) && (eligible != '0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading <= 1'b0;
      port    <= '0;
      shift   <= '0;
      rd_addr <= '0;
    end else if (launch) begin
      reading <= 1'b1;
      port    <= choice;
      shift   <= noise_shift;
      rd_addr <= '0;
    end else if (reading) begin
      reading <= !last_read;
      rd_addr <= rd_addr + 1'b1;
    end

  always_comb begin
    rd_en = '0;
    rd_en[port] = reading;
  end

  // ------------------------------------------------------------------
  // Read data return
  // ------------------------------------------------------------------
  logic [READ_LATENCY-1:0] return_valid;
  logic [READ_LATENCY-1:0] return_first;
  logic [READ_LATENCY-1:0] return_last;
  logic [1:0]              return_port [READ_LATENCY];
  logic [1:0]              return_shift [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_valid <= '0;
      return_first <= '0;
      return_last  <= '0;
      for (int i = 0; i < READ_LATENCY; i++) begin
        return_port[i]  <= '0;
        return_shift[i] <= '0;
      end
    end else begin
      return_valid <= {return_valid[READ_LATENCY-2:0], reading};
      return_first <= {return_first[READ_LATENCY-2:0], reading && rd_addr == '0};
      return_last  <= {return_last[READ_LATENCY-2:0], last_read};
      return_port[0]  <= port;
      return_shift[0] <= shift;
      for (int i = 1; i < READ_LATENCY; i++) begin
        return_port[i]  <= return_port[i-1];
        return_shift[i] <= return_shift[i-1];
      end
    end

  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic               sample_saturated;
  logic signed [17:0] sample;
  logic [1:0]         sample_port;

  // The bridge word is the 14-bit sample sign-extended, so its low bits
  // carry all of it and the transform can size its saturation to them.
  logic [15:0] word;

  assign word = rd_data[return_port[READ_LATENCY-1]];

  // ------------------------------------------------------------------
  // Input shift with symmetric saturation
  // ------------------------------------------------------------------
  // An unshifted sample passes as it is, -8192 included, so echo runs
  // stay bit exact with the unshifted lane. Only a shifted sample is
  // clamped to +-8191.
  localparam int                  SAMPLE_W   = selt_pkg::SAMPLE_W;
  localparam int                  SHIFTED_W  = SAMPLE_W + 3;
  localparam logic [SAMPLE_W-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_W - 1){1'b1}}};
  localparam logic [SAMPLE_W-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_W - 2){1'b0}}, 1'b1};
  localparam logic [SAMPLE_W-1:0] SAMPLE_LOW = {1'b1, {(SAMPLE_W - 1){1'b0}}};

  logic [1:0]                  sample_shift;
  logic signed [SHIFTED_W-1:0] shifted;
  logic                        shift_fits;
  logic                        shift_clamps;
  logic [SAMPLE_W-1:0]         shifted_sample;

  assign sample_shift = return_shift[READ_LATENCY-1];
  assign shifted      = SHIFTED_W'(signed'(word[SAMPLE_W-1:0])) <<< sample_shift;
  assign shift_fits   = shifted[SHIFTED_W-1:SAMPLE_W-1] == {(SHIFTED_W - SAMPLE_W + 1){shifted[SAMPLE_W-1]}};
  assign shift_clamps = !shift_fits || (sample_shift != 2'd0 && shifted[SAMPLE_W-1:0] == SAMPLE_LOW);

  always_comb
    if (!shift_clamps)             shifted_sample = shifted[SAMPLE_W-1:0];
    else if (shifted[SHIFTED_W-1]) shifted_sample = SAMPLE_MIN;
    else                           shifted_sample = SAMPLE_MAX;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      sample_first     <= 1'b0;
      sample_last      <= 1'b0;
      sample_saturated <= 1'b0;
      sample_port      <= '0;
      slot_release     <= '0;
    end else begin
      sample_valid     <= return_valid[READ_LATENCY-1];
      sample_first     <= return_first[READ_LATENCY-1];
      sample_last      <= return_last[READ_LATENCY-1];
      sample_saturated <= return_valid[READ_LATENCY-1] && shift_clamps;
      sample_port      <= return_port[READ_LATENCY-1];
      slot_release     <= '0;
      if (return_last[READ_LATENCY-1]) slot_release[return_port[READ_LATENCY-1]] <= 1'b1;
    end

  always_ff @(posedge clk)
    sample <= 18'(signed'(shifted_sample));

  // ------------------------------------------------------------------
  // Input saturation of each symbol, in transform order
  // ------------------------------------------------------------------
  // A symbol's last sample is read before the symbol before it has left
  // the transform, so up to two flags wait for their symbol's last output.
  logic       symbol_saturated;
  logic       symbol_saturated_next;
  logic [1:0] saturated_queue;
  logic [1:0] queue_write, queue_read;
  logic       queue_push, queue_pop;

  assign symbol_saturated_next = (sample_first ? 1'b0 : symbol_saturated) | sample_saturated;
  assign queue_push            = sample_valid && sample_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbol_saturated <= 1'b0;
      saturated_queue  <= '0;
      queue_write      <= '0;
      queue_read       <= '0;
    end else begin
      if (sample_valid) symbol_saturated <= symbol_saturated_next;
      if (queue_push) begin
        saturated_queue[queue_write[0]] <= symbol_saturated_next;
        queue_write                     <= queue_write + 1'b1;
      end
      if (queue_pop) queue_read <= queue_read + 1'b1;
    end

  // ------------------------------------------------------------------
  // Port hold until the bridge shows the release
  // ------------------------------------------------------------------
  logic [SETTLE_W-1:0] settle [3];

  for (genvar k = 0; k < 3; k++) begin : g_hold
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        settle[k] <= '0;
      else if (slot_release[k])
        settle[k] <= SETTLE_W'(SETTLE);
      else if (settle[k] != '0)
        settle[k] <= settle[k] - 1'b1;

    // read, return and release
    logic returning;

    assign returning = (return_valid[0] && return_port[0] == 2'(k)) ||
                       (return_valid[READ_LATENCY-1] && return_port[READ_LATENCY-1] == 2'(k)) ||
                       slot_release[k];

    assign hold[k] = (reading && port == 2'(k)) || returning || (settle[k] != '0);
  end

  // ------------------------------------------------------------------
  // Transform
  // ------------------------------------------------------------------
  logic               out_valid, out_first, out_last, out_overflow;
  logic [10:0]        out_position;
  logic signed [17:0] out_re, out_im;
  logic [1:0]         out_tag;
  logic               fft_busy, fft_overflow;

  selt_fft_sdf #(
    .SCALE_MASK   (selt_pkg::LANE_SCALE_MASK),
    .REAL_INPUT   (1'b1),
    .INPUT_W      (selt_pkg::SAMPLE_W),
    .TAG_W        (2),
    .TWIDDLE_FILE (TWIDDLE_FILE)
  ) transform (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (sample_valid),
    .in_first     (sample_first),
    .in_flush     (1'b1),
    .in_re        (sample),
    .in_im        ('0),
    .in_tag       (sample_port),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_tag      (out_tag),
    .out_overflow (out_overflow),
    .busy         (fft_busy),
    .overflow     (fft_overflow)
  );

  // ------------------------------------------------------------------
  // Tones 0 to 1023 at the even positions
  // ------------------------------------------------------------------
  logic [9:0] bin;

  always_comb
    for (int i = 0; i < 10; i++) bin[i] = out_position[10-i];

  logic               stage_valid, stage_first, stage_last, stage_overflow;
  logic               stage_symbol_overflow;

  assign queue_pop = out_valid && out_last;
  logic [3:0]         stage_port;
  logic [9:0]         stage_index;
  logic signed [17:0] stage_i, stage_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_first    <= 1'b0;
      stage_last     <= 1'b0;
      stage_overflow <= 1'b0;
      stage_symbol_overflow <= 1'b0;
      stage_port     <= '0;
      stage_index    <= '0;
    end else begin
      stage_valid    <= out_valid && !out_position[0];
      stage_first    <= out_valid && out_first;
      stage_last     <= out_valid && out_position == 11'(POINTS - 2);
      stage_overflow <= out_valid && out_last && out_overflow;
      stage_symbol_overflow <= out_valid && out_last &&
                               (out_overflow || saturated_queue[queue_read[0]]);
      if (out_valid) begin
        stage_port  <= {out_tag, 2'(LANE)};
        stage_index <= bin;
      end
    end

  // ------------------------------------------------------------------
  // Tone power
  // ------------------------------------------------------------------
  // The transform's output register feeds the multipliers directly, so
  // the squares are registered beside the tone and the power adds only
  // one cycle to the tone outputs.
  logic signed [35:0] square_i, square_q;

  always_ff @(posedge clk)
    if (out_valid) begin
      stage_i  <= out_re;
      stage_q  <= out_im;
      square_i <= out_re * out_re;
      square_q <= out_im * out_im;
    end

  // Both parts are saturated to +-(2^17 - 1), so the sum stays below 2^35.
  always_ff @(posedge clk) begin
    tone_i     <= stage_i;
    tone_q     <= stage_q;
    tone_power <= 35'(square_i + square_q);
  end

  // ------------------------------------------------------------------
  // Tone outputs and overflow
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tone_valid    <= 1'b0;
      tone_first    <= 1'b0;
      tone_last     <= 1'b0;
      tone_overflow <= 1'b0;
      tone_port     <= '0;
      tone_index    <= '0;
      lane_overflow <= '0;
    end else begin
      tone_valid <= stage_valid;
      tone_first <= stage_first;
      tone_last  <= stage_last;
      tone_overflow <= stage_symbol_overflow;
      tone_port  <= stage_port;
      tone_index <= stage_index;
      if (stage_overflow)   lane_overflow[stage_port[3:2]] <= 1'b1;
      if (sample_saturated) lane_overflow[sample_port]    <= 1'b1;
    end

endmodule
