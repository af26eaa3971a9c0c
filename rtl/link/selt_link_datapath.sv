// ------------------------------------------------------------------
// selt_link_datapath.sv - link training, framing and sample timing
// ------------------------------------------------------------------
module selt_link_datapath #(
  parameter int SETTLE_CYCLES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // gearbox words, bit 6 first on the line
  input  logic [6:0]             rx_clock_word,
  input  logic [3:0][6:0]        rx_data_word,
  output logic [6:0]             tx_clock_word,
  output logic [3:0][6:0]        tx_data_word,

  // PLL phase and divider alignment
  output logic                   phase_step,
  output logic                   phase_direction,
  output logic                   align_word,

  // data lane DELAYF controls
  output logic [3:0]             delay_load_n,
  output logic [3:0]             delay_move,
  output logic                   delay_direction,

  // settings from the core side
  input  logic [3:0]             train_log2,
  input  logic                   session,
  input  logic                   request,
  input  logic [19:0]            payload,
  output logic                   acknowledge,

  // status to the core side
  output logic                   trained,
  output logic                   aligned,
  output logic                   armed,
  output logic                   running,
  output logic                   tx_idle,
  output logic                   fault,
  output logic [3:0]             trained_phase,
  output logic [3:0]             lane_trained,
  output logic [3:0]             lane_quiet,
  output logic [3:0][6:0]        lane_tap,
  output logic [3:0][3:0]        lane_offset,

  // TX copy read
  output logic                   tx_read_enable,
  output logic [10:0]            tx_read_address,
  input  logic [13:0]            tx_read_data,

  // capture window stream
  output logic                   sample_phase,
  output logic [11:0]            sample_counter,
  output logic [3:0]             window_valid,
  output logic [10:0]            window_index,
  output logic [3:0][13:0]       window_sample,
  output logic                   window_kept
);

  // ------------------------------------------------------------------
  // Settings word
  // ------------------------------------------------------------------
  typedef struct packed {
    logic        silicon_mode;
    logic [3:0]  rx_enable;
    logic [3:0]  tx_enable;
    logic [10:0] round_trip;
  } settings_t;

  settings_t active;
  settings_t waiting;
  logic      waiting_valid;

  // ------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------
  typedef enum logic [3:0] {
    TRAIN_SETTLE,
    TRAIN_OBSERVE,
    TRAIN_STEP,
    TRAIN_SCAN,
    TRAIN_CHOOSE,
    TRAIN_MOVE,
    ALIGN_SETTLE,
    ALIGN_CHECK,
    ALIGN_PULSE,
    LANE_TRAIN,
    WAIT_IDLE,
    WAIT_ARMED,
    WAIT_RELEASE,
    RUN,
    FAILED
  } state_t;

  state_t      state;
  logic [5:0]  settle_count;
  logic [16:0] frame_count;
  logic [16:0] frame_total;
  logic        frames_done;
  logic [2:0]  phase_index;
  logic [7:0]  stable_map;
  logic        observe_good;
  logic [6:0]  previous_word;
  logic [3:0]  move_count;
  logic [3:0]  align_attempts;
  logic [1:0]  pulse_count;
  logic [1:0]  bad_frames;
  logic        lanes_trained;
  logic        lanes_failed;

  assign frame_total = 17'd2 << train_log2;
  assign frames_done = (frame_count == frame_total);

  // ------------------------------------------------------------------
  // Eye centre
  // ------------------------------------------------------------------
  // Scan the stable map twice round. A run that crosses the end of the
  // sweep then keeps its physical position, and a centre of 8 or more lies
  // one bit after the start of the sweep.
  logic [3:0] scan_index;
  logic [3:0] run_start;
  logic [3:0] run_length;
  logic [3:0] best_start;
  logic [3:0] best_length;
  logic [3:0] centre;

  assign centre = (best_length >= 4'd8) ? 4'd4 : best_start + ((best_length - 4'd1) >> 1);

  // ------------------------------------------------------------------
  // Training, alignment and settings
  // ------------------------------------------------------------------
  logic clock_word_good;
  logic ones_now;
  logic zeros_now;
  logic train_frame_good;
  logic align_frame_good;
  logic symbol_end;

  assign ones_now         = (rx_clock_word == 7'h7F);
  assign zeros_now        = (rx_clock_word == 7'h00);
  assign train_frame_good = (rx_clock_word == ~previous_word);
  assign align_frame_good = (ones_now && previous_word == 7'h00) ||
                            (zeros_now && previous_word == 7'h7F);
  assign clock_word_good = (sample_phase ? zeros_now : ones_now) && train_frame_good;
  assign symbol_end      = sample_phase && (sample_counter[10:0] == 11'd2047);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= TRAIN_SETTLE;
      settle_count    <= '0;
      frame_count     <= '0;
      phase_index     <= '0;
      stable_map      <= '0;
      observe_good    <= 1'b1;
      previous_word   <= '0;
      move_count      <= '0;
      align_attempts  <= '0;
      pulse_count     <= '0;
      bad_frames      <= '0;
      phase_step      <= 1'b0;
      phase_direction <= 1'b0;
      align_word      <= 1'b0;
      trained         <= 1'b0;
      aligned         <= 1'b0;
      running         <= 1'b0;
      acknowledge     <= 1'b0;
      waiting_valid   <= 1'b0;
      active          <= '0;
      waiting         <= '0;
      sample_phase    <= 1'b0;
      sample_counter  <= '0;
      trained_phase   <= '0;
      scan_index      <= '0;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
    end else begin
      previous_word <= rx_clock_word;
      sample_phase  <= ~sample_phase;

      case (state)

        // phase sweep over one bit
        TRAIN_SETTLE: begin
          phase_step   <= 1'b0;
          settle_count <= settle_count + 6'd1;
          frame_count  <= '0;
          observe_good <= 1'b1;
          if (settle_count == 6'(SETTLE_CYCLES - 1)) begin
            settle_count <= '0;
            state        <= TRAIN_OBSERVE;
          end
        end

        TRAIN_OBSERVE: begin
          frame_count <= frame_count + 17'd1;
          if (frame_count != '0 && !train_frame_good) observe_good <= 1'b0;
          if (frames_done) begin
            stable_map[phase_index] <= observe_good && train_frame_good;
            if (phase_index == 3'd7) state <= TRAIN_SCAN;
            else                     state <= TRAIN_STEP;
          end
        end

        TRAIN_STEP: begin
          phase_direction <= 1'b0;
          pulse_count     <= pulse_count + 2'd1;
          phase_step      <= (pulse_count < 2'd2);
          if (pulse_count == 2'd3) begin
            pulse_count <= '0;
            phase_index <= phase_index + 3'd1;
            state       <= TRAIN_SETTLE;
          end
        end

        TRAIN_SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (stable_map[scan_index[2:0]]) begin
            if (run_length == '0) run_start <= scan_index;
            if (run_length != 4'd15) run_length <= run_length + 4'd1;
            if (run_length + 4'd1 > best_length) begin
              best_length <= run_length + 4'd1;
              best_start  <= (run_length == '0) ? scan_index : run_start;
            end
          end else begin
            run_length <= '0;
          end
          if (scan_index == 4'd15) state <= TRAIN_CHOOSE;
        end

        TRAIN_CHOOSE: begin
          if (best_length == '0) begin
            state <= FAILED;
          end else begin
            trained_phase   <= centre;
            phase_direction <= (centre < 4'd7);
            move_count      <= (centre < 4'd7) ? 4'd7 - centre : centre - 4'd7;
            state           <= TRAIN_MOVE;
          end
        end

        TRAIN_MOVE: begin
          if (move_count == '0) begin
            phase_step <= 1'b0;
            trained    <= 1'b1;
            state      <= ALIGN_SETTLE;
          end else begin
            pulse_count <= pulse_count + 2'd1;
            phase_step  <= (pulse_count < 2'd2);
            if (pulse_count == 2'd3) begin
              pulse_count <= '0;
              move_count  <= move_count - 4'd1;
            end
          end
        end

        // word alignment on the clock lane
        ALIGN_SETTLE: begin
          align_word   <= 1'b0;
          settle_count <= settle_count + 6'd1;
          frame_count  <= '0;
          observe_good <= 1'b1;
          if (settle_count == 6'(SETTLE_CYCLES - 1)) begin
            settle_count <= '0;
            state        <= ALIGN_CHECK;
          end
        end

        ALIGN_CHECK: begin
          frame_count <= frame_count + 17'd1;
          if (!align_frame_good) observe_good <= 1'b0;
          if (frame_count == '0) observe_good <= ones_now || zeros_now;
          if (frames_done) begin
            if (observe_good && align_frame_good) begin
              aligned      <= 1'b1;
              sample_phase <= ones_now;
              state        <= LANE_TRAIN;
            end else if (align_attempts == 4'd14) begin
              state <= FAILED;
            end else begin
              align_attempts <= align_attempts + 4'd1;
              state          <= ALIGN_PULSE;
            end
          end
        end

        ALIGN_PULSE: begin
          pulse_count <= pulse_count + 2'd1;
          align_word  <= (pulse_count < 2'd2);
          if (pulse_count == 2'd3) begin
            pulse_count <= '0;
            state       <= ALIGN_SETTLE;
          end
        end

        // data lanes against their own eyes
        LANE_TRAIN:
          if (lanes_failed)       state <= FAILED;
          else if (lanes_trained) state <= WAIT_IDLE;

        // Only a transfer that starts after this point is taken, because
        // one raised before a link reset may carry settings that the core
        // side has replaced since.
        WAIT_IDLE: begin
          if (request && !acknowledge) acknowledge <= 1'b1;
          if (!request && acknowledge) acknowledge <= 1'b0;
          if (!request && !acknowledge && session) state <= WAIT_ARMED;
        end

        WAIT_ARMED: begin
          if (!session) begin
            state <= WAIT_IDLE;
          end else if (request) begin
            waiting <= payload;
            state   <= WAIT_RELEASE;
          end
        end

        // acknowledged when the counter starts, so the settings are in force
        WAIT_RELEASE: begin
          if (!session) begin
            state <= WAIT_IDLE;
          end else if (sample_phase) begin
            active         <= waiting;
            running        <= 1'b1;
            acknowledge    <= 1'b1;
            sample_counter <= '0;
            state          <= RUN;
          end
        end

        RUN: begin
          if (sample_phase) sample_counter <= sample_counter + 12'd1;

          // A change is acknowledged only in the boundary cycle that puts it
          // in force, and it is applied before a new one is taken. A change
          // taken in the boundary cycle then waits for the next boundary.
          if (symbol_end && waiting_valid) begin
            active        <= waiting;
            waiting_valid <= 1'b0;
            acknowledge   <= 1'b1;
          end

          if (request && !acknowledge && !waiting_valid) begin
            waiting       <= payload;
            waiting_valid <= 1'b1;
          end
          if (!request && acknowledge) acknowledge <= 1'b0;

          if (!session) begin
            running       <= 1'b0;
            waiting_valid <= 1'b0;
            state         <= WAIT_IDLE;
          end
        end

        default: ;
      endcase

      // Lost framing after alignment. A frame is bad unless its word is
      // both the expected one and the complement of the last, so a clock
      // lane stuck at either level faults even while the PLL holds LOCK.
      if (aligned) begin
        bad_frames <= clock_word_good ? 2'd0 : (bad_frames == 2'd3 ? 2'd3 : bad_frames + 2'd1);
        if (bad_frames == 2'd3 && !clock_word_good) begin
          running <= 1'b0;
          state   <= FAILED;
        end
      end
    end

  // registered, because it leaves through synchronizers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed   <= 1'b0;
      fault   <= 1'b0;
      tx_idle <= 1'b1;
    end else begin
      armed   <= (state == WAIT_ARMED);
      fault   <= (state == FAILED);
      tx_idle <= (active.tx_enable == '0) && !waiting_valid;
    end

  // ------------------------------------------------------------------
  // Transmit
  // ------------------------------------------------------------------
  // Read one frame ahead. Sample c is in tx_read_data in the first frame
  // of sample c.
  logic [3:0]       tx_send;
  logic [3:0][6:0]  tx_low_half;

  assign tx_read_enable  = sample_phase;
  assign tx_read_address = running ? sample_counter[10:0] + 11'd1 : 11'd0;
  assign tx_send         = running ? active.tx_enable : 4'b0000;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_clock_word <= '0;
      tx_data_word  <= '0;
      tx_low_half   <= '0;
    end else if (!sample_phase) begin
      tx_clock_word <= 7'h7F;
      for (int p = 0; p < 4; p++) begin
        tx_data_word[p] <= tx_send[p] ? tx_read_data[13:7] : 7'h00;
        tx_low_half[p]  <= tx_send[p] ? tx_read_data[6:0]  : 7'h00;
      end
    end else begin
      tx_clock_word <= 7'h00;
      tx_data_word  <= tx_low_half;
    end

  // ------------------------------------------------------------------
  // Data lane training
  // ------------------------------------------------------------------
  logic [3:0][13:0] lane_sample;

  selt_link_lane_train lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_data_word    (rx_data_word),
    .sample_phase    (sample_phase),
    .train_log2      (train_log2),
    .start           (state == LANE_TRAIN),
    .done            (lanes_trained),
    .failed          (lanes_failed),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .lane_trained    (lane_trained),
    .lane_quiet      (lane_quiet),
    .lane_tap        (lane_tap),
    .lane_offset     (lane_offset),
    .lane_sample     (lane_sample)
  );

  // ------------------------------------------------------------------
  // Receive and capture window
  // ------------------------------------------------------------------
  // Window control is decided per sample on the clock-lane framing and
  // leaves one sample later with the lane samples, which are complete
  // only in the first-half frame of the next sample.
  logic            window_active;
  logic [10:0]     window_next;
  logic [3:0]      window_ports;
  logic            window_begin;
  logic [3:0]      capture_valid;
  logic [10:0]     capture_index;
  logic            capture_kept;

  assign window_begin = running && sample_phase && !window_active &&
                        (sample_counter[10:0] == active.round_trip);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_active <= 1'b0;
      window_next   <= '0;
      window_ports  <= '0;
      capture_valid <= '0;
      capture_index <= '0;
      capture_kept  <= 1'b0;
    end else if (sample_phase) begin
      capture_valid <= '0;
      if (!running) begin
        window_active <= 1'b0;
      end else if (window_active || window_begin) begin
        if (window_begin) begin
          window_ports  <= active.rx_enable;
          capture_kept  <= active.silicon_mode || !sample_counter[11];
          capture_valid <= active.rx_enable;
          capture_index <= '0;
          window_next   <= 11'd1;
        end else begin
          capture_valid <= window_ports;
          capture_index <= window_next;
          window_next   <= window_next + 11'd1;
        end
        window_active <= !(window_active && window_next == 11'd2047) || window_begin;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_valid  <= '0;
      window_index  <= '0;
      window_sample <= '0;
      window_kept   <= 1'b0;
    end else begin
      window_valid <= '0;
      if (sample_phase) begin
        window_valid  <= capture_valid;
        window_index  <= capture_index;
        window_kept   <= capture_kept;
        window_sample <= lane_sample;
      end
    end

endmodule
