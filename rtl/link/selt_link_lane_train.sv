// ------------------------------------------------------------------
// selt_link_lane_train.sv - data lane delay training and sample take
// ------------------------------------------------------------------
module selt_link_lane_train #(
  parameter int SETTLE_CYCLES = 8,
  parameter int MINIMUM_EYE   = 24
) (
  input  logic                clk,
  input  logic                rst_n,

  // gearbox words and clock-lane framing
  input  logic [3:0][6:0]     rx_data_word,
  input  logic                sample_phase,
  input  logic [3:0]          train_log2,

  // training request and outcome
  input  logic                start,
  output logic                done,
  output logic                failed,

  // DELAYF controls
  output logic [3:0]          delay_load_n,
  output logic [3:0]          delay_move,
  output logic                delay_direction,

  // result of the last completed scan
  output logic [3:0]          lane_trained,
  output logic [3:0]          lane_quiet,
  output logic [3:0][6:0]     lane_tap,
  output logic [3:0][3:0]     lane_offset,

  // sample n, registered in the first-half frame of sample n + 1
  output logic [3:0][13:0]    lane_sample
);

  localparam logic [6:0]  LAST_TAP   = 7'd126;
  localparam logic [15:0] PAUSE_LAST = 16'd4095;

  // ------------------------------------------------------------------
  // Scan control
  // ------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SETTLE,
    OBSERVE,
    CLASSIFY,
    JUDGE,
    STEP,
    CHOOSE,
    PAUSE,
    RELOAD,
    APPLY,
    FINISH,
    FAIL
  } state_t;

  state_t      state;
  logic [6:0]  tap;
  logic [4:0]  settle_count;
  logic [15:0] sample_count;
  logic [15:0] sample_last;
  logic [8:0]  fail_limit;
  logic [3:0]  dwell_log2;
  logic [2:0]  pulse_count;
  logic        load_n;
  logic [3:0]  lane_bad;
  logic [3:0]  lane_idle;

  // Dwell of 2^6 to 2^10 samples. Below 2^6 a clean eye reads a false
  // offset too often, and above 2^10 the scan outlasts the stall watchdog.
  // The limits are registered to keep the synchronized setting off the
  // failure counters' enable path.
  always_comb
    if (train_log2 < 4'd6)       dwell_log2 = 4'd6;
    else if (train_log2 > 4'd10) dwell_log2 = 4'd10;
    else                         dwell_log2 = train_log2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_last <= 16'd63;
      fail_limit  <= 9'd16;
    end else begin
      sample_last <= (16'd1 << dwell_log2) - 16'd1;
      fail_limit  <= 9'(16'd1 << (dwell_log2 - 4'd2));
    end

  assign delay_load_n    = {4{load_n}};
  assign delay_direction = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      tap          <= '0;
      settle_count <= '0;
      sample_count <= '0;
      pulse_count  <= '0;
      load_n       <= 1'b1;
      done         <= 1'b0;
      failed       <= 1'b0;
    end else begin
      case (state)

        IDLE:
          if (start) state <= LOAD;

        // every lane to tap 0
        LOAD, RELOAD: begin
          pulse_count <= pulse_count + 3'd1;
          load_n      <= (pulse_count >= 3'd2);
          tap         <= '0;
          if (pulse_count == 3'd3) begin
            pulse_count <= '0;
            if (state == LOAD) state <= SETTLE;
            else               state <= APPLY;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 5'd1;
          sample_count <= '0;
          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            settle_count <= '0;
            state        <= OBSERVE;
          end
        end

        OBSERVE:
          if (!sample_phase) begin
            sample_count <= sample_count + 16'd1;
            if (sample_count == sample_last) state <= CLASSIFY;
          end

        CLASSIFY:
          state <= JUDGE;

        JUDGE:
          if (tap == LAST_TAP) state <= CHOOSE;
          else                 state <= STEP;

        // two taps up
        STEP: begin
          pulse_count <= pulse_count + 3'd1;
          if (pulse_count == 3'd7) begin
            pulse_count <= '0;
            tap         <= tap + 7'd2;
            state       <= SETTLE;
          end
        end

        // one tap up on the lanes still below theirs
        APPLY: begin
          pulse_count <= pulse_count + 3'd1;
          if (pulse_count == 3'd3) begin
            pulse_count <= '0;
            tap         <= tap + 7'd1;
            if (tap == LAST_TAP - 7'd1) state <= FINISH;
          end
        end

        CHOOSE: begin
          sample_count <= '0;
          if (lane_bad != '0)       state <= FAIL;
          else if (lane_idle != '0) state <= PAUSE;
          else                      state <= RELOAD;
        end

        // A quiet lane holds the link here until the front end sends
        // transitions on it.
        PAUSE: begin
          sample_count <= sample_count + 16'd1;
          if (sample_count == PAUSE_LAST) state <= LOAD;
        end

        FINISH: done   <= 1'b1;
        FAIL:   failed <= 1'b1;

        default: ;
      endcase
    end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------
  for (genvar lane = 0; lane < 4; lane++) begin : lanes

    // In a first-half frame, bit 20 - p of the stream is line bit p of the
    // previous sample, with p = 0 its first bit. The words are kept whole,
    // though only p = -1 to 16 is read.
    logic [6:0]  word_1;
    logic [6:0]  word_2;
    logic [6:0]  word_3;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] stream;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        word_1 <= '0;
        word_2 <= '0;
        word_3 <= '0;
      end else begin
        word_1 <= rx_data_word[lane];
        word_2 <= word_1;
        word_3 <= word_2;
      end

    assign stream = {word_3, word_2, word_1, rx_data_word[lane]};

    // Offset o fails a sample unless line bits o to o + 3 are all equal,
    // and passes a tap when it failed in fewer than a quarter of the dwell.
    logic [13:0]      top_equal;
    logic [8:0]       fail_count [14];
    logic [13:0]      offset_failed;
    logic [13:0]      offset_passed;

    for (genvar offset = 0; offset < 14; offset++) begin : offsets
      assign top_equal[offset] = (stream[20 - offset -: 4] == 4'h0) ||
                                 (stream[20 - offset -: 4] == 4'hF);

      assign offset_failed[offset] = (fail_count[offset] != '0);
      assign offset_passed[offset] = (fail_count[offset] < fail_limit);

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          fail_count[offset] <= '0;
        else if (state == SETTLE)
          fail_count[offset] <= '0;
        else if (state == OBSERVE && !sample_phase && !top_equal[offset] &&
                 fail_count[offset] < fail_limit)
          fail_count[offset] <= fail_count[offset] + 9'd1;
    end

    // One run of passing offsets starting at 13, 0, 1 or 2, the MSB
    // positions that the scan reaches. A large idle mean can start another
    // run four or more bits lower, which is ignored.
    localparam logic [13:0] MSB_OFFSETS = 14'b10_0000_0000_0111;

    logic [13:0] passing;
    logic [13:0] run_first;
    logic [13:0] msb_first;
    logic        tap_valid;
    logic [3:0]  tap_offset;

    assign passing   = offset_passed;
    assign run_first = passing & ~{passing[12:0], passing[13]};
    assign msb_first = run_first & MSB_OFFSETS;
    assign tap_valid = (msb_first != '0) && ((msb_first & (msb_first - 14'd1)) == '0);

    always_comb begin
      tap_offset = '0;
      for (int offset = 0; offset < 14; offset++)
        if (msb_first[offset]) tap_offset = 4'(offset);
    end

    // Extend or restart the eye, counted in observed taps. A new eye
    // replaces the best only when longer, so of two equal eyes the lower
    // taps win. The tap's class is registered first to keep the one-hot
    // test off the update path.
    logic       class_valid;
    logic [3:0] class_offset;
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [3:0] run_offset;
    logic [6:0] best_start;
    logic [7:0] best_length;
    logic [3:0] best_offset;
    logic [6:0] next_start;
    logic [7:0] next_length;
    logic       active;

    always_comb
      if (class_valid && run_length != '0 && class_offset == run_offset) begin
        next_start  = run_start;
        next_length = run_length + 8'd1;
      end else begin
        next_start  = tap;
        next_length = {7'd0, class_valid};
      end

    assign lane_bad[lane]  = active && (best_length < 8'(MINIMUM_EYE / 2));
    assign lane_idle[lane] = !active;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        class_valid        <= 1'b0;
        class_offset       <= '0;
        run_start          <= '0;
        run_length         <= '0;
        run_offset         <= '0;
        best_start         <= '0;
        best_length        <= '0;
        best_offset        <= '0;
        active             <= 1'b0;
        lane_tap[lane]     <= '0;
        lane_offset[lane]  <= '0;
        lane_trained[lane] <= 1'b0;
        lane_quiet[lane]   <= 1'b0;
      end else begin
        // a new scan forgets the last one
        if (state == LOAD) begin
          class_valid <= 1'b0;
          run_length  <= '0;
          best_start  <= '0;
          best_length <= '0;
          best_offset <= '0;
          active      <= 1'b0;
        end

        if (state == CLASSIFY) begin
          class_valid  <= tap_valid;
          class_offset <= tap_offset;
        end

        if (state == JUDGE) begin
          run_start  <= next_start;
          run_length <= next_length;
          run_offset <= class_offset;
          if (next_length > best_length) begin
            best_start  <= next_start;
            best_length <= next_length;
            best_offset <= class_offset;
          end
          if (offset_failed != '0) active <= 1'b1;
        end

        // The eye's observed taps are two apart, so its middle is its
        // first tap plus its count less one. A quiet lane stays at tap 0.
        if (state == CHOOSE) begin
          lane_trained[lane] <= active && !lane_bad[lane];
          lane_quiet[lane]   <= !active;
          lane_tap[lane]     <= active ? best_start + 7'(best_length - 8'd1) : 7'd0;
          lane_offset[lane]  <= active ? best_offset : 4'd0;
        end
      end

    // MOVE of this lane, registered so the DELAYF sees clean edges. A step
    // pulses twice.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)              delay_move[lane] <= 1'b0;
      else if (state == STEP)  delay_move[lane] <= !pulse_count[1];
      else if (state == APPLY) delay_move[lane] <= (pulse_count < 3'd2) && (tap < lane_tap[lane]);
      else                     delay_move[lane] <= 1'b0;

    // Offset 13 is the MSB one bit before the clock-lane framing, 0 on it,
    // 1 and 2 one and two bits after. Every lane is taken in the same cycle.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        lane_sample[lane] <= '0;
      end else if (!sample_phase) begin
        case (lane_offset[lane])
          4'd13:   lane_sample[lane] <= stream[21:8];
          4'd1:    lane_sample[lane] <= stream[19:6];
          4'd2:    lane_sample[lane] <= stream[18:5];
          default: lane_sample[lane] <= stream[20:7];
        endcase
      end

  end

endmodule
