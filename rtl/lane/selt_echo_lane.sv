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

  output logic                  tone_valid,
  output logic [3:0]            tone_port,
  output logic [9:0]            tone_index,
  output logic signed [17:0]    tone_i,
  output logic signed [17:0]    tone_q,
  output logic                  tone_first,
  output logic                  tone_last,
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
  logic launch;

  assign last_read = reading && (rd_addr == 11'(POINTS - 1));
  assign launch    = (!reading || last_read) && (eligible != '0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading <= 1'b0;
      port    <= '0;
      rd_addr <= '0;
    end else if (launch) begin
      reading <= 1'b1;
      port    <= choice;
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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_valid <= '0;
      return_first <= '0;
      return_last  <= '0;
      for (int i = 0; i < READ_LATENCY; i++) return_port[i] <= '0;
    end else begin
      return_valid <= {return_valid[READ_LATENCY-2:0], reading};
      return_first <= {return_first[READ_LATENCY-2:0], reading && rd_addr == '0};
      return_last  <= {return_last[READ_LATENCY-2:0], last_read};
      return_port[0] <= port;
      for (int i = 1; i < READ_LATENCY; i++) return_port[i] <= return_port[i-1];
    end

  logic               sample_valid;
  logic               sample_first;
  logic signed [17:0] sample;
  logic [1:0]         sample_port;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_port  <= '0;
      slot_release <= '0;
    end else begin
      sample_valid <= return_valid[READ_LATENCY-1];
      sample_first <= return_first[READ_LATENCY-1];
      sample_port  <= return_port[READ_LATENCY-1];
      slot_release <= '0;
      if (return_last[READ_LATENCY-1]) slot_release[return_port[READ_LATENCY-1]] <= 1'b1;
    end

  // The bridge word is the 14-bit sample sign-extended, so its low bits
  // carry all of it and the transform can size its saturation to them.
  logic [15:0] word;

  assign word = rd_data[return_port[READ_LATENCY-1]];

  always_ff @(posedge clk)
    sample <= 18'(signed'(word[selt_pkg::SAMPLE_W-1:0]));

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tone_valid    <= 1'b0;
      tone_first    <= 1'b0;
      tone_last     <= 1'b0;
      tone_port     <= '0;
      tone_index    <= '0;
      lane_overflow <= '0;
    end else begin
      tone_valid <= out_valid && !out_position[0];
      tone_first <= out_valid && out_first;
      tone_last  <= out_valid && out_position == 11'(POINTS - 2);
      if (out_valid) begin
        tone_port  <= {out_tag, 2'(LANE)};
        tone_index <= bin;
      end
      if (out_valid && out_last && out_overflow) lane_overflow[out_tag] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (out_valid) begin
      tone_i <= out_re;
      tone_q <= out_im;
    end

endmodule
