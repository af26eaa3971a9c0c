// ------------------------------------------------------------------
// lane_tb.sv - echo lane testbench with three bridge models
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_tb;

  localparam int POINTS        = 2048;
  localparam int TONES         = 1024;
  localparam int PORTS         = 3;
  localparam int SYMBOLS       = 4;
  localparam int LANE          = 2;
  localparam int SETTLE        = 4;
  localparam int LANE_LATENCY  = 2084;
  localparam int MAX_CYCLES    = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [15:0] samples [PORTS * SYMBOLS * POINTS];
  logic [37:0] tones   [PORTS * SYMBOLS * TONES];
  string       folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "build/lane/cases";
    $readmemh({folder, "/lane_samples.hex"}, samples);
    if ($test$plusargs("bad_lane"))
      $readmemh({folder, "/lane_tones_bad.hex"}, tones);
    else
      $readmemh({folder, "/lane_tones.hex"}, tones);
  end

  // ------------------------------------------------------------------
  // Slot schedule: cycle, port, symbol, and flag windows
  // ------------------------------------------------------------------
  typedef struct {
    int cycle;
    int port;
    int symbol;
  } arrival_t;

  localparam int ARRIVALS = 12;

  arrival_t arrivals [ARRIVALS] = '{
    '{100,   0, 0}, '{100,   1, 0}, '{100,   2, 0},
    '{3000,  2, 1}, '{3000,  0, 1}, '{7000,  2, 2},
    '{9000,  1, 1}, '{9500,  0, 2}, '{14000, 1, 2},
    '{20000, 0, 3}, '{20001, 2, 3}, '{20001, 1, 3}
  };

  localparam int FLAG_PORT  = 1;
  localparam int FLAG_START = 8000;
  localparam int FLAG_END   = 12500;

  // ------------------------------------------------------------------
  // Bridge models
  // ------------------------------------------------------------------
  logic [2:0]       slot_ready;
  logic [2:0][15:0] slot_stamp;
  logic [2:0]       rd_en;
  logic [10:0]      rd_addr;
  logic [2:0][15:0] rd_data;
  logic [2:0]       slot_release;
  logic [2:0]       port_flagged;

  int          cycle;
  logic [15:0] stamp_counter;
  int          slot_symbol [PORTS][2];
  logic [15:0] slot_time   [PORTS][2];
  int          slot_count  [PORTS];
  logic [15:0] read_stage  [PORTS];
  int          errors;

  always_comb
    for (int k = 0; k < PORTS; k++) begin
      slot_ready[k] = slot_count[k] != 0;
      slot_stamp[k] = slot_time[k][0];
      port_flagged[k] = (k == FLAG_PORT) && cycle >= FLAG_START && cycle < FLAG_END;
    end

  initial begin
    errors = 0;
    for (int k = 0; k < PORTS; k++) begin
      slot_count[k] = 0;
      for (int s = 0; s < 2; s++) begin
        slot_symbol[k][s] = 0;
        slot_time[k][s]   = '0;
      end
    end
  end

  // Slot state is worked on in local copies and written back with
  // non-blocking assignments, so the lane samples the values of the
  // previous cycle as it would from a registered bridge.
  always @(posedge clk) begin
    automatic int          symbol_next [PORTS][2] = slot_symbol;
    automatic logic [15:0] time_next   [PORTS][2] = slot_time;
    automatic int          count_next  [PORTS]    = slot_count;

    cycle         <= rst_n ? cycle + 1 : 0;
    stamp_counter <= rst_n ? stamp_counter + 1'b1 : 16'hf000;

    for (int k = 0; k < PORTS; k++) begin
      if (rd_en[k]) begin
        if (slot_count[k] == 0) begin
          $display("cycle %0d: port %0d read with no slot ready", cycle, k);
          errors++;
        end
        read_stage[k] <= samples[(k * SYMBOLS + slot_symbol[k][0]) * POINTS + int'(rd_addr)];
      end
      rd_data[k] <= read_stage[k];

      if (slot_release[k]) begin
        if (count_next[k] == 0) begin
          $display("cycle %0d: port %0d released with no slot ready", cycle, k);
          errors++;
        end else begin
          symbol_next[k][0] = symbol_next[k][1];
          time_next[k][0]   = time_next[k][1];
          count_next[k]--;
        end
      end
    end

    for (int i = 0; i < ARRIVALS; i++)
      if (rst_n && arrivals[i].cycle == cycle) begin
        automatic int k = arrivals[i].port;
        if (count_next[k] == 2) begin
          $display("cycle %0d: port %0d overrun", cycle, k);
          errors++;
        end else begin
          symbol_next[k][count_next[k]] = arrivals[i].symbol;
          time_next[k][count_next[k]]   = stamp_counter;
          count_next[k]++;
        end
      end

    slot_symbol <= symbol_next;
    slot_time   <= time_next;
    slot_count  <= count_next;
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic               tone_valid, tone_first, tone_last, tone_overflow;
  logic [3:0]         tone_port;
  logic [9:0]         tone_index;
  logic signed [17:0] tone_i, tone_q;
  logic [34:0]        tone_power;
  logic [2:0]         lane_overflow;
  logic [1:0]         noise_shift = 2'd0;

  selt_echo_lane #(
    .LANE   (LANE),
    .SETTLE (SETTLE)
  ) dut (.*);

  // ------------------------------------------------------------------
  // Schedule checks
  // ------------------------------------------------------------------
  int served        [PORTS][SYMBOLS];
  int started       [PORTS][SYMBOLS];
  int served_count  [PORTS];
  int emitted_count [PORTS];
  int ready_age     [PORTS];
  int released_at   [PORTS];
  int last_read_at  [PORTS];
  int run;
  int longest_run;
  int idle_errors;
  int order_errors;

  function automatic bit older(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference = a - b;
    return difference[15];
  endfunction

  initial begin
    run = 0;
    longest_run = 0;
    idle_errors = 0;
    order_errors = 0;
    for (int k = 0; k < PORTS; k++) begin
      served_count[k]  = 0;
      emitted_count[k] = 0;
      ready_age[k]    = 0;
      released_at[k]  = -100;
      last_read_at[k] = -100;
    end
  end

  always @(posedge clk)
    if (rst_n) begin
      automatic bit any_read = rd_en != '0;

      run = any_read ? run + 1 : 0;
      if (run > longest_run) longest_run = run;

      for (int k = 0; k < PORTS; k++) begin
        if (rd_en[k] && rd_addr == '0) begin
          if (port_flagged[k]) begin
            $display("cycle %0d: flagged port %0d started", cycle, k);
            order_errors++;
          end
          for (int j = 0; j < PORTS; j++)
            if (j != k && slot_ready[j] && !port_flagged[j] &&
                cycle - released_at[j] > SETTLE + 1 && cycle - last_read_at[j] > 4 &&
                (older(slot_stamp[j], slot_stamp[k]) ||
                 (slot_stamp[j] == slot_stamp[k] && j < k))) begin
              $display("cycle %0d: port %0d started before older port %0d", cycle, k, j);
              order_errors++;
            end
          if (served_count[k] < SYMBOLS) begin
            served[k][served_count[k]]  = slot_symbol[k][0];
            started[k][served_count[k]] = cycle;
          end
          served_count[k]++;
          if ($test$plusargs("trace")) $display("cycle %0d: start port %0d symbol %0d stamp %h", cycle, k, slot_symbol[k][0], slot_stamp[k]);
        end
        if (rd_en[k]) last_read_at[k] = cycle;
        if (slot_release[k]) released_at[k] = cycle;
      end

      if (!any_read)
        for (int j = 0; j < PORTS; j++)
          if (ready_age[j] >= 2 && cycle - released_at[j] > SETTLE + 1 &&
              cycle - last_read_at[j] > 4) begin
            $display("cycle %0d: lane idle while port %0d is ready", cycle, j);
            idle_errors++;
          end

      for (int j = 0; j < PORTS; j++)
        ready_age[j] = (slot_ready[j] && !port_flagged[j]) ? ready_age[j] + 1 : 0;
    end

  // ------------------------------------------------------------------
  // Tone checks
  // ------------------------------------------------------------------
  int  tone_count;
  int  port_index;
  int  symbol;
  int  symbol_errors;
  int  latency;
  int  passed;
  int  failed;
  int  symbols_done;
  bit  overflow_expected [PORTS];
  int  reports;

  function automatic logic [9:0] tone_at(int n);
    logic [10:0] position = 11'(2 * n);
    logic [9:0]  bin;
    for (int i = 0; i < 10; i++) bin[i] = position[10-i];
    return bin;
  endfunction

  initial begin
    tone_count = 0;
    passed = 0;
    failed = 0;
    symbols_done = 0;
    reports = 0;
    for (int k = 0; k < PORTS; k++) overflow_expected[k] = 1'b0;
  end

  always @(posedge clk)
    if (rst_n && tone_valid) begin
      automatic int          base;
      automatic logic [37:0] want;
      automatic bit          bad = 1'b0;

      if (tone_count == 0) begin
        port_index = int'(tone_port) / 4;
        symbol_errors = 0;
        if (int'(tone_port) % 4 != LANE || port_index >= PORTS ||
            emitted_count[port_index] >= served_count[port_index]) begin
          $display("cycle %0d: symbol on port %0d was never read", cycle, tone_port);
          failed++;
          port_index = 0;
          symbol = 0;
        end else begin
          symbol = served[port_index][emitted_count[port_index]];
          latency = cycle - started[port_index][emitted_count[port_index]];
          emitted_count[port_index]++;
          if (latency != LANE_LATENCY) begin
            $display("port %0d symbol %0d: first tone %0d cycles after the first read, expected %0d",
                     port_index * 4 + LANE, symbol, latency, LANE_LATENCY);
            failed++;
          end else passed++;
        end
      end

      base = (port_index * SYMBOLS + symbol) * TONES;
      want = tones[base + int'(tone_index)];
      if (tone_index != tone_at(tone_count) || tone_first != (tone_count == 0) ||
          tone_last != (tone_count == TONES - 1) || int'(tone_port) != port_index * 4 + LANE ||
          tone_i != $signed(want[35:18]) || tone_q != $signed(want[17:0])) bad = 1'b1;
      if (bad && reports < 5) begin
        $display("port %0d symbol %0d tone %0d (n %0d): got %0d %0d f%0d l%0d, expected %0d %0d",
                 tone_port, symbol, tone_index, tone_count, tone_i, tone_q, tone_first, tone_last,
                 $signed(want[35:18]), $signed(want[17:0]));
        reports++;
      end
      if (bad) symbol_errors++;
      if (tone_count == 0) overflow_expected[port_index] |= want[36];

      if (tone_count == TONES - 1) begin
        if (symbol_errors == 0) passed++;
        else begin
          $display("port %0d symbol %0d: %0d wrong tones", port_index * 4 + LANE, symbol, symbol_errors);
          failed++;
        end
        symbols_done++;
        tone_count = 0;
      end else tone_count++;
    end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    while (symbols_done < ARRIVALS && cycle < MAX_CYCLES) @(posedge clk);
    repeat (10) @(posedge clk);

    if (symbols_done != ARRIVALS) begin
      $display("%0d of %0d symbols came out", symbols_done, ARRIVALS);
      failed++;
    end
    for (int k = 0; k < PORTS; k++)
      if (lane_overflow[k] != overflow_expected[k]) begin
        $display("port %0d: overflow %0d, expected %0d", k * 4 + LANE, lane_overflow[k],
                 overflow_expected[k]);
        failed++;
      end else passed++;
    if (longest_run < PORTS * POINTS) begin
      $display("longest back-to-back read %0d cycles, expected %0d", longest_run, PORTS * POINTS);
      failed++;
    end else passed++;
    if (order_errors != 0 || errors != 0) failed++;
    else passed++;
    if (idle_errors != 0) failed++;
    else passed++;

    $display("longest back-to-back read %0d cycles, first tone %0d cycles after the first read",
             longest_run, LANE_LATENCY);
    $display("lane: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
