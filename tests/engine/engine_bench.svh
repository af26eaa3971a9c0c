// ------------------------------------------------------------------
// engine_bench.svh - engine bench sequences, checks and monitors
// ------------------------------------------------------------------

  localparam int LIMIT = 4_000_000;

  // register offsets
  localparam logic [31:0] ID            = 32'h0000;
  localparam logic [31:0] BUILD         = 32'h0004;
  localparam logic [31:0] RESET         = 32'h0008;
  localparam logic [31:0] SCRATCH       = 32'h0010;
  localparam logic [31:0] ROUND_TRIP    = 32'h0020;
  localparam logic [31:0] LINK_STATUS0  = 32'h0030;
  localparam logic [31:0] SEQ_CONTROL   = 32'h0040;
  localparam logic [31:0] SEQ_STATUS    = 32'h0044;
  localparam logic [31:0] SEQ_ERROR     = 32'h0048;
  localparam logic [31:0] PORT_MASK     = 32'h004C;
  localparam logic [31:0] AVG_LOG2      = 32'h0050;
  localparam logic [31:0] SETTLE        = 32'h0054;
  localparam logic [31:0] DEN_FLOOR     = 32'h0058;
  localparam logic [31:0] SEARCH_WINDOW = 32'h005C;
  localparam logic [31:0] REF_OPEN      = 32'h0060;
  localparam logic [31:0] PORT_FLAGGED  = 32'h0070;
  localparam logic [31:0] MERGE_DISTANCE = 32'h0074;
  localparam logic [31:0] NOISE_SHIFT   = 32'h0078;
  localparam logic [31:0] THRESHOLD     = 32'h0400;
  localparam logic [31:0] LENGTH_TABLE  = 32'h0500;
  localparam logic [31:0] RESULTS       = 32'h1000;
  localparam logic [31:0] SYMBOL        = 32'h2000;

  // sequencer operations, states and errors
  localparam int OP_NOISE       = 2;
  localparam int STATE_AVERAGE  = 2;
  localparam int STATE_WAIT_CMD = 6;
  localparam int ERR_LOST       = 5;
  localparam int ERR_POST       = 6;
  localparam int ERR_ABORTED    = 7;

  // measurement slots, which also take the noise records
  localparam int MEAS_BASE      = 24'h048000;

  // ================================================================
  // Expected results
  // ================================================================
  int          avg_log2_value;
  int          settle_value;
  int          round_trip_value;
  int          den_floor_value;
  int          merge_distance_value;
  int          search_start_value;
  int          search_stop_value;
  int          length_entries;
  int          mask_count     [12];
  int          event_count    [12];
  int          events_found   [12];
  int          cal_overflow   [12];
  int          refl_overflow  [12];
  int          length_valid   [12];
  int          length_dm      [12];
  logic [13:0] symbol         [2048];
  logic [17:0] thresholds     [64];
  logic [31:0] length_words   [64];
  int          noise_avg_log2_value;
  int          noise_settle_value;
  int          noise_shift_value;
  int          noise_symbols_value;
  int          noise_avg_overflow    [12];
  int          noise_lane_overflow   [12];

  task automatic read_settings();
    int    fd;
    string key;
    int    port;
    int    values [8];
    fd = $fopen({folder, "/engine_settings.txt"}, "r");
    if (fd == 0) begin
      check(1'b0, {"no expected results in ", folder});
      finish();
    end
    while ($fscanf(fd, "%s", key) == 1) begin
      if (key == "port") begin
        void'($fscanf(fd, "%d %d %d %d %d %d %d %d", port, values[0], values[1], values[2],
                      values[3], values[4], values[5], values[6]));
        mask_count[port]    = values[0];
        event_count[port]   = values[1];
        events_found[port]  = values[2];
        cal_overflow[port]  = values[3];
        refl_overflow[port] = values[4];
        length_valid[port]  = values[5];
        length_dm[port]     = values[6];
      end else begin
        void'($fscanf(fd, "%d", values[0]));
        case (key)
          "avg_log2":       avg_log2_value     = values[0];
          "settle":         settle_value       = values[0];
          "round_trip":     round_trip_value   = values[0];
          "fir_shift":      ;
          "den_floor":      den_floor_value    = values[0];
          "merge_distance": merge_distance_value = values[0];
          "search_start":   search_start_value = values[0];
          "search_stop":    search_stop_value  = values[0];
          "length_entries": length_entries     = values[0];
          default: check(1'b0, {"unknown setting ", key});
        endcase
      end
    end
    $fclose(fd);

    // noise run
    fd = $fopen({folder, "/engine_noise.txt"}, "r");
    if (fd == 0) begin
      check(1'b0, {"no noise run expectations in ", folder});
      finish();
    end
    while ($fscanf(fd, "%s", key) == 1) begin
      if (key[0] == "#") begin
        void'($fgets(key, fd));
      end else if (key == "port") begin
        void'($fscanf(fd, "%d %d %d %d", port, values[0], values[1], values[2]));
        noise_avg_overflow[port]    = values[1];
        noise_lane_overflow[port]   = values[2];
      end else begin
        void'($fscanf(fd, "%d", values[0]));
        case (key)
          "avg_log2": noise_avg_log2_value = values[0];
          "settle":   noise_settle_value   = values[0];
          "shift":    noise_shift_value    = values[0];
          "symbols":  noise_symbols_value  = values[0];
          default:    check(1'b0, {"unknown noise setting ", key});
        endcase
      end
    end
    $fclose(fd);
    if (noise_symbols_value < 1 || noise_symbols_value > link0.NOISE_SYMBOLS_MAX) begin
      check(1'b0, $sformatf("noise run settings missing or out of range in %s (%0d symbols per port)",
                            folder, noise_symbols_value));
      finish();
    end
    $readmemh({folder, "/eng_symbol.hex"}, symbol);
    $readmemh({folder, "/eng_threshold.hex"}, thresholds);
    $readmemh({folder, "/eng_length.hex"}, length_words);
  endtask

  // ================================================================
  // Register bus
  // ================================================================
  // With arm set, the request waits for that domain to enter reset and
  // is then presented in the first cycle after the reset ends. A request
  // that may be lost to a bus reset is made with lossy set.
  task automatic reg_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, input int arm = -1,
                            input bit lossy = 1'b0);
    int waited = 0;
    if (arm >= 0) begin
      armed_domain = arm;
      while (armed_released && waited < 100_000) begin
        @(posedge core_clk);
        waited++;
      end
      check(!armed_released, $sformatf("domain %0d enters reset", arm));
      waited = 0;
    end
    reg_req_write <= write;
    reg_req_addr  <= address;
    reg_req_wdata <= data;
    if (arm < 0) begin
      bus_valid <= 1'b1;
    end else begin
      armed_domain = arm;
      bus_armed   <= 1'b1;
    end
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(reg_req_valid && reg_req_ready) && waited < LIMIT);
    bus_valid <= 1'b0;
    bus_armed <= 1'b0;
    rdata = '0;
    error = 1'b1;
    if (waited >= LIMIT) begin
      check(1'b0, $sformatf("register request 0x%04x not taken", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!reg_rsp_valid && waited < (lossy ? 2000 : 100_000));
    if (!reg_rsp_valid) begin
      if (!lossy) check(1'b0, $sformatf("no response to register request 0x%04x", address));
      return;
    end
    rdata = reg_rsp_rdata;
    error = reg_rsp_error;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    reg_access(1'b1, address, data, rdata, error);
    if (error) check(1'b0, $sformatf("write 0x%08x to 0x%04x answered with an error", data, address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, data, error);
    if (error) check(1'b0, $sformatf("read of 0x%04x answered with an error", address));
  endtask

  task automatic expect_reg(input logic [31:0] address, input logic [31:0] mask,
                            input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check((value & mask) == want, $sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                                            what, address, value, want, mask));
  endtask

  // ================================================================
  // Setup and runs
  // ================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_links(input logic [2:0] links, input string what);
    int waited = 0;
    while ((link_ready & links) != links && waited < LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    check((link_ready & links) == links, $sformatf("%s: links 0b%03b ready", what, links));
  endtask

  task automatic configure();
    reg_write(ROUND_TRIP, 32'(round_trip_value));
    reg_write(AVG_LOG2, 32'(avg_log2_value));
    reg_write(SETTLE, 32'(settle_value));
    reg_write(DEN_FLOOR, 32'(den_floor_value));
    reg_write(MERGE_DISTANCE, 32'(merge_distance_value));
    reg_write(SEARCH_WINDOW, 32'(search_stop_value) << 16 | 32'(search_start_value));
    for (int i = 0; i < 64; i++) reg_write(THRESHOLD + 32'(4 * i), 32'(thresholds[i]));
    for (int i = 0; i < 64; i++) reg_write(LENGTH_TABLE + 32'(4 * i), length_words[i]);
  endtask

  task automatic wait_symbol_allowed();
    logic [31:0] status;
    int          polls = 0;
    do begin
      reg_read(SEQ_STATUS, status);
      polls++;
      if (!status[2]) wait_cycles(500);
    end while (!status[2] && polls < 2000);
    check(status[2] == 1'b1, "symbol writes allowed while idle");
  endtask

  task automatic load_symbol();
    logic [31:0] value;
    wait_symbol_allowed();
    for (int i = 0; i < 2048; i++) reg_write(SYMBOL + 32'(4 * i), 32'(symbol[i]));
    for (int i = 0; i < 2048; i += 97) begin
      reg_read(SYMBOL + 32'(4 * i), value);
      check(value == {{18{symbol[i][13]}}, symbol[i]},
            $sformatf("symbol word %0d reads 0x%08x", i, value));
    end
  endtask

  function automatic void select_echo(input int standard);
    link0.standard = standard;
    link1.standard = standard;
    link2.standard = standard;
  endfunction

  task automatic start_run(input bit store, input int standard, input logic [11:0] mask);
    select_echo(store ? standard : 3);
    reg_write(PORT_MASK, 32'(mask));
    reg_write(SEQ_CONTROL, 32'(1 | int'(store) << 4 | standard << 8));
  endtask

  task automatic wait_done(input string what, output logic [31:0] errors);
    logic [31:0] status;
    int          polls = 0;
    do begin
      wait_cycles(2000);
      reg_read(SEQ_STATUS, status);
      polls++;
    end while (!status[1] && polls < LIMIT / 2000);
    check(status[1] == 1'b1, {what, ": run ends with DONE"});
    reg_read(SEQ_ERROR, errors);
    $display("%0t ns: %s, run ended, SEQ_ERROR 0x%03x", $time / 1000, what, errors);
    $fflush();
    reg_write(SEQ_STATUS, 32'h2);
    reg_write(SEQ_ERROR, 32'hFFF);
  endtask

  task automatic run(input bit store, input int standard, input logic [11:0] mask,
                     input string what, input logic [31:0] allowed_errors = '0);
    logic [31:0] errors;
    start_run(store, standard, mask);
    wait_done(what, errors);
    check((errors & ~allowed_errors) == '0, $sformatf("%s: SEQ_ERROR 0x%03x", what, errors));
  endtask

  task automatic wait_state(input int state);
    int waited = 0;
    while (seq_state != 4'(state) && waited < LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    check(seq_state == 4'(state), $sformatf("sequencer reaches state %0d", state));
  endtask

  // ================================================================
  // Comparison with the model
  // ================================================================
  logic [15:0] expected_words [8192];
  int          bad_record = -1;

  task automatic compare_record(input string what, input string file, input int address,
                                input int words, input int plant = -1);
    int          misses = 0;
    int          first  = -1;
    logic [15:0] actual;
    for (int i = 0; i < words; i++) expected_words[i] = 16'hxxxx;
    $readmemh({folder, "/", file}, expected_words, 0, words - 1);
    if (plant >= 0) expected_words[plant] = ~expected_words[plant];
    for (int i = 0; i < words; i++) begin
      actual = sdram.peek(address + i);
      if (actual !== expected_words[i]) begin
        misses++;
        if (first < 0) first = i;
      end
    end
    check(misses == 0, $sformatf("%s: %0d of %0d words differ from %s, first word %0d at 0x%06x, expected %04x, actual %04x",
                                 what, misses, words, file, first, address + first,
                                 first < 0 ? 16'h0 : expected_words[first],
                                 first < 0 ? 16'h0 : sdram.peek(address + first)));
  endtask

  // The bad input changes one expected value of every kind, each on its
  // own port, so that every check is seen to fail once.
  function automatic int plant_at(input int port, input int kind);
    return (bad && port == kind) ? 17 + 3 * kind : -1;
  endfunction

  task automatic compare_references(input int port);
    string names [3] = '{"open", "short", "load"};
    for (int s = 0; s < 3; s++)
      compare_record($sformatf("port %0d %s reference", port, names[s]),
                     $sformatf("eng_p%02d_%s_ref.hex", port, names[s]), (3 * port + s) * 8192, 8192,
                     plant_at(port, s));
  endtask

  task automatic compare_port(input int port);
    logic [34:0] events [8];
    logic [31:0] words  [20];
    logic [31:0] want;
    int          found;

    compare_record($sformatf("port %0d measurement sums", port), $sformatf("eng_p%02d_meas_ref.hex", port),
                   24'h048000 + port * 8192, 8192, plant_at(port, 3));
    compare_record($sformatf("port %0d Gamma", port), $sformatf("eng_p%02d_gamma.hex", port),
                   24'h060000 + port * 4096, 4096, plant_at(port, 4));
    compare_record($sformatf("port %0d reflectogram", port), $sformatf("eng_p%02d_r.hex", port),
                   24'h06C000 + port * 4096, 4096, plant_at(port, 5));

    // result words
    $readmemh($sformatf("%s/eng_p%02d_events.hex", folder, port), events);
    if (bad && port == 6) events[1][15:0] = events[1][15:0] + 1'b1;
    for (int w = 0; w < 20; w++) reg_read(RESULTS + 32'(128 * port + 4 * w), words[w]);
    found = 0;
    for (int e = 0; e < 8; e++) begin
      want = {15'd0, events[e][34], events[e][15:0]};
      check(words[2 * e] == want, $sformatf("port %0d event %0d position word 0x%08x, expected 0x%08x",
                                            port, e, words[2 * e], want));
      want = {{14{events[e][33]}}, events[e][33:16]};
      check(words[2 * e + 1] == want, $sformatf("port %0d event %0d amplitude word 0x%08x, expected 0x%08x",
                                                port, e, words[2 * e + 1], want));
    end
    want = 32'(event_count[port] > 255 ? 255 : event_count[port]) |
           32'(events_found[port]) << 8 | 32'(length_valid[port]) << 12;
    if (bad && port == 7) want = want + 1;
    check(words[16] == want, $sformatf("port %0d EVENT_COUNT 0x%08x, expected 0x%08x", port, words[16], want));
    want = length_valid[port] ? 32'(length_dm[port]) : 32'd0;
    if (bad && port == 8) want = want + 1;
    check(words[17] == want, $sformatf("port %0d LOOP_LENGTH %0d dm, expected %0d dm", port, words[17], want));
    want = 32'(mask_count[port]);
    if (bad && port == 9) want = want + 1;
    check(words[18] == want, $sformatf("port %0d MASKED_COUNT %0d, expected %0d", port, words[18], want));
    want = 32'h20 | 32'(cal_overflow[port]) << 16 | 32'(mask_count[port] != 0) << 17 |
           32'(refl_overflow[port]) << 18;
    if (bad && port == 10) want = want ^ 32'h1;
    check((words[19] & 32'h001F_013F) == want,
          $sformatf("port %0d FLAGS 0x%08x, expected 0x%08x under 0x001F013F", port, words[19], want));
  endtask

  task automatic expect_lost(input int port);
    logic [31:0] flags;
    reg_read(RESULTS + 32'(128 * port + 4 * 19), flags);
    check(flags[0] && !flags[5], $sformatf("port %0d FLAGS 0x%08x shows LOST and no RESULT", port, flags));
  endtask

  task automatic dump_reflectograms();
    int fd;
    if (dump == "") return;
    fd = $fopen(dump, "w");
    for (int p = 0; p < 12; p++)
      for (int i = 0; i < 4096; i++) $fdisplay(fd, "%04x", sdram.peek(24'h06C000 + p * 4096 + i));
    $fclose(fd);
  endtask

  // ================================================================
  // Host client traffic
  // ================================================================
  // Reads of the empty trace area load the arbiter while the engine
  // writes and reads its records, with random read back-pressure.
  bit          host_traffic  = 1'b0;
  bit          host_busy     = 1'b0;
  int          host_left     = 0;
  int          host_words    = 0;
  int          host_bad      = 0;
  int          host_aborts   = 0;
  logic [23:0] host_next;

  always @(posedge core_clk) begin
    if (host_req_valid && host_req_ready) begin
      host_req_valid <= 1'b0;
      host_left      <= int'(host_req_len);
      host_next      <= host_req_addr;
    end
    if (host_rd_valid && host_rd_ready) begin
      host_words++;
      if (host_rd_data !== sdram.peek(int'(host_next))) host_bad++;
      host_next <= host_next + 1'b1;
      host_left <= host_left - 1;
      if (host_left == 1) host_busy <= 1'b0;
    end
    if (host_abort) begin
      host_aborts++;
      host_busy <= 1'b0;
    end
    host_rd_ready <= 1'b1;
    if (host_traffic) begin
      host_rd_ready <= ($urandom % 4) != 0;
      if (!host_busy && !host_req_valid) begin
        host_req_valid <= 1'b1;
        host_req_addr  <= 24'h080000 + 24'($urandom % 4096) * 24'd256;
        host_req_len   <= 9'd256;
        host_busy      <= 1'b1;
      end
    end
  end

  task automatic wait_host_idle(input string what);
    int waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while ((host_busy || host_req_valid) && waited < 100_000);
    check(!host_busy && !host_req_valid, $sformatf("%s: busy %0b, request %0b, %0d words left", what,
                                                  host_busy, host_req_valid, host_left));
  endtask

  // ================================================================
  // Monitors
  // ================================================================
  // slots of one lane that become ready within eight cycles of each other
  longint      core_cycle = 0;
  longint      ready_rise [12] = '{default: -100};
  logic [11:0] slot_ready_last = '0;
  int          together = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    slot_ready_last <= slot_ready;
    for (int p = 0; p < 12; p++)
      if (slot_ready[p] && !slot_ready_last[p]) begin
        ready_rise[p] = core_cycle;
        if (core_cycle - ready_rise[p % 4] <= 8 && core_cycle - ready_rise[p % 4 + 4] <= 8 &&
            core_cycle - ready_rise[p % 4 + 8] <= 8) together++;
      end
  end

  int ready_in_reset   = 0;
  int engine_in_reset  = 0;
  int bus_in_reset     = 0;
  int mem_reset_cycles = 0;

  always @(posedge core_clk) begin
    mem_reset_cycles = mem_rst_n ? 0 : mem_reset_cycles + 1;
    for (int p = 0; p < 12; p++)
      if (slot_ready[p] && (!fe_sclk_rst_n[p / 4] || !core_rst_n)) begin
        ready_in_reset++;
        if (ready_in_reset <= 3) $display("FAIL %0t ns: port %0d slot_ready high with a side in reset", $time / 1000, p);
      end
    if (engine_req_valid && engine_req_ready && mem_reset_cycles >= 4) begin
      engine_in_reset++;
      if (engine_in_reset <= 3) $display("FAIL %0t ns: engine memory request taken with mem_clk in reset", $time / 1000);
    end
    if (por_n && !host_rst_n && reg_req_ready) begin
      bus_in_reset++;
      if (bus_in_reset == 1) $display("FAIL %0t ns: reg_req_ready high with the register bus in reset", $time / 1000);
    end
  end

  // ================================================================
  // Transient guard
  // ================================================================
  // Every kept window that a link completes is remembered with the
  // core_time of its last write, the sample count at its start and its
  // link's last transmit change. A lane read is matched to its window by
  // the slot stamp, and every symbol that leaves the lane while its
  // averager is started or busy, settle symbols included, must come from
  // a window that began at least one symbol after that change.
  typedef struct packed {
    logic               known;
    logic [15:0]        written;
    logic signed [63:0] start;
    logic signed [63:0] change;
  } window_origin_t;

  window_origin_t completed [12][$];
  window_origin_t in_lane   [12][$];
  logic [2:0]     lane_rd_en_last [4];
  int             guard_checked    = 0;
  int             guard_violations = 0;
  int             unmatched_reads  = 0;
  longint         guard_nearest    = 64'sh7FFF_FFFF_FFFF_FFFF;

  function automatic window_origin_t origin_of(input int f);
    window_origin_t origin;
    origin.known   = 1'b1;
    origin.written = core_time;
    case (f)
      0:       begin origin.start = link0.window_start; origin.change = link0.window_change; end
      1:       begin origin.start = link1.window_start; origin.change = link1.window_change; end
      default: begin origin.start = link2.window_start; origin.change = link2.window_change; end
    endcase
    return origin;
  endfunction

  function automatic void window_edge(input int f);
    if (!fe_sclk_rst_n[f] || !core_rst_n) begin
      for (int k = 0; k < 4; k++) completed[4 * f + k].delete();
    end else if (window_kept[f] && window_index[f] == 11'd2047) begin
      for (int k = 0; k < 4; k++)
        if (window_valid[f][k]) begin
          completed[4 * f + k].push_back(origin_of(f));
          if (completed[4 * f + k].size() > 16) void'(completed[4 * f + k].pop_front());
        end
    end
  endfunction

  // One block per front end, because Verilator 5 mixes up the queue
  // index of an always block under a generate loop.
  always @(posedge fe_sclk[0]) window_edge(0);
  always @(posedge fe_sclk[1]) window_edge(1);
  always @(posedge fe_sclk[2]) window_edge(2);

  // The bridge stamps a slot 2 to 4 core cycles after its last write.
  function automatic void take_slot(input int port);
    window_origin_t origin;
    int             found = -1;
    origin.known = 1'b0;
    for (int i = 0; i < completed[port].size() && found < 0; i++)
      if (16'(slot_stamp[port] - completed[port][i].written) <= 16'd16) found = i;
    if (found >= 0) begin
      origin = completed[port][found];
      for (int i = 0; i <= found; i++) void'(completed[port].pop_front());
    end else begin
      unmatched_reads++;
    end
    in_lane[port].push_back(origin);
  endfunction

  function automatic void symbol_leaves(input int port);
    window_origin_t origin;
    origin.known = 1'b0;
    // The entry is copied and then deleted, because pop_front returns a
    // cleared struct here under Verilator 5.
    if (in_lane[port].size() != 0) begin
      origin = in_lane[port][0];
      in_lane[port].delete(0);
    end
    if (port >= 12 || !(avg_start[port] || avg_busy[port])) return;
    guard_checked++;
    if (origin.known && origin.start - origin.change >= 2048) begin
      if (origin.start - origin.change < guard_nearest) guard_nearest = origin.start - origin.change;
      return;
    end
    guard_violations++;
    if (guard_violations > 5) return;
    if (origin.known)
      $display("FAIL %0t ns: transient guard: port %0d takes a window that began at sample %0d, %0d samples after its link's transmit change",
               $time / 1000, port, origin.start, origin.start - origin.change);
    else
      $display("FAIL %0t ns: transient guard: port %0d takes a symbol whose window is not known", $time / 1000, port);
    $fflush();
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 12; p++) in_lane[p].delete();
    end else begin
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 3; k++)
          if (lane_rd_en[l][k] && !lane_rd_en_last[l][k]) take_slot(l + 4 * k);
      for (int l = 0; l < 4; l++)
        if (tone_valid[l] && tone_first[l]) symbol_leaves(int'(tone_port[l]));
    end
    for (int l = 0; l < 4; l++) lane_rd_en_last[l] <= core_rst_n ? lane_rd_en[l] : '0;
  end

  // ================================================================
  // Cases
  // ================================================================
  task automatic case_main();
    string names [3] = '{"open", "short", "load"};
    for (int s = 0; s < 3; s++) begin
      run(1'b1, s, 12'hFFF, {"store ", names[s]});
      expect_reg(REF_OPEN + 32'(4 * s), 32'hFFF, 32'hFFF, {names[s], " references marked"});
    end
    run(1'b0, 0, 12'hFFF, "measure");
    for (int p = 0; p < 12; p++) begin
      compare_references(p);
      compare_port(p);
    end
    check(bridge_overrun == '0, $sformatf("no bridge overrun (0x%03x)", bridge_overrun));
  endtask

  function automatic void hold_links(input bit hold);
    link0.hold_start = hold;
    link1.hold_start = hold;
    link2.hold_start = hold;
  endfunction

  // All three front ends restart together on one clock, so the three
  // slots of every lane complete in the same cycles, while host reads
  // contend for the memory.
  task automatic case_stall();
    int start_words;
    int together_before;
    clocks_tied = 1'b1;
    hold_links(1'b1);
    wait_cycles(200);
    reg_write(RESET, 32'h38);
    wait (link0.start_waiting && link1.start_waiting && link2.start_waiting);
    hold_links(1'b0);
    wait_links(3'b111, "tied clocks");
    start_words     = host_words;
    together_before = together;
    host_traffic    = 1'b1;
    run(1'b0, 0, 12'hFFF, "measure with windows together");
    host_traffic = 1'b0;
    wait_host_idle("host reads end after the run");
    for (int p = 0; p < 12; p++) compare_port(p);
    check(host_words - start_words > 10_000 && host_bad == 0,
          $sformatf("host reads during the run: %0d words, %0d wrong", host_words - start_words, host_bad));
    check(together - together_before >= 8, $sformatf("slots of a lane ready together %0d times", together - together_before));
    check(bridge_overrun == '0, $sformatf("no bridge overrun with windows together (0x%03x)", bridge_overrun));
    clocks_tied = 1'b0;
  endtask

  // Front end 1 stops its clock during averaging and returns later.
  task automatic case_lost();
    logic [31:0] errors;
    start_run(1'b0, 0, 12'hFFF);
    wait_state(STATE_AVERAGE);
    clock_on[1] = 1'b0;
    wait_done("measure with front end 1 lost", errors);
    check(errors[ERR_LOST] && (errors & ~(32'h1 << ERR_LOST)) == '0,
          $sformatf("lost front end gives only FRONT_END_LOST (0x%03x)", errors));
    expect_reg(PORT_FLAGGED, 32'hFFF, 32'h0F0, "ports of front end 1 flagged");
    for (int p = 4; p < 8; p++) expect_lost(p);
    for (int p = 0; p < 12; p++) if (p < 4 || p >= 8) compare_port(p);

    clock_on[1] = 1'b1;
    wait_links(3'b111, "front end 1 back");
    expect_reg(PORT_FLAGGED, 32'hFFF, 32'h000, "no port flagged after the return");
    run(1'b0, 0, 12'h0F0, "measure front end 1 after its return");
    for (int p = 4; p < 8; p++) compare_port(p);
  endtask

  // Each domain alone is reset in mid-traffic, and a register access is
  // made in the first cycle after its reset ends.
  task automatic case_resets();
    logic [31:0] errors;
    logic [31:0] value;
    bit          error;
    logic [11:0] mask = 12'h421;
    int          words;

    // front ends, each during averaging of ports 0, 5 and 10
    for (int f = 0; f < 3; f++) begin
      start_run(1'b0, 0, mask);
      wait_state(STATE_AVERAGE);
      wait_cycles(1000 + $urandom % 2000);
      reg_write(RESET, 32'h8 << f);
      reg_access(1'b0, LINK_STATUS0 + 32'(4 * f), '0, value, error, 3 + f);
      check(!error && !value[8], $sformatf("front end %0d: first access after reset, error %0d, LINK_STATUS 0x%08x",
                                           f, error, value));
      wait_done($sformatf("measure with front end %0d reset", f), errors);
      check(errors[ERR_LOST], $sformatf("front end %0d reset gives FRONT_END_LOST (0x%03x)", f, errors));
      for (int p = 0; p < 12; p++)
        if (mask[p]) begin
          if (p / 4 == f) expect_lost(p);
          else            compare_port(p);
        end
      wait_links(3'b111, $sformatf("front end %0d back after its reset", f));
    end

    // memory, during the post-processing writes
    start_run(1'b0, 0, mask);
    wait_state(STATE_WAIT_CMD);
    wait_cycles(300);
    reg_write(RESET, 32'h2);
    words = host_words;
    host_read_first_cycle(24'h000000 + 5 * 3 * 8192, 64);
    check(host_words - words == 64 && host_bad == 0,
          $sformatf("memory: first host read after reset returns %0d of 64 words, %0d wrong", host_words - words, host_bad));
    wait_done("measure with memory reset", errors);
    check(errors[ERR_POST], $sformatf("memory reset gives POST_ERROR (0x%03x)", errors));
    expect_reg(REF_OPEN, 32'hFFF, 32'h000, "memory reset clears the reference marks");

    // register bus, during an access
    fork
      begin
        logic [31:0] lost_value;
        bit          lost_error;
        reg_access(1'b0, SEQ_STATUS, '0, lost_value, lost_error, -1, 1'b1);
      end
      begin
        wait (reg_req_valid && reg_req_ready);
        @(posedge core_clk);
        forced[2] = 1'b1;
        wait_cycles(16);
        forced[2] = 1'b0;
      end
      reg_access(1'b0, ID, '0, value, error, 2);
    join
    check(!error && value == 32'h5345_4C54, $sformatf("bus: first access after reset reads 0x%08x, error %0d", value, error));

    // core, during averaging
    reg_write(SCRATCH, 32'h1234_5678);
    start_run(1'b1, 0, mask);
    wait_state(STATE_AVERAGE);
    wait_cycles(1500);
    reg_write(RESET, 32'h1);
    reg_access(1'b0, SCRATCH, '0, value, error, 0);
    check(!error && value == 32'h0, $sformatf("core: first access after reset reads 0x%08x, error %0d", value, error));
    expect_reg(SEQ_STATUS, 32'h3, 32'h0, "core reset leaves the sequencer idle");
    expect_reg(ROUND_TRIP, 32'h7FF, 32'h0, "core reset returns ROUND_TRIP to its reset value");
    wait_links(3'b111, "links after core reset");
  endtask

  task automatic host_read_first_cycle(input logic [23:0] address, input int length);
    int waited = 0;
    wait (!mem_rst_n);
    wait (mem_rst_n);
    host_req_valid <= 1'b1;
    host_req_addr  <= address;
    host_req_len   <= 9'(length);
    host_busy      <= 1'b1;
    while (host_busy && waited < 100_000) begin
      @(posedge core_clk);
      waited++;
    end
    check(!host_busy, "memory: host read after reset completes");
  endtask

  // ================================================================
  // Noise runs
  // ================================================================
  // Every port carries its quiet-line stream, which repeats over 2K
  // windows, so any 2^n counted windows give the model's record.
  function automatic void quiet_lines(input bit on);
    link0.noise_on = on;
    link1.noise_on = on;
    link2.noise_on = on;
  endfunction

  task automatic configure_averaging(input int log2, input int settle_symbols);
    reg_write(AVG_LOG2, 32'(log2));
    reg_write(SETTLE, 32'(settle_symbols));
  endtask

  task automatic start_noise_run(input logic [11:0] mask);
    reg_write(PORT_MASK, 32'(mask));
    reg_write(SEQ_CONTROL, 32'(1 | OP_NOISE << 4));
  endtask

  task automatic run_noise(input logic [11:0] mask, input string what);
    logic [31:0] errors;
    start_noise_run(mask);
    wait_done(what, errors);
    check(errors == '0, $sformatf("%s: SEQ_ERROR 0x%03x", what, errors));
  endtask

  // Bit 4 of word 7 is checked on its own, so that a missing lane
  // overflow mark shows apart from the sums. The lane overflow of the
  // record and of FLAGS covers the counted symbols only.
  task automatic compare_noise(input int port);
    logic [15:0] actual;
    logic [15:0] lane_bit;
    logic [31:0] flags;
    logic [31:0] want;
    int          misses     = 0;
    int          first      = -1;
    int          lane_wrong = 0;
    int          address    = MEAS_BASE + port * 8192;

    for (int i = 0; i < 8192; i++) expected_words[i] = 16'hxxxx;
    $readmemh($sformatf("%s/eng_p%02d_noise_rec.hex", folder, port), expected_words);
    if (bad && port == 0) expected_words[17] = ~expected_words[17];
    if (bad && port == 2) for (int t = 0; t < 1024; t++) expected_words[8 * t + 7] ^= 16'h0010;
    for (int i = 0; i < 8192; i++) begin
      actual   = sdram.peek(address + i);
      lane_bit = (i % 8 == 7) ? 16'h0010 : 16'h0000;
      if ((actual & ~lane_bit) !== (expected_words[i] & ~lane_bit)) begin
        misses++;
        if (first < 0) first = i;
      end
      if ((actual & lane_bit) !== (expected_words[i] & lane_bit)) lane_wrong++;
    end
    check(misses == 0, $sformatf("port %0d noise record: %0d of 8192 words differ from the model, first word %0d, expected %04x, actual %04x",
                                 port, misses, first, first < 0 ? 16'h0 : expected_words[first],
                                 first < 0 ? 16'h0 : sdram.peek(address + first)));
    check(lane_wrong == 0, $sformatf("port %0d noise record lane overflow: word 7 bit 4 wrong in %0d of 1024 tones, expected %0d",
                                     port, lane_wrong, expected_words[7][4]));

    // FLAGS: NOISE_RECORD and the overflow flags, no RESULT
    reg_read(RESULTS + 32'(128 * port + 4 * 19), flags);
    want = 32'h400 | 32'(noise_avg_overflow[port]) << 2 | 32'(noise_lane_overflow[port]) << 8;
    if (bad && port == 1) want = want ^ 32'h400;
    check((flags & 32'h73F) == want, $sformatf("port %0d noise FLAGS 0x%08x, expected 0x%08x under 0x73F", port, flags, want));
  endtask

  task automatic expect_lost_noise(input int port);
    logic [31:0] flags;
    reg_read(RESULTS + 32'(128 * port + 4 * 19), flags);
    if (bad && port == 5) flags[10] = !flags[10];
    check(flags[0] && !flags[5] && !flags[10],
          $sformatf("port %0d lost in a noise run: FLAGS 0x%08x shows LOST and neither RESULT nor NOISE_RECORD", port, flags));
  endtask

  task automatic dump_noise_records();
    int    fd;
    string file = "";
    if (!$value$plusargs("noise_dump=%s", file)) return;
    fd = $fopen(file, "w");
    for (int p = 0; p < 12; p++)
      for (int i = 0; i < 8192; i++) $fdisplay(fd, "%04x", sdram.peek(MEAS_BASE + p * 8192 + i));
    $fclose(fd);
  endtask

  task automatic case_noise();
    configure_averaging(noise_avg_log2_value, noise_settle_value);
    reg_write(NOISE_SHIFT, 32'(noise_shift_value));
    quiet_lines(1'b1);
    run_noise(12'hFFF, "noise run");
    for (int p = 0; p < 12; p++) compare_noise(p);
    check(bridge_overrun == '0, $sformatf("no bridge overrun in the noise run (0x%03x)", bridge_overrun));
    dump_noise_records();
    quiet_lines(1'b0);
    configure_averaging(avg_log2_value, settle_value);
  endtask

  // the noise run with the windows of every lane together and host reads
  task automatic case_noise_stall();
    int start_words;
    int together_before;
    configure_averaging(noise_avg_log2_value, noise_settle_value);
    reg_write(NOISE_SHIFT, 32'(noise_shift_value));
    quiet_lines(1'b1);
    clocks_tied = 1'b1;
    hold_links(1'b1);
    wait_cycles(200);
    reg_write(RESET, 32'h38);
    wait (link0.start_waiting && link1.start_waiting && link2.start_waiting);
    hold_links(1'b0);
    wait_links(3'b111, "tied clocks, noise run");
    start_words     = host_words;
    together_before = together;
    host_traffic    = 1'b1;
    run_noise(12'hFFF, "noise run with windows together");
    host_traffic = 1'b0;
    wait_host_idle("host reads end after the noise run");
    for (int p = 0; p < 12; p++) compare_noise(p);
    check(host_words - start_words > 10_000 && host_bad == 0,
          $sformatf("host reads during the noise run: %0d words, %0d wrong", host_words - start_words, host_bad));
    check(together - together_before >= 8,
          $sformatf("slots of a lane ready together %0d times in the noise run", together - together_before));
    check(bridge_overrun == '0, $sformatf("no bridge overrun in the noise run with windows together (0x%03x)", bridge_overrun));
    clocks_tied = 1'b0;
    quiet_lines(1'b0);
    configure_averaging(avg_log2_value, settle_value);
  endtask

  // Front end 1 stops its clock while the noise run averages.
  task automatic case_noise_lost();
    logic [31:0] errors;
    configure_averaging(noise_avg_log2_value, noise_settle_value);
    reg_write(NOISE_SHIFT, 32'(noise_shift_value));
    quiet_lines(1'b1);
    start_noise_run(12'hFFF);
    wait_state(STATE_AVERAGE);
    clock_on[1] = 1'b0;
    wait_done("noise run with front end 1 lost", errors);
    check(errors[ERR_LOST] && (errors & ~(32'h1 << ERR_LOST)) == '0,
          $sformatf("lost front end in a noise run gives only FRONT_END_LOST (0x%03x)", errors));
    expect_reg(PORT_FLAGGED, 32'hFFF, 32'h0F0, "ports of front end 1 flagged in the noise run");
    for (int p = 4; p < 8; p++) expect_lost_noise(p);
    for (int p = 0; p < 12; p++) if (p < 4 || p >= 8) compare_noise(p);

    clock_on[1] = 1'b1;
    wait_links(3'b111, "front end 1 back for the noise run");
    run_noise(12'h0F0, "noise run of front end 1 after its return");
    for (int p = 4; p < 8; p++) compare_noise(p);
    quiet_lines(1'b0);
    configure_averaging(avg_log2_value, settle_value);
  endtask

  // An echo measurement is aborted while it averages and a noise run is
  // started as soon as BUSY falls, at SETTLE 0 and 1. The records must be
  // the steady-state ones, without the echo of the last symbols sent, and
  // the shifted echo windows that saturate before the guard has run out
  // must not set the lane overflow flags.
  task automatic case_abort_noise();
    logic [31:0] status;
    logic [31:0] errors;
    int          polls;

    reg_write(NOISE_SHIFT, 32'(noise_shift_value));
    quiet_lines(1'b1);
    for (int settle_symbols = 0; settle_symbols < 2; settle_symbols++) begin
      configure_averaging(noise_avg_log2_value, settle_symbols);
      start_run(1'b0, 0, 12'hFFF);
      wait_state(STATE_AVERAGE);
      wait_cycles(2000);
      reg_write(SEQ_CONTROL, 32'h2);
      polls = 0;
      do begin
        reg_read(SEQ_STATUS, status);
        polls++;
      end while (status[0] && polls < 100_000);
      reg_write(SEQ_CONTROL, 32'(1 | OP_NOISE << 4));
      reg_read(SEQ_ERROR, errors);
      check(errors == (32'h1 << ERR_ABORTED),
            $sformatf("aborted measurement before the noise run at SETTLE %0d: SEQ_ERROR 0x%03x", settle_symbols, errors));
      reg_write(SEQ_ERROR, 32'h1 << ERR_ABORTED);
      reg_write(SEQ_STATUS, 32'h2);
      wait_done($sformatf("noise run at once after an abort, SETTLE %0d", settle_symbols), errors);
      if (bad) errors = errors ^ 32'h1;
      check(errors == '0, $sformatf("noise run after an abort at SETTLE %0d: SEQ_ERROR 0x%03x", settle_symbols, errors));
      for (int p = 0; p < 12; p++) compare_noise(p);
    end
    check(port_overflow == 12'hFFF,
          $sformatf("shifted echo windows saturated in the lanes of every port (0x%03x)", port_overflow));
    quiet_lines(1'b0);
    configure_averaging(avg_log2_value, settle_value);
  endtask

  // A measurement at the default SETTLE of 2 follows the silence of a
  // noise run and must give the steady-state results, without the
  // first-symbol transient of the stand-in.
  task automatic case_echo_settle();
    longint transients [3];
    configure_averaging(noise_avg_log2_value, noise_settle_value);
    run_noise(12'hFFF, "noise run before the measurement");
    configure_averaging(avg_log2_value, 2);
    transients = '{link0.transient_samples, link1.transient_samples, link2.transient_samples};
    run(1'b0, 0, 12'hFFF, "measure at SETTLE 2 after the silence of a noise run");
    for (int p = 0; p < 12; p++) begin
      compare_references(p);
      compare_port(p);
    end
    if (bad) transients[2] = link2.transient_samples;
    check(link0.transient_samples > transients[0] && link1.transient_samples > transients[1] &&
          link2.transient_samples > transients[2],
          $sformatf("every link starts the measurement with a transient: %0d, %0d and %0d samples off the periodic echo",
                    link0.transient_samples - transients[0], link1.transient_samples - transients[1],
                    link2.transient_samples - transients[2]));
    configure_averaging(avg_log2_value, settle_value);
  endtask

  // ================================================================
  // Main sequence
  // ================================================================
  // cases is a comma-separated list of names, or all
  function automatic bit wants(input string name);
    int begin_at = 0;
    if (cases == "all") return 1'b1;
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        if (i > begin_at && cases.substr(begin_at, i - 1) == name) return 1'b1;
        begin_at = i + 1;
      end
    return 1'b0;
  endfunction

  // A misspelt case would otherwise run nothing and pass.
  function automatic bit case_names_known();
    string known [10] = '{"main", "stall", "lost", "reset", "noise", "noise_stall", "noise_lost", "abort_noise",
                          "echo_settle", "all"};
    int    begin_at  = 0;
    bit    found;
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        found = 1'b0;
        foreach (known[n]) if (i > begin_at && cases.substr(begin_at, i - 1) == known[n]) found = 1'b1;
        check(found, $sformatf("case name %s known", i > begin_at ? cases.substr(begin_at, i - 1) : "(empty)"));
        if (!found) return 1'b0;
        begin_at = i + 1;
      end
    return 1'b1;
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine bench failed");
    $finish;
  endtask

  initial begin
    logic [31:0] value;
    #10;
    if (!case_names_known()) finish();
    read_settings();
    link0.load(folder, round_trip_value, noise_symbols_value);
    link1.load(folder, round_trip_value, noise_symbols_value);
    link2.load(folder, round_trip_value, noise_symbols_value);
    $display("engine bench: %s mode, cases %s, n = %0d, settle %0d",
             silicon ? "silicon" : "prototype", cases, avg_log2_value, settle_value);

    #100_000;
    por_n = 1'b1;
    wait_links(3'b111, "start");
    expect_reg(ID, 32'hFFFF_FFFF, 32'h5345_4C54, "ID");
    configure();
    load_symbol();
    if (wants("main")) case_main();
    else for (int s = 0; s < 3; s++) run(1'b1, s, 12'hFFF, "store");
    if (wants("stall"))       case_stall();
    if (wants("lost"))        case_lost();
    if (wants("reset"))       case_resets();

    // The resets leave the register file's settings and no reference.
    if (wants("reset") && (wants("noise") || wants("noise_stall") || wants("noise_lost") || wants("abort_noise") ||
                           wants("echo_settle"))) begin
      configure();
      load_symbol();
      for (int s = 0; s < 3; s++) run(1'b1, s, 12'hFFF, "store after the resets");
    end
    if (wants("noise"))       case_noise();
    if (wants("noise_stall")) case_noise_stall();
    if (wants("noise_lost"))  case_noise_lost();
    if (wants("abort_noise")) case_abort_noise();
    if (wants("echo_settle")) case_echo_settle();

    // closing checks
    for (int f = 0; f < 3; f++) begin
      int checks;
      int misses;
      case (f)
        0:       begin checks = link0.copy_checks; misses = link0.copy_mismatches; end
        1:       begin checks = link1.copy_checks; misses = link1.copy_mismatches; end
        default: begin checks = link2.copy_checks; misses = link2.copy_mismatches; end
      endcase
      check(checks > 0 && misses == 0,
            $sformatf("front end %0d plays the test symbol: %0d checks, %0d wrong samples", f, checks, misses));
    end
    check(guard_checked > 0 && guard_violations == 0,
          $sformatf("transient guard: %0d of %0d symbols taken by the averagers began less than a symbol after their link's transmit change, nearest %0d samples after it",
                    guard_violations, guard_checked, guard_nearest));
    $display("engine bench: transient guard checked on %0d symbols, nearest %0d samples after a transmit change, %0d lane reads without a window",
             guard_checked, guard_nearest, unmatched_reads);
    check(ready_in_reset == 0, $sformatf("slot_ready low while a bridge side is in reset (%0d cycles)", ready_in_reset));
    check(engine_in_reset == 0, $sformatf("no engine memory request taken in reset (%0d)", engine_in_reset));
    check(bus_in_reset == 0, $sformatf("register bus not ready while in reset (%0d cycles)", bus_in_reset));
    check(sdram.error_total() == 0, $sformatf("SDRAM model timing: %0d violations", sdram.error_total()));
    sdram.report();
    dump_reflectograms();
    $display("engine bench: %0t ns simulated", $time / 1000);
    finish();
  end

  // whole-run limit
  initial begin
    longint limit_ns = 400_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1000);
    check(1'b0, $sformatf("run did not end within %0d ns", limit_ns));
    finish();
  end

  // ================================================================
  // Trace of the run steps
  // ================================================================
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge core_clk)
    if (trace) begin
      if (avg_start != '0) $display("%0t ns: avg_start 0x%03x", $time / 1000, avg_start);
      if (avg_abort != '0) $display("%0t ns: avg_abort 0x%03x", $time / 1000, avg_abort);
      if (cmd_valid && cmd_ready) $display("%0t ns: command %0d port %0d standard %0d", $time / 1000, cmd_op, cmd_port, cmd_standard);
      if (cmd_done) $display("%0t ns: command done, error %0b", $time / 1000, cmd_error);
      for (int l = 0; l < 4; l++)
        if (tone_valid[l] && tone_first[l]) $display("%0t ns: lane %0d symbol of port %0d", $time / 1000, l, tone_port[l]);
      if (seq_done) $display("%0t ns: run done", $time / 1000);
    end

  logic [3:0] state_last;
  logic [2:0] ready_last;

  always @(posedge core_clk)
    if (trace) begin
      state_last <= seq_state;
      ready_last <= link_ready;
      if (seq_state != state_last) $display("%0t ns: sequencer state %0d", $time / 1000, seq_state);
      if (link_ready != ready_last) $display("%0t ns: link_ready 0b%03b, fe_running 0b%03b", $time / 1000, link_ready, fe_running);
    end
