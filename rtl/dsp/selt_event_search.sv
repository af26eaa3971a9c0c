// ------------------------------------------------------------------
// selt_event_search.sv - reflectogram extremum search and interpolation
// ------------------------------------------------------------------
module selt_event_search (
  input  logic               clk,
  input  logic               rst_n,

  // configuration
  input  logic [10:0]        cfg_search_start,
  input  logic [10:0]        cfg_search_stop,
  input  logic [7:0]         cfg_merge_distance,
  output logic               threshold_rd_en,
  output logic [5:0]         threshold_rd_addr,
  input  logic [17:0]        threshold_rd_data,

  // reflectogram samples in natural order
  input  logic               start,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [17:0] in_sample,

  // results
  output logic               done,
  output logic [7:0]         event_count,
  output logic [3:0]         events_found,
  output logic [10:0]        event_index     [8],
  output logic [15:0]        event_position  [8],
  output logic signed [17:0] event_amplitude [8],
  output logic               event_polarity  [8]
);

  localparam int EVENTS     = 8;
  localparam int COUNT_MAX  = 255;
  localparam int LAST_INDEX = 2046;

  typedef enum logic [2:0] {IDLE, SCAN, INTERPOLATE, DIVIDE, FINISH} state_t;

  state_t state;

  // ----------------------------------------------------------------
  // Sample window
  // ----------------------------------------------------------------
  // A taken sample is registered here and tested in the next cycle,
  // because the stream comes from the far side of the reflectogram store.
  logic [11:0]        received;
  logic signed [17:0] older, previous, arriving;
  logic               take;
  logic               arrived;

  assign take = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                   received <= '0;
    else if (start)               received <= '0;
    else if (take)                received <= received + 12'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     arrived <= 1'b0;
    else if (start) arrived <= 1'b0;
    else            arrived <= take;

  always_ff @(posedge clk)
    if (take) arriving <= in_sample;

  always_ff @(posedge clk)
    if (arrived) begin
      older    <= previous;
      previous <= arriving;
    end

  // ----------------------------------------------------------------
  // Threshold fetch
  // ----------------------------------------------------------------
  // The sample taken next makes index received - 1 the candidate, and
  // the stream is held for two cycles at each new block of 32 candidates
  // while its threshold is read. The threshold changes two cycles after
  // the take that moves to a new block, so the candidate before it, tested
  // one cycle after that take, still sees its own block.
  logic [5:0]         needed_block;
  logic [5:0]         loaded_block;
  logic               loaded;
  logic               fetching;
  logic [17:0]        threshold;
  logic [10:0]        candidate;

  logic               block_match;
  logic [5:0]         next_loaded_block;

  assign candidate = 11'(received - 12'd1);

  // The needed block is kept in a register that follows every take: the
  // sample taken makes the old count the candidate, so the block is the
  // old count's bits 10:5. The match of the loaded and the needed block is
  // registered too, so the ready goes out a few gates behind flip-flops
  // and the take that comes back from the memory only selects between two
  // prepared matches.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     needed_block <= '0;
    else if (start) needed_block <= '0;
    else if (take)  needed_block <= received[10:5];

  assign threshold_rd_en   = state == SCAN && !fetching && (!loaded || !block_match);
  assign threshold_rd_addr = needed_block;

  assign next_loaded_block = fetching ? threshold_rd_addr : loaded_block;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loaded       <= 1'b0;
      fetching     <= 1'b0;
      loaded_block <= '0;
      block_match  <= 1'b1;
    end else if (start) begin
      loaded      <= 1'b0;
      fetching    <= 1'b0;
      block_match <= loaded_block == 6'd0;
    end else begin
      fetching <= threshold_rd_en;
      if (fetching) begin
        loaded       <= 1'b1;
        loaded_block <= threshold_rd_addr;
      end
      block_match <= take ? next_loaded_block == received[10:5]
                          : next_loaded_block == needed_block;
    end

  always_ff @(posedge clk)
    if (fetching) threshold <= threshold_rd_data;

  assign in_ready = state == SCAN && loaded && !fetching && block_match && !received[11];

  // ----------------------------------------------------------------
  // Candidate test
  // ----------------------------------------------------------------
  logic               in_window;
  logic               tested_window;
  logic [10:0]        tested;
  logic               positive, negative;
  logic [17:0]        magnitude;

  assign in_window = received >= 12'd2 && candidate >= cfg_search_start && candidate <= cfg_search_stop
                  && candidate <= 11'(LAST_INDEX);

  always_ff @(posedge clk)
    if (take) begin
      tested        <= candidate;
      tested_window <= in_window;
    end

  assign magnitude = previous < 0 ? 18'(-previous) : 18'(previous);
  assign positive  = previous > 0 && previous > older && previous >= arriving;
  assign negative  = previous < 0 && previous < older && previous <= arriving;

  logic found;

  assign found = arrived && tested_window && magnitude >= threshold && (positive || negative);

  // ----------------------------------------------------------------
  // Merging and event slots
  // ----------------------------------------------------------------
  // An extremum of the last event's polarity within the merge distance
  // replaces that event when larger and is dropped otherwise. The last
  // event is tracked past the eighth slot so the count stays right.
  logic               last_valid;
  logic [10:0]        last_index;
  logic               last_negative;
  logic [17:0]        last_size;
  logic               last_listed;
  logic [10:0]        distance;
  logic               merge;
  logic               replace;
  logic               append;
  logic [2:0]         slot_write;

  assign distance = tested - last_index;
  assign merge    = last_valid && last_negative == negative && distance <= 11'(cfg_merge_distance);
  assign replace  = found && merge && magnitude > last_size;
  assign append   = found && !merge && events_found != 4'(EVENTS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_valid    <= 1'b0;
      last_index    <= '0;
      last_negative <= 1'b0;
      last_size     <= '0;
      last_listed   <= 1'b0;
    end else if (start) begin
      last_valid  <= 1'b0;
      last_listed <= 1'b0;
    end else if (found && (!merge || replace)) begin
      last_valid    <= 1'b1;
      last_index    <= tested;
      last_negative <= negative;
      last_size     <= magnitude;
      if (!merge) last_listed <= events_found != 4'(EVENTS);
    end

  logic signed [17:0] slot_before [EVENTS];
  logic signed [17:0] slot_after  [EVENTS];
  logic [2:0]         slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_count  <= '0;
      events_found <= '0;
    end else if (start) begin
      event_count  <= '0;
      events_found <= '0;
    end else if (found && !merge) begin
      if (event_count != 8'(COUNT_MAX)) event_count <= event_count + 8'd1;
      if (events_found != 4'(EVENTS))   events_found <= events_found + 4'd1;
    end

  assign slot_write = append ? events_found[2:0] : 3'(events_found - 4'd1);

  always_ff @(posedge clk)
    if (append || (replace && last_listed)) begin
      event_index[slot_write]     <= tested;
      event_amplitude[slot_write] <= previous;
      event_polarity[slot_write]  <= negative;
      slot_before[slot_write]     <= older;
      slot_after[slot_write]      <= arriving;
    end

  // ----------------------------------------------------------------
  // Interpolation
  // ----------------------------------------------------------------
  logic signed [21:0] numerator;
  logic signed [20:0] denominator;
  logic [21:0]        numerator_size;
  logic [20:0]        denominator_size;
  logic               toward_minus;
  logic               divide_start, divide_done;
  logic [3:0]         quotient;
  logic               quotient_over;
  logic [3:0]         offset;

  assign numerator   = (22'(slot_before[slot]) - 22'(slot_after[slot])) <<< 3;
  assign denominator = 21'(slot_before[slot]) - (21'(event_amplitude[slot]) <<< 1)
                     + 21'(slot_after[slot]);

  always_ff @(posedge clk)
    if (state == INTERPOLATE) begin
      numerator_size   <= numerator < 0 ? 22'(-numerator) : 22'(numerator);
      denominator_size <= denominator < 0 ? 21'(-denominator) : 21'(denominator);
      toward_minus     <= (numerator < 0) != (denominator < 0);
    end

  selt_div #(.DIVIDEND_W(22), .DIVISOR_W(21), .QUOTIENT_W(4)) divide (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (numerator_size),
    .divisor  (denominator_size),
    .busy     (),
    .done     (divide_done),
    .quotient (quotient),
    .overflow (quotient_over)
  );

  assign offset = quotient_over || quotient > 4'd8 ? 4'd8 : quotient;

  always_ff @(posedge clk)
    if (state == DIVIDE && divide_done)
      event_position[slot] <= {1'b0, event_index[slot], 4'd0}
                            + (toward_minus ? -16'(offset) : 16'(offset));

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      slot         <= '0;
      divide_start <= 1'b0;
      done         <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      done         <= 1'b0;
      if (start) begin
        state <= SCAN;
      end else begin
        case (state)
          SCAN:
            if (arrived && tested == 11'(LAST_INDEX)) begin
              slot  <= '0;
              state <= events_found != '0 || found ? INTERPOLATE : FINISH;
            end

          INTERPOLATE: begin
            divide_start <= 1'b1;
            state        <= DIVIDE;
          end

          DIVIDE:
            if (divide_done) begin
              if (4'(slot) + 4'd1 == events_found) begin
                state <= FINISH;
              end else begin
                slot  <= slot + 3'd1;
                state <= INTERPOLATE;
              end
            end

          FINISH: begin
            done  <= 1'b1;
            state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end

endmodule
