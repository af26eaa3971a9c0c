// ------------------------------------------------------------------
// selt_postproc.sv - record stores, calibration and reflectogram
// ------------------------------------------------------------------
module selt_postproc #(
  parameter int          GAMMA_FRAC   = 16,
  parameter logic [10:0] SCALE_MASK   = selt_pkg::REFLECTOGRAM_SCALE_MASK,
  parameter string       WINDOW_FILE  = "rtl/rom/window_1024.hex",
  parameter string       TWIDDLE_FILE = "rtl/rom/twiddle_512.hex"
) (
  input  logic         clk,
  input  logic         rst_n,

  // sequencer commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [3:0]   cmd_port,
  input  logic [1:0]   cmd_standard,
  output logic         cmd_done,
  output logic         cmd_error,

  // averager read ports
  output logic [11:0]  avg_rd_en,
  output logic [9:0]   avg_rd_tone,
  input  logic [11:0]  avg_rd_valid,
  input  logic [71:0]  avg_rd_data   [12],
  input  logic [4:0]   avg_log2_used [12],
  input  logic [11:0]  avg_overflow,
  input  logic [11:0]  avg_lane_overflow,

  // engine memory client
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [23:0]  req_addr,
  output logic [8:0]   req_len,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [15:0]  wr_data,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [15:0]  rd_data,
  input  logic         mem_abort,

  // settings from the register file
  input  logic [10:0]  cfg_round_trip,
  input  logic [1:0]   cfg_noise_shift,
  input  logic [6:0]   cfg_den_floor,
  input  logic [10:0]  cfg_search_start,
  input  logic [10:0]  cfg_search_stop,
  input  logic [7:0]   cfg_merge_distance,
  output logic         table_rd_en,
  output logic [6:0]   table_rd_addr,
  input  logic [31:0]  table_rd_data,

  // per-port results to the register file
  output logic         result_wr_en,
  output logic [3:0]   result_wr_port,
  output logic [4:0]   result_wr_index,
  output logic [31:0]  result_wr_data
);

  localparam logic [1:0]  OP_STORE_REF   = 2'd0;
  localparam logic [1:0]  OP_STORE_MEAS  = 2'd1;
  localparam logic [1:0]  OP_CALIBRATE   = 2'd2;
  localparam logic [1:0]  OP_STORE_NOISE = 2'd3;

  localparam logic [23:0] MEAS_BASE         = 24'h048000;
  localparam logic [23:0] GAMMA_BASE        = 24'h060000;
  localparam logic [23:0] REFLECTOGRAM_BASE = 24'h06C000;

  localparam int          BURST_WORDS  = 256;
  localparam int          CHUNK_TONES  = 16;
  localparam int          CHUNK_WORDS  = 8 * CHUNK_TONES;
  localparam int          RESULT_WORDS = 20;

  typedef enum logic [3:0] {
    IDLE, STORE, LOAD_CHUNK, CALIBRATE, CALIBRATE_DRAIN, GAMMA_WRITE, REFLECTOGRAM, LENGTH,
    RESULTS, ABORTING, FINISH
  } state_t;

  typedef enum logic [1:0] {MEM_IDLE, MEM_REQUEST, MEM_DATA} mem_state_t;

  state_t     state;
  mem_state_t mem_state;

  logic [3:0]  port;
  logic [10:0] round_trip;
  logic        failed;
  logic        noise_store;
  logic [1:0]  noise_shift;

  // ----------------------------------------------------------------
  // Averager read mux
  // ----------------------------------------------------------------
  // A read that meets a tone of a running average comes back invalid and
  // is issued again, so every fetch returns exactly one sum.
  logic        fetch_start;
  logic [9:0]  fetch_tone;
  logic        fetch_busy;
  logic        fetch_done;
  logic [71:0] fetch_data;
  logic [3:0]  fetch_pipe;
  logic        mux_valid;
  logic [71:0] mux_data;

  always_comb
    for (int p = 0; p < 12; p++) avg_rd_en[p] = fetch_pipe[0] && port == 4'(p);

  assign avg_rd_tone = fetch_tone;

  always_ff @(posedge clk) begin
    mux_valid <= avg_rd_valid[port];
    mux_data  <= avg_rd_data[port];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_pipe <= '0;
      fetch_busy <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= 1'b0;
      fetch_pipe <= {fetch_pipe[2:0], 1'b0};
      if (fetch_start && !fetch_busy) begin
        fetch_busy    <= 1'b1;
        fetch_pipe[0] <= 1'b1;
      end else if (fetch_pipe[3]) begin
        if (mux_valid) begin
          fetch_busy <= 1'b0;
          fetch_done <= 1'b1;
        end else begin
          fetch_pipe[0] <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (fetch_pipe[3] && mux_valid) fetch_data <= mux_data;

  // ----------------------------------------------------------------
  // Memory bursts
  // ----------------------------------------------------------------
  logic        burst_start;
  logic        burst_write;
  logic [23:0] burst_addr;
  logic [8:0]  burst_len;
  logic [8:0]  burst_left;
  logic        burst_done;
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_take;
  logic        word_in;

  assign req_valid = mem_state == MEM_REQUEST;
  assign req_write = burst_write;
  assign req_addr  = burst_addr;
  assign req_len   = burst_len;
  assign wr_valid  = mem_state == MEM_DATA && burst_write && word_valid;
  assign wr_data   = word_data;
  assign rd_ready  = mem_state == MEM_DATA && !burst_write;
  assign word_take = wr_valid && wr_ready;
  assign word_in   = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_state  <= MEM_IDLE;
      burst_left <= '0;
      burst_done <= 1'b0;
    end else begin
      burst_done <= 1'b0;
      if (mem_abort) begin
        mem_state <= MEM_IDLE;
      end else begin
        case (mem_state)
          MEM_IDLE:
            if (burst_start) mem_state <= MEM_REQUEST;

          MEM_REQUEST:
            if (req_ready) begin
              mem_state  <= MEM_DATA;
              burst_left <= burst_len;
            end

          MEM_DATA:
            if (word_take || word_in) begin
              burst_left <= burst_left - 9'd1;
              if (burst_left == 9'd1) begin
                mem_state  <= MEM_IDLE;
                burst_done <= 1'b1;
              end
            end

          default: mem_state <= MEM_IDLE;
        endcase
      end
    end

  // ----------------------------------------------------------------
  // Sum record source
  // ----------------------------------------------------------------
  logic [2:0]  store_field;
  logic [71:0] store_current;
  logic        store_current_ok;
  logic [71:0] store_next;
  logic        store_next_ok;
  logic [10:0] store_fetched;
  logic [15:0] store_word;

  function automatic logic [15:0] sum_word(input logic [71:0] sums, input logic [2:0] field,
                                           input logic [10:0] round_trip_value,
                                           input logic [4:0] log2, input logic overflow);
    case (field)
      3'd0:    return sums[51:36];
      3'd1:    return sums[67:52];
      3'd2:    return {{12{sums[71]}}, sums[71:68]};
      3'd3:    return sums[15:0];
      3'd4:    return sums[31:16];
      3'd5:    return {{12{sums[35]}}, sums[35:32]};
      3'd6:    return {round_trip_value, log2};
      default: return {15'd0, overflow};
    endcase
  endfunction

  // noise record words
  function automatic logic [15:0] noise_word(input logic [71:0] sums, input logic [2:0] field,
                                             input logic [10:0] round_trip_value,
                                             input logic [4:0] log2, input logic overflow,
                                             input logic [1:0] shift, input logic lane_overflow);
    case (field)
      3'd0:    return sums[15:0];
      3'd1:    return sums[31:16];
      3'd2:    return sums[47:32];
      3'd3:    return {13'd0, sums[50:48]};
      3'd6:    return {round_trip_value, log2};
      3'd7:    return {11'd0, lane_overflow, shift, 1'b1, overflow};
      default: return '0;
    endcase
  endfunction

  assign store_word = noise_store
                    ? noise_word(store_current, store_field, round_trip, avg_log2_used[port],
                                 avg_overflow[port], noise_shift, avg_lane_overflow[port])
                    : sum_word(store_current, store_field, round_trip, avg_log2_used[port],
                               avg_overflow[port]);

  // ----------------------------------------------------------------
  // Reference staging
  // ----------------------------------------------------------------
  // One chunk of sixteen tones of the three references is unpacked into
  // 72-bit entries, standard s and tone t at entry 16s + t.
  logic [5:0]  chunk;
  logic [1:0]  load_standard;
  logic [6:0]  load_word;
  logic [15:0] word_low, word_high, word_i_low, word_i_high;
  logic [35:0] assembled_i;
  logic        staging_wr_en;
  logic [5:0]  staging_wr_addr;
  logic [71:0] staging_wr_data;
  logic        staging_rd_en;
  logic [5:0]  staging_rd_addr;
  logic [71:0] staging_rd_data;
  logic [4:0]  ref_log2 [3];
  logic        ref_overflow;
  logic        round_trip_error;
  logic        noise_reference;
  logic        refused;

  always_ff @(posedge clk)
    if (state == LOAD_CHUNK && word_in) begin
      case (load_word[2:0])
        3'd0:    word_i_low  <= rd_data;
        3'd1:    word_i_high <= rd_data;
        3'd2:    assembled_i <= {rd_data[3:0], word_i_high, word_i_low};
        3'd3:    word_low    <= rd_data;
        3'd4:    word_high   <= rd_data;
        default: ;
      endcase
      if (chunk == '0 && load_word[6:3] == '0 && load_word[2:0] == 3'd6)
        ref_log2[load_standard] <= rd_data[4:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ref_overflow <= 1'b0;
    else if (state == IDLE)
      ref_overflow <= 1'b0;
    else if (state == LOAD_CHUNK && word_in && chunk == '0 && load_word == 7'd7 && rd_data[0])
      ref_overflow <= 1'b1;

  // references against the current L
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      round_trip_error <= 1'b0;
    else if (state == IDLE)
      round_trip_error <= 1'b0;
    else if (state == LOAD_CHUNK && word_in && chunk == '0 && load_word == 7'd6
             && rd_data[15:5] != round_trip)
      round_trip_error <= 1'b1;

  // noise mark on a reference
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      noise_reference <= 1'b0;
    else if (state == IDLE)
      noise_reference <= 1'b0;
    else if (state == LOAD_CHUNK && word_in && chunk == '0 && load_word == 7'd7 && rd_data[1])
      noise_reference <= 1'b1;

  assign refused = round_trip_error || noise_reference;

  assign staging_wr_en   = state == LOAD_CHUNK && word_in && load_word[2:0] == 3'd5;
  assign staging_wr_addr = {load_standard, load_word[6:3]};
  assign staging_wr_data = {assembled_i, rd_data[3:0], word_high, word_low};

  selt_ram_sdp #(.WIDTH(72), .DEPTH(64)) staging (
    .clk     (clk),
    .wr_en   (staging_wr_en),
    .wr_addr (staging_wr_addr),
    .wr_data (staging_wr_data),
    .rd_en   (staging_rd_en),
    .rd_addr (staging_rd_addr),
    .rd_data (staging_rd_data)
  );

  // ----------------------------------------------------------------
  // Calibration
  // ----------------------------------------------------------------
  logic               cal_in_valid;
  logic               cal_in_ready;
  logic [9:0]         cal_tone;
  logic [71:0]        cal_open, cal_short, cal_load, cal_meas;
  logic               cal_out_valid;
  logic [9:0]         cal_out_tone;
  logic signed [17:0] cal_gamma_re, cal_gamma_im;
  logic               cal_masked, cal_num_saturated, cal_gamma_saturated;

  selt_calibration #(.GAMMA_FRAC(GAMMA_FRAC)) calibration (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_den_floor       (cfg_den_floor),
    .open_log2           (ref_log2[0]),
    .short_log2          (ref_log2[1]),
    .load_log2           (ref_log2[2]),
    .meas_log2           (avg_log2_used[port]),
    .in_valid            (cal_in_valid),
    .in_ready            (cal_in_ready),
    .in_tone             (cal_tone),
    .in_open             (cal_open),
    .in_short            (cal_short),
    .in_load             (cal_load),
    .in_meas             (cal_meas),
    .out_valid           (cal_out_valid),
    .out_tone            (cal_out_tone),
    .out_gamma_re        (cal_gamma_re),
    .out_gamma_im        (cal_gamma_im),
    .out_masked          (cal_masked),
    .out_num_saturated   (cal_num_saturated),
    .out_gamma_saturated (cal_gamma_saturated)
  );

  // tone gathering
  logic [3:0]  gather_step;
  logic        gathering;
  logic [3:0]  chunk_tone;
  logic [10:0] cal_results;
  logic [9:0]  mask_count;
  logic        cal_overflow;

  assign staging_rd_en   = gathering && gather_step < 4'd3;
  assign staging_rd_addr = {gather_step[1:0], chunk_tone};

  always_ff @(posedge clk)
    if (gathering) begin
      if (gather_step == 4'd1) cal_open  <= staging_rd_data;
      if (gather_step == 4'd2) cal_short <= staging_rd_data;
      if (gather_step == 4'd3) cal_load  <= staging_rd_data;
    end

  always_ff @(posedge clk)
    if (state == CALIBRATE && fetch_done) cal_meas <= fetch_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cal_results  <= '0;
      mask_count   <= '0;
      cal_overflow <= 1'b0;
    end else if (state == IDLE) begin
      cal_results  <= '0;
      mask_count   <= '0;
      cal_overflow <= 1'b0;
    end else if (cal_out_valid) begin
      cal_results <= cal_results + 11'd1;
      if (cal_masked && cal_out_tone != '0) mask_count <= mask_count + 10'd1;
      if (cal_num_saturated || cal_gamma_saturated) cal_overflow <= 1'b1;
    end

  // ----------------------------------------------------------------
  // Reflectogram and events
  // ----------------------------------------------------------------
  logic               refl_start;
  logic               refl_stop;
  logic               refl_busy;
  logic               refl_overflow;
  logic               refl_valid;
  logic               refl_ready;
  logic [10:0]        refl_index;
  logic signed [17:0] refl_sample;
  logic               gamma_rd_en;
  logic [9:0]         gamma_rd_tone;
  logic [35:0]        gamma_rd_data;

  selt_reflectogram #(
    .SCALE_MASK   (SCALE_MASK),
    .WINDOW_FILE  (WINDOW_FILE),
    .TWIDDLE_FILE (TWIDDLE_FILE)
  ) reflectogram (
    .clk           (clk),
    .rst_n         (rst_n),
    .gamma_wr_en   (cal_out_valid),
    .gamma_wr_tone (cal_out_tone),
    .gamma_wr_re   (cal_gamma_re),
    .gamma_wr_im   (cal_gamma_im),
    .gamma_rd_en   (gamma_rd_en),
    .gamma_rd_tone (gamma_rd_tone),
    .gamma_rd_data (gamma_rd_data),
    .start         (refl_start),
    .stop          (refl_stop),
    .busy          (refl_busy),
    .overflow      (refl_overflow),
    .out_valid     (refl_valid),
    .out_ready     (refl_ready),
    .out_index     (refl_index),
    .out_sample    (refl_sample)
  );

  logic               search_start;
  logic               search_valid;
  logic               search_ready;
  logic               search_done;
  logic               search_table_en;
  logic [5:0]         search_table_addr;
  logic [7:0]         event_count;
  logic [3:0]         events_found;
  logic [10:0]        event_index     [8];
  logic [15:0]        event_position  [8];
  logic signed [17:0] event_amplitude [8];
  logic               event_polarity  [8];
  logic               search_finished;

  selt_event_search events (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_search_start  (cfg_search_start),
    .cfg_search_stop   (cfg_search_stop),
    .cfg_merge_distance (cfg_merge_distance),
    .threshold_rd_en   (search_table_en),
    .threshold_rd_addr (search_table_addr),
    .threshold_rd_data (table_rd_data[17:0]),
    .start             (search_start),
    .in_valid          (search_valid),
    .in_ready          (search_ready),
    .in_sample         (refl_sample),
    .done              (search_done),
    .event_count       (event_count),
    .events_found      (events_found),
    .event_index       (event_index),
    .event_position    (event_position),
    .event_amplitude   (event_amplitude),
    .event_polarity    (event_polarity)
  );

  logic               length_start;
  logic               length_done;
  logic               length_valid;
  logic signed [19:0] length_dm;
  logic               tap_ambiguous;
  logic               length_table_en;
  logic [6:0]         length_table_addr;

  selt_loop_length loop_length (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (length_start),
    .events_found    (events_found),
    .event_position  (event_position),
    .event_amplitude (event_amplitude),
    .table_rd_en     (length_table_en),
    .table_rd_addr   (length_table_addr),
    .table_rd_data   (table_rd_data),
    .done            (length_done),
    .length_valid    (length_valid),
    .length_dm       (length_dm),
    .tap_ambiguous   (tap_ambiguous)
  );

  assign table_rd_en   = search_table_en || length_table_en;
  assign table_rd_addr = search_table_en ? {1'b0, search_table_addr} : length_table_addr;

  // ----------------------------------------------------------------
  // Gamma and reflectogram record sources
  // ----------------------------------------------------------------
  logic [9:0]         gamma_tone;
  logic [1:0]         gamma_field;
  logic               gamma_ok;
  logic [15:0]        gamma_word;
  logic               sample_field;
  logic signed [17:0] sample_held;
  logic [15:0]        sample_word;
  logic               refl_taken;

  always_comb
    case (gamma_field)
      2'd0:    gamma_word = gamma_rd_data[33:18];
      2'd1:    gamma_word = {{14{gamma_rd_data[35]}}, gamma_rd_data[35:34]};
      2'd2:    gamma_word = gamma_rd_data[15:0];
      default: gamma_word = {{14{gamma_rd_data[17]}}, gamma_rd_data[17:16]};
    endcase

  assign gamma_rd_tone = gamma_tone;
  assign gamma_rd_en   = state == GAMMA_WRITE && !gamma_ok;

  // The first word of a sample goes out with the sample itself, so the
  // event search and the memory take it in the same cycle.
  assign sample_word  = sample_field ? {{14{sample_held[17]}}, sample_held[17:16]}
                                     : refl_sample[15:0];
  assign refl_taken   = state == REFLECTOGRAM && !sample_field && word_take;
  assign refl_ready   = refl_taken;
  assign search_valid = refl_taken;

  always_comb begin
    word_valid = 1'b0;
    word_data  = '0;
    case (state)
      STORE: begin
        word_valid = store_current_ok;
        word_data  = store_word;
      end
      GAMMA_WRITE: begin
        word_valid = gamma_ok;
        word_data  = gamma_word;
      end
      REFLECTOGRAM: begin
        word_valid = sample_field || (refl_valid && search_ready);
        word_data  = sample_word;
      end
      default: ;
    endcase
  end

  // ----------------------------------------------------------------
  // Command sequence
  // ----------------------------------------------------------------
  logic [5:0]  burst_count;
  logic [4:0]  result_index;
  logic        refl_waiting;
  logic        in_transfer;

  // ready after reset
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign cmd_ready   = running && state == IDLE;
  assign in_transfer = mem_state != MEM_IDLE;
  assign refl_stop   = state == ABORTING;

  function automatic logic [23:0] ref_base(input logic [3:0] port_number,
                                           input logic [1:0] standard_number);
    logic [5:0] slot;
    slot = {1'b0, port_number, 1'b0} + {2'b0, port_number} + {4'b0, standard_number};
    return {5'd0, slot, 13'd0};
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      port             <= '0;
      round_trip       <= '0;
      failed           <= 1'b0;
      noise_store      <= 1'b0;
      noise_shift      <= '0;
      cmd_done         <= 1'b0;
      cmd_error        <= 1'b0;
      burst_start      <= 1'b0;
      burst_write      <= 1'b0;
      burst_addr       <= '0;
      burst_len        <= '0;
      burst_count      <= '0;
      fetch_start      <= 1'b0;
      fetch_tone       <= '0;
      store_field      <= '0;
      store_current    <= '0;
      store_current_ok <= 1'b0;
      store_next       <= '0;
      store_next_ok    <= 1'b0;
      store_fetched    <= '0;
      sample_held      <= '0;
      chunk            <= '0;
      load_standard    <= '0;
      load_word        <= '0;
      gathering        <= 1'b0;
      gather_step      <= '0;
      chunk_tone       <= '0;
      cal_in_valid     <= 1'b0;
      cal_tone         <= '0;
      gamma_tone       <= '0;
      gamma_field      <= '0;
      gamma_ok         <= 1'b0;
      sample_field     <= 1'b0;
      refl_start       <= 1'b0;
      search_start     <= 1'b0;
      search_finished  <= 1'b0;
      refl_waiting     <= 1'b0;
      length_start     <= 1'b0;
      result_index     <= '0;
    end else begin
      cmd_done     <= 1'b0;
      burst_start  <= 1'b0;
      fetch_start  <= 1'b0;
      refl_start   <= 1'b0;
      search_start <= 1'b0;
      length_start <= 1'b0;

      if (mem_abort && in_transfer && state != ABORTING) begin
        failed       <= 1'b1;
        cal_in_valid <= 1'b0;
        state        <= ABORTING;
      end else begin
        case (state)
          IDLE:
            if (cmd_valid && cmd_ready) begin
              port        <= cmd_port;
              round_trip  <= cfg_round_trip;
              failed      <= 1'b0;
              noise_store <= cmd_op == OP_STORE_NOISE;
              noise_shift <= cfg_noise_shift;
              if (cmd_op == OP_CALIBRATE) begin
                chunk         <= '0;
                load_standard <= '0;
                load_word     <= '0;
                burst_start   <= 1'b1;
                burst_write   <= 1'b0;
                burst_addr    <= ref_base(cmd_port, 2'd0);
                burst_len     <= 9'(CHUNK_WORDS);
                state         <= LOAD_CHUNK;
              end else begin
                store_field      <= '0;
                store_current_ok <= 1'b0;
                store_next_ok    <= 1'b0;
                store_fetched    <= '0;
                burst_count      <= '0;
                burst_start      <= 1'b1;
                burst_write      <= 1'b1;
                burst_addr       <= cmd_op == OP_STORE_REF ? ref_base(cmd_port, cmd_standard)
                                                           : MEAS_BASE + {7'd0, cmd_port, 13'd0};
                burst_len        <= 9'(BURST_WORDS);
                state            <= STORE;
              end
            end

          // sum record words
          STORE: begin
            if (!fetch_busy && !fetch_start && !store_next_ok && store_fetched < 11'd1024
                && !fetch_done) begin
              fetch_start   <= 1'b1;
              fetch_tone    <= store_fetched[9:0];
              store_fetched <= store_fetched + 11'd1;
            end
            if (fetch_done) begin
              store_next    <= fetch_data;
              store_next_ok <= 1'b1;
            end
            if ((!store_current_ok || (word_take && store_field == 3'd7)) && store_next_ok) begin
              store_current    <= store_next;
              store_current_ok <= 1'b1;
              store_next_ok    <= fetch_done;
            end else if (word_take && store_field == 3'd7) begin
              store_current_ok <= 1'b0;
            end
            if (word_take) store_field <= store_field + 3'd1;
            if (burst_done) begin
              burst_count <= burst_count + 6'd1;
              if (burst_count == 6'd31) begin
                state <= FINISH;
              end else begin
                burst_start <= 1'b1;
                burst_addr  <= burst_addr + 24'(BURST_WORDS);
              end
            end
          end

          // reference chunks into staging
          LOAD_CHUNK: begin
            if (word_in) load_word <= load_word + 7'd1;
            if (burst_done) begin
              if (load_standard == 2'd2 && refused) begin
                failed       <= 1'b1;
                result_index <= '0;
                state        <= RESULTS;
              end else if (load_standard == 2'd2) begin
                load_standard <= '0;
                chunk_tone    <= '0;
                gathering     <= 1'b1;
                gather_step   <= '0;
                fetch_start   <= 1'b1;
                fetch_tone    <= {chunk, 4'd0};
                state         <= CALIBRATE;
              end else begin
                load_standard <= load_standard + 2'd1;
                burst_start   <= 1'b1;
                burst_addr    <= ref_base(port, load_standard + 2'd1) + {11'd0, chunk, 7'd0};
              end
            end
          end

          // tones to calibration
          CALIBRATE: begin
            if (gathering) begin
              if (gather_step != 4'd4) gather_step <= gather_step + 4'd1;
            end
            if (gathering && gather_step == 4'd4 && !fetch_busy && !fetch_done) begin
              gathering    <= 1'b0;
              cal_in_valid <= 1'b1;
              cal_tone     <= {chunk, chunk_tone};
            end
            if (cal_in_valid && cal_in_ready) begin
              cal_in_valid <= 1'b0;
              if (chunk_tone == 4'(CHUNK_TONES - 1)) begin
                if (chunk == 6'd63) begin
                  state <= CALIBRATE_DRAIN;
                end else begin
                  chunk         <= chunk + 6'd1;
                  load_standard <= '0;
                  load_word     <= '0;
                  burst_start   <= 1'b1;
                  burst_addr    <= ref_base(port, 2'd0) + {11'd0, chunk + 6'd1, 7'd0};
                  state         <= LOAD_CHUNK;
                end
              end else begin
                chunk_tone  <= chunk_tone + 4'd1;
                gathering   <= 1'b1;
                gather_step <= '0;
                fetch_start <= 1'b1;
                fetch_tone  <= {chunk, chunk_tone + 4'd1};
              end
            end
          end

          CALIBRATE_DRAIN:
            if (cal_results == 11'd1024) begin
              gamma_tone  <= '0;
              gamma_field <= '0;
              gamma_ok    <= 1'b0;
              burst_count <= '0;
              burst_start <= 1'b1;
              burst_write <= 1'b1;
              burst_addr  <= GAMMA_BASE + {8'd0, port, 12'd0};
              burst_len   <= 9'(BURST_WORDS);
              state       <= GAMMA_WRITE;
            end

          // Gamma record words
          GAMMA_WRITE: begin
            if (!gamma_ok) gamma_ok <= 1'b1;
            if (word_take) begin
              gamma_field <= gamma_field + 2'd1;
              if (gamma_field == 2'd3) begin
                gamma_tone <= gamma_tone + 10'd1;
                gamma_ok   <= 1'b0;
              end
            end
            if (burst_done) begin
              burst_count <= burst_count + 6'd1;
              if (burst_count == 6'd15) begin
                refl_start      <= 1'b1;
                search_start    <= 1'b1;
                search_finished <= 1'b0;
                sample_field    <= 1'b0;
                burst_count     <= '0;
                refl_waiting    <= 1'b1;
                burst_addr      <= REFLECTOGRAM_BASE + {8'd0, port, 12'd0};
                state           <= REFLECTOGRAM;
              end else begin
                burst_start <= 1'b1;
                burst_addr  <= burst_addr + 24'(BURST_WORDS);
              end
            end
          end

          // reflectogram record words
          REFLECTOGRAM: begin
            if (refl_waiting && refl_valid) begin
              refl_waiting <= 1'b0;
              burst_start  <= 1'b1;
            end
            if (refl_taken) sample_held <= refl_sample;
            if (word_take) sample_field <= !sample_field;
            if (search_done) search_finished <= 1'b1;
            if (burst_done) begin
              burst_count <= burst_count + 6'd1;
              if (burst_count != 6'd15) begin
                burst_start <= 1'b1;
                burst_addr  <= burst_addr + 24'(BURST_WORDS);
              end
            end
            if (burst_count == 6'd16 && (search_finished || search_done) && !refl_busy) begin
              length_start <= 1'b1;
              state        <= LENGTH;
            end
          end

          LENGTH:
            if (length_done) begin
              result_index <= '0;
              state        <= RESULTS;
            end

          RESULTS: begin
            result_index <= result_index + 5'd1;
            if (result_index == 5'(RESULT_WORDS - 1)) state <= FINISH;
          end

          // drain before idle
          ABORTING:
            if (!refl_busy && cal_in_ready && !fetch_busy) state <= FINISH;

          FINISH: begin
            cmd_done  <= 1'b1;
            cmd_error <= failed;
            state     <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end

  // ----------------------------------------------------------------
  // Result words
  // ----------------------------------------------------------------
  logic [31:0] result_word;

  always_comb begin
    result_word = '0;
    if (refused) begin
      if (result_index == 5'd19) result_word[22:21] = {noise_reference, !noise_reference};
    end else if (result_index < 5'd16) begin
      if (result_index[0] == 1'b0)
        result_word = {15'd0, event_polarity[result_index[3:1]], event_position[result_index[3:1]]};
      else
        result_word = 32'(event_amplitude[result_index[3:1]]);
      if ({1'b0, result_index[3:1]} >= events_found) result_word = '0;
    end else begin
      case (result_index)
        5'd16:   result_word = {18'd0, tap_ambiguous, length_valid, events_found, event_count};
        5'd17:   result_word = length_valid ? 32'(length_dm) : '0;
        5'd18:   result_word = {22'd0, mask_count};
        default: result_word = {11'd0, avg_overflow[port], ref_overflow, refl_overflow,
                                mask_count != '0, cal_overflow, 16'd0};
      endcase
    end
  end

  assign result_wr_en    = state == RESULTS;
  assign result_wr_port  = port;
  assign result_wr_index = result_index;
  assign result_wr_data  = result_word;

endmodule
