// ------------------------------------------------------------------
// selt_fft_sdf.sv - 2048-point radix-2^2 SDF transform, bit-reversed output
// ------------------------------------------------------------------
module selt_fft_sdf
  import selt_fft_pkg::*;
#(
  parameter logic [10:0] SCALE_MASK   = selt_pkg::LANE_SCALE_MASK,
  parameter bit          REAL_INPUT   = 1'b0,
  parameter int          INPUT_W      = DATA_W,
  parameter int          TAG_W        = 2,
  parameter              TWIDDLE_FILE = "rtl/rom/twiddle_512.hex"
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_flush,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic [TAG_W-1:0]         in_tag,

  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic [10:0]              out_position,
  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im,
  output logic [TAG_W-1:0]         out_tag,
  output logic                     out_overflow,

  output logic                     busy,
  output logic                     overflow
);

  localparam int POINTS  = 2048;
  localparam int STAGES  = 11;
  localparam int PAIRS   = 5;
  localparam int COUNT_W = 12;

  // Advances from taking a sample to loading its output position: the
  // input register, every feedback delay, one register per butterfly
  // before the last and four per rotator.
  localparam int LATENCY = 1 + (POINTS - 1) + (STAGES - 1) + 4 * PAIRS;

  // Stages that cannot leave the 18-bit range for INPUT_W-bit samples
  // drop their saturation logic. Results stay exact only while every
  // sample fits INPUT_W bits.
  localparam logic [PLAN_W-1:0] PLAN = saturation_plan(INPUT_W, REAL_INPUT, SCALE_MASK);

  // ------------------------------------------------------------------
  // Input acceptance
  // ------------------------------------------------------------------
  // A symbol is the sample taken with in_first and the next 2047 valid
  // samples. The pipeline moves only on a taken sample or, between
  // symbols and while output is still owed, on in_flush.
  logic        open;
  logic        take;
  logic        start;
  logic        flush_step;
  logic        advance;
  logic        pending;
  logic [10:0] input_index;
  logic [10:0] next_index;

  assign take       = in_valid && (open || in_first);
  assign start      = take && !open;
  assign flush_step = in_flush && !open && !take && pending;
  assign advance    = take || flush_step;
  assign next_index = start ? '0 : input_index + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open        <= 1'b0;
      input_index <= '1;
    end else if (advance) begin
      input_index <= next_index;
      if (take) open <= (next_index != 11'(POINTS - 1));
    end

  // Flush steps carry zeros, which never saturate, so overflow is only
  // ever flagged for a real symbol.
  logic signed [DATA_W-1:0] x_re, x_im;

  always_ff @(posedge clk)
    if (advance) begin
      x_re <= take ? in_re : '0;
      x_im <= (take && !REAL_INPUT) ? in_im : '0;
    end

  // ------------------------------------------------------------------
  // Stage pairs
  // ------------------------------------------------------------------
  logic signed [DATA_W-1:0] pair_re [PAIRS+1];
  logic signed [DATA_W-1:0] pair_im [PAIRS+1];
  logic [10:0]              pair_index [PAIRS+1];
  logic                     pair_overflow [PAIRS+1];

  assign pair_re[0]       = x_re;
  assign pair_im[0]       = x_im;
  assign pair_index[0]    = input_index;
  assign pair_overflow[0] = 1'b0;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair

    localparam int INDEX_W = 11 - 2 * p;
    localparam int HALF    = 1 << (INDEX_W - 1);
    localparam int QUARTER = 1 << (INDEX_W - 2);

    logic signed [DATA_W-1:0] first_re, first_im, second_re, second_im;
    logic signed [DATA_W-1:0] turned_re, turned_im;
    logic [INDEX_W-1:0]       first_index, second_index, turned_index;
    logic                     first_overflow, second_overflow, turned_overflow;

    selt_fft_butterfly #(
      .DELAY      (HALF),
      .INDEX_W    (INDEX_W),
      .SCALE      (SCALE_MASK[2*p]),
      .ROTATE     (1'b0),
      .REAL_INPUT (REAL_INPUT && p == 0),
      .SATURATE   (PLAN[2*p])
    ) halves (
      .clk          (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .in_re        (pair_re[p]),
      .in_im        (pair_im[p]),
      .in_index     (pair_index[p][INDEX_W-1:0]),
      .in_overflow  (pair_overflow[p]),
      .out_re       (first_re),
      .out_im       (first_im),
      .out_index    (first_index),
      .out_overflow (first_overflow)
    );

    selt_fft_butterfly #(
      .DELAY      (QUARTER),
      .INDEX_W    (INDEX_W),
      .SCALE      (SCALE_MASK[2*p+1]),
      .ROTATE     (1'b1),
      .REAL_INPUT (1'b0),
      .SATURATE   (PLAN[2*p+1])
    ) quarters (
      .clk          (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .in_re        (first_re),
      .in_im        (first_im),
      .in_index     (first_index),
      .in_overflow  (first_overflow),
      .out_re       (second_re),
      .out_im       (second_im),
      .out_index    (second_index),
      .out_overflow (second_overflow)
    );

    if (p < PAIRS - 1) begin : g_twiddle
      selt_fft_rotator #(
        .PAIR         (p),
        .INDEX_W      (INDEX_W),
        .TWIDDLE_FILE (TWIDDLE_FILE),
        .SATURATE     (PLAN[STAGES+p])
      ) rotator (
        .clk          (clk),
        .rst_n        (rst_n),
        .advance      (advance),
        .stage_index  (first_index),
        .in_re        (second_re),
        .in_im        (second_im),
        .in_index     (second_index),
        .in_overflow  (second_overflow),
        .out_re       (turned_re),
        .out_im       (turned_im),
        .out_index    (turned_index),
        .out_overflow (turned_overflow)
      );
    end else begin : g_eighth
      selt_fft_rotator_w8 rotator (
        .clk          (clk),
        .rst_n        (rst_n),
        .advance      (advance),
        .in_re        (second_re),
        .in_im        (second_im),
        .in_index     (second_index),
        .in_overflow  (second_overflow),
        .out_re       (turned_re),
        .out_im       (turned_im),
        .out_index    (turned_index),
        .out_overflow (turned_overflow)
      );
    end

    assign pair_re[p+1]       = turned_re;
    assign pair_im[p+1]       = turned_im;
    assign pair_index[p+1]    = 11'(turned_index);
    assign pair_overflow[p+1] = turned_overflow;

  end

  // ------------------------------------------------------------------
  // Final radix-2 stage
  // ------------------------------------------------------------------
  logic [0:0] final_index;
  logic       final_overflow;

  selt_fft_butterfly #(
    .DELAY      (1),
    .INDEX_W    (1),
    .SCALE      (SCALE_MASK[STAGES-1]),
    .ROTATE     (1'b0),
    .REAL_INPUT (1'b0),
    .SATURATE   (PLAN[STAGES-1])
  ) last (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .in_re        (pair_re[PAIRS]),
    .in_im        (pair_im[PAIRS]),
    .in_index     (pair_index[PAIRS][0:0]),
    .in_overflow  (pair_overflow[PAIRS]),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_index    (final_index),
    .out_overflow (final_overflow)
  );

  // ------------------------------------------------------------------
  // Symbol descriptors
  // ------------------------------------------------------------------
  // At most two symbols wait for their first output, because a symbol
  // takes 2048 advances and LATENCY is less than 4096. The two slots are
  // separate registers, not an array, so that no memory is inferred
  // outside the wrappers.
  logic [COUNT_W-1:0] step_count;
  logic [1:0]         slot_valid;
  logic [COUNT_W-1:0] slot_target_0, slot_target_1;
  logic [TAG_W-1:0]   slot_tag_0, slot_tag_1;
  logic               write_slot;
  logic               read_slot;
  logic [COUNT_W-1:0] head_target;
  logic [TAG_W-1:0]   head_tag;
  logic               emit_first;
  logic               running;

  assign head_target = read_slot ? slot_target_1 : slot_target_0;
  assign head_tag    = read_slot ? slot_tag_1    : slot_tag_0;
  assign emit_first  = slot_valid[read_slot] && (step_count == head_target);
  assign pending     = (slot_valid != '0) || running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_count <= '0;
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else if (advance) begin
      step_count <= step_count + 1'b1;

      if (emit_first) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end

      if (start) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
    end

  always_ff @(posedge clk)
    if (advance && start) begin
      if (write_slot) begin
        slot_target_1 <= step_count + COUNT_W'(LATENCY);
        slot_tag_1    <= in_tag;
      end else begin
        slot_target_0 <= step_count + COUNT_W'(LATENCY);
        slot_tag_0    <= in_tag;
      end
    end

  // ------------------------------------------------------------------
  // Output positions
  // ------------------------------------------------------------------
  logic symbol_overflow;
  logic overflow_next;

  assign overflow_next = (emit_first ? 1'b0 : symbol_overflow) || final_overflow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running         <= 1'b0;
      out_valid       <= 1'b0;
      out_first       <= 1'b0;
      out_last        <= 1'b0;
      out_position    <= '0;
      out_tag         <= '0;
      out_overflow    <= 1'b0;
      symbol_overflow <= 1'b0;
      overflow        <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;

      if (advance) begin
        symbol_overflow <= overflow_next;
        out_overflow    <= overflow_next;

        if (emit_first) begin
          running      <= 1'b1;
          out_valid    <= 1'b1;
          out_first    <= 1'b1;
          out_position <= '0;
          out_tag      <= head_tag;
        end else if (running) begin
          running      <= (out_position != 11'(POINTS - 2));
          out_valid    <= 1'b1;
          out_last     <= (out_position == 11'(POINTS - 2));
          out_position <= out_position + 1'b1;
          if (out_position == 11'(POINTS - 2)) overflow <= overflow || overflow_next;
        end
      end
    end

  assign busy = open || pending;

endmodule
