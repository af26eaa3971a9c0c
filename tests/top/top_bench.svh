// ------------------------------------------------------------------
// top_bench.svh - top-level sequence over Ethernet and checks
// ------------------------------------------------------------------

  // register offsets
  localparam logic [31:0] ID            = 32'h0000;
  localparam logic [31:0] BUILD         = 32'h0004;
  localparam logic [31:0] CLOCK_STATUS  = 32'h000C;
  localparam logic [31:0] ROUND_TRIP    = 32'h0020;
  localparam logic [31:0] SEQ_CONTROL   = 32'h0040;
  localparam logic [31:0] SEQ_STATUS    = 32'h0044;
  localparam logic [31:0] SEQ_ERROR     = 32'h0048;
  localparam logic [31:0] PORT_MASK     = 32'h004C;
  localparam logic [31:0] AVG_LOG2      = 32'h0050;
  localparam logic [31:0] SETTLE        = 32'h0054;
  localparam logic [31:0] DEN_FLOOR     = 32'h0058;
  localparam logic [31:0] SEARCH_WINDOW = 32'h005C;
  localparam logic [31:0] REF_OPEN      = 32'h0060;
  localparam logic [31:0] MERGE_DISTANCE = 32'h0074;
  localparam logic [31:0] THRESHOLD     = 32'h0400;
  localparam logic [31:0] LENGTH_TABLE  = 32'h0500;
  localparam logic [31:0] RESULTS       = 32'h1000;
  localparam logic [31:0] SYMBOL        = 32'h2000;

  // ================================================================
  // Expected results
  // ================================================================
  int          avg_log2_value;
  int          settle_value;
  int          round_trip_value;
  int          fir_shift_value;
  int          den_floor_value;
  int          merge_distance_value;
  int          search_start_value;
  int          search_stop_value;
  int          length_entries;
  int          mask_count    [12];
  int          event_count   [12];
  int          events_found  [12];
  int          cal_overflow  [12];
  int          refl_overflow [12];
  int          length_valid  [12];
  int          length_dm     [12];
  logic [13:0] symbol        [2048];
  logic [13:0] other_symbol  [2048];
  logic [17:0] thresholds    [64];
  logic [31:0] length_words  [64];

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
          "fir_shift":      fir_shift_value    = values[0];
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
    $readmemh({folder, "/eng_symbol.hex"}, symbol);
    $readmemh({folder, "/eng_threshold.hex"}, thresholds);
    $readmemh({folder, "/eng_length.hex"}, length_words);
    for (int i = 0; i < 2048; i++) other_symbol[i] = -symbol[i];
  endtask

  // ================================================================
  // Host access
  // ================================================================
  // Every request goes through one process. Verilator inlines the tasks
  // of a timed initial block at each call, so the host's own tasks are
  // called in one place only, which keeps the build short.
  typedef enum int {HOST_IDLE, HOST_WRITES, HOST_READS, HOST_BLOCK, HOST_ITEMS} host_call_t;

  host_call_t  host_call = HOST_IDLE;
  logic [31:0] host_addresses [$];
  logic [31:0] host_values [$];
  logic [7:0]  host_opcodes [$];
  logic [15:0] host_lengths [$];
  logic [7:0]  host_statuses [$];
  logic [31:0] host_results [$];
  logic [15:0] host_words [$];
  logic [23:0] host_block_address;
  int          host_block_words;
  int          host_errors;
  bit          host_ok;

  initial forever begin
    wait (host_call != HOST_IDLE);
    case (host_call)
      HOST_WRITES: host.write_registers(host_addresses, host_values, host_errors);
      HOST_READS:  host.read_registers(host_addresses, host_results, host_errors);
      HOST_BLOCK:  host.read_block(host_block_address, host_block_words, host_words, host_errors);
      default:     host.run_items(host_opcodes, host_lengths, host_addresses, host_values, host_statuses,
                                  host_results, host_words, host_ok);
    endcase
    host_call = HOST_IDLE;
  end

  task automatic host_run(input host_call_t call);
    wait (host_call == HOST_IDLE);
    host_call = call;
    wait (host_call == HOST_IDLE);
  endtask

  task automatic host_write_registers(input logic [31:0] addresses [$], input logic [31:0] values [$],
                                      output int errors);
    host_addresses = addresses;
    host_values    = values;
    host_run(HOST_WRITES);
    errors = host_errors;
  endtask

  task automatic host_read_registers(input logic [31:0] addresses [$], output logic [31:0] values [$],
                                     output int errors);
    host_addresses = addresses;
    host_run(HOST_READS);
    values = host_results;
    errors = host_errors;
  endtask

  task automatic host_read_block(input logic [23:0] address, input int words, output logic [15:0] data [$],
                                 output int errors);
    host_block_address = address;
    host_block_words   = words;
    host_run(HOST_BLOCK);
    data   = host_words;
    errors = host_errors;
  endtask

  task automatic host_run_items(input logic [7:0] opcodes [$], input logic [15:0] lengths [$],
                                input logic [31:0] addresses [$], input logic [31:0] values [$],
                                output logic [7:0] statuses [$], output logic [31:0] results [$],
                                output logic [15:0] words [$], output bit ok);
    host_opcodes   = opcodes;
    host_lengths   = lengths;
    host_addresses = addresses;
    host_values    = values;
    host_run(HOST_ITEMS);
    statuses = host_statuses;
    results  = host_results;
    words    = host_words;
    ok       = host_ok;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    int errors;
    host_write_registers('{address}, '{value}, errors);
    if (errors != 0) check(1'b0, $sformatf("write 0x%08x to 0x%04x failed", value, address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value);
    logic [31:0] values [$];
    int          errors;
    host_read_registers('{address}, values, errors);
    value = values[0];
    if (errors != 0) check(1'b0, $sformatf("read of 0x%04x failed", address));
  endtask

  task automatic progress(input string what);
    $display("%0t ns: %s", $time / 1000, what);
    $fflush();
  endtask

  task automatic wait_register(input logic [31:0] address, input logic [31:0] mask,
                               input logic [31:0] want, input int limit_us, input string what);
    logic [31:0] value;
    int          waited = 0;
    do begin
      reg_read(address, value);
      if ((value & mask) != want) begin
        #20_000_000;
        waited += 20;
      end
    end while ((value & mask) != want && waited < limit_us);
    check((value & mask) == want, $sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x under 0x%08x",
                                            what, address, value, want, mask));
  endtask

  task automatic configure();
    logic [31:0] addresses [$];
    logic [31:0] values [$];
    int          errors;
    addresses = '{ROUND_TRIP, AVG_LOG2, SETTLE, DEN_FLOOR, MERGE_DISTANCE, SEARCH_WINDOW};
    values    = '{32'(round_trip_value), 32'(avg_log2_value), 32'(settle_value), 32'(den_floor_value),
                  32'(merge_distance_value), 32'(search_stop_value) << 16 | 32'(search_start_value)};
    for (int i = 0; i < 64; i++) begin
      addresses.push_back(THRESHOLD + 32'(4 * i));
      values.push_back(32'(thresholds[i]));
      addresses.push_back(LENGTH_TABLE + 32'(4 * i));
      values.push_back(length_words[i]);
    end
    host_write_registers(addresses, values, errors);
    check(errors == 0, $sformatf("settings and tables written, %0d errors", errors));
  endtask

  task automatic load_symbol(input logic [13:0] samples [2048], input string what);
    logic [31:0] addresses [$];
    logic [31:0] values [$];
    int          errors;
    wait_register(SEQ_STATUS, 32'h4, 32'h4, 5000, {what, ": symbol writes allowed"});
    follow_symbol(samples);
    for (int i = 0; i < 2048; i++) begin
      addresses.push_back(SYMBOL + 32'(4 * i));
      values.push_back(32'(samples[i]));
    end
    host_write_registers(addresses, values, errors);
    check(errors == 0, $sformatf("%s: 2048 symbol words written, %0d errors", what, errors));
  endtask

  // ================================================================
  // Runs
  // ================================================================
  task automatic select_echo(input string name);
    fe0.fir_shift = fir_shift_value;
    fe1.fir_shift = fir_shift_value;
    fe2.fir_shift = fir_shift_value;
    for (int k = 0; k < 4; k++) begin
      fe0.load_fir(k, $sformatf("%s/eng_p%02d_%s_fir.hex", folder, k, name));
      fe1.load_fir(k, $sformatf("%s/eng_p%02d_%s_fir.hex", folder, 4 + k, name));
      fe2.load_fir(k, $sformatf("%s/eng_p%02d_%s_fir.hex", folder, 8 + k, name));
    end
  endtask

  // ================================================================
  // Round trip at the bridge write ports
  // ================================================================
  // The first 16 samples of every kept window written while the
  // sequencer averages are matched against the echo at offsets of -16 to
  // 16 samples. Offset 0 on a port means its round trip is exactly L.
  logic [13:0] echo_now    [12][2048];
  logic [13:0] window_head [12][16];
  int          window_offset [12];

  task automatic load_echoes(input string name);
    logic [15:0] words [2048];
    for (int p = 0; p < 12; p++) begin
      $readmemh($sformatf("%s/eng_p%02d_%s_echo.hex", folder, p, name), words);
      for (int i = 0; i < 2048; i++) echo_now[p][i] = words[i][13:0];
      window_offset[p] = 99;
    end
  endtask

  function automatic void show_start(input int p);
    string window = "";
    string echo   = "";
    for (int i = 0; i < 8; i++) begin
      window = {window, $sformatf(" %04x", window_head[p][i])};
      echo   = {echo, $sformatf(" %04x", echo_now[p][i])};
    end
    $display("port %0d window starts%s, echo starts%s", p, window, echo);
  endfunction

  function automatic int find_offset(input int p);
    for (int d = -16; d <= 16; d++) begin
      bit same = 1'b1;
      for (int i = 0; i < 16; i++) same &= window_head[p][i] == echo_now[p][(i + d) & 2047];
      if (same) return d;
    end
    return 100;
  endfunction

  for (genvar f = 0; f < 3; f++) begin : g_window
    always @(posedge dut.fe_sclk[f])
      for (int k = 0; k < 4; k++)
        if (dut.window_valid[f][k] && dut.window_kept[f] && dut.seq_state == 4'd2 && dut.window_index[f] < 16) begin
          window_head[4 * f + k][dut.window_index[f]] = dut.window_sample[f][k];
          if (dut.window_index[f] == 15) window_offset[4 * f + k] = find_offset(4 * f + k);
        end
  end

  task automatic check_round_trip(input logic [11:0] mask, input string what);
    for (int p = 0; p < 12; p++)
      if (mask[p]) begin
        check(window_offset[p] == 0, $sformatf("%s: port %0d window against the echo, offset %0d samples (99 none seen, 100 no match)",
                                              what, p, window_offset[p]));
        if (window_offset[p] != 0) show_start(p);
      end
  endtask

  task automatic start_run(input bit store, input int standard, input logic [11:0] mask);
    string names [4] = '{"open", "short", "load", "line"};
    select_echo(names[store ? standard : 3]);
    load_echoes(names[store ? standard : 3]);
    reg_write(PORT_MASK, 32'(mask));
    reg_write(SEQ_CONTROL, 32'(1 | int'(store) << 4 | standard << 8));
  endtask

  task automatic finish_run(input string what);
    logic [31:0] errors;
    wait_register(SEQ_STATUS, 32'h2, 32'h2, 200_000, {what, ": run ends with DONE"});
    reg_read(SEQ_ERROR, errors);
    $display("%0t ns: %s, run ended, SEQ_ERROR 0x%03x", $time / 1000, what, errors);
    $fflush();
    check(errors == '0, $sformatf("%s: SEQ_ERROR 0x%03x", what, errors));
    reg_write(SEQ_STATUS, 32'h2);
    reg_write(SEQ_ERROR, 32'h3FF);
  endtask

  // ================================================================
  // Comparison with the model
  // ================================================================
  logic [15:0] expected_words [8192];

  task automatic compare_record(input string what, input string file, input int address, input int words,
                                input bit over_ethernet, input int plant = -1);
    logic [15:0] actual [$];
    int          errors = 0;
    int          misses = 0;
    int          first  = -1;
    for (int i = 0; i < words; i++) expected_words[i] = 16'hxxxx;
    $readmemh({folder, "/", file}, expected_words, 0, words - 1);
    if (plant >= 0) expected_words[plant] = ~expected_words[plant];
    if (over_ethernet) begin
      host_read_block(24'(address), words, actual, errors);
      check(errors == 0, $sformatf("%s: block reads, %0d failed items", what, errors));
    end else begin
      for (int i = 0; i < words; i++) actual.push_back(sdram.peek(address + i));
    end
    for (int i = 0; i < words; i++)
      if (actual[i] !== expected_words[i]) begin
        misses++;
        if (first < 0) first = i;
      end
    check(misses == 0, $sformatf("%s (%s): %0d of %0d words differ from %s, first word %0d, expected %04x, actual %04x",
                                 what, over_ethernet ? "Ethernet" : "SDRAM", misses, words, file, first,
                                 first < 0 ? 16'h0 : expected_words[first], first < 0 ? 16'h0 : actual[first]));
  endtask

  function automatic int plant_at(input int port, input int kind);
    return (bad && port == kind) ? 17 + 3 * kind : -1;
  endfunction

  // With measured_only the references are left out and the records are
  // read from the SDRAM model.
  task automatic compare_port(input int port, input bit measured_only = 1'b0);
    string       names [3] = '{"open", "short", "load"};
    bit          sums_over_ethernet = !measured_only && (all_ethernet || port == 5);
    bit          over_ethernet      = !measured_only && (all_ethernet || port % 5 == 0);
    logic [34:0] events [8];
    logic [31:0] addresses [$];
    logic [31:0] words [$];
    logic [31:0] want;
    int          errors;

    for (int s = 0; s < 3 && !measured_only; s++)
      compare_record($sformatf("port %0d %s reference", port, names[s]), $sformatf("eng_p%02d_%s_ref.hex", port, names[s]),
                     (3 * port + s) * 8192, 8192, sums_over_ethernet, plant_at(port, s));
    compare_record($sformatf("port %0d measurement sums", port), $sformatf("eng_p%02d_meas_ref.hex", port),
                   24'h048000 + port * 8192, 8192, sums_over_ethernet, plant_at(port, 3));
    compare_record($sformatf("port %0d Gamma", port), $sformatf("eng_p%02d_gamma.hex", port),
                   24'h060000 + port * 4096, 4096, over_ethernet, plant_at(port, 4));
    compare_record($sformatf("port %0d reflectogram", port), $sformatf("eng_p%02d_r.hex", port),
                   24'h06C000 + port * 4096, 4096, over_ethernet, plant_at(port, 5));

    // result words
    $readmemh($sformatf("%s/eng_p%02d_events.hex", folder, port), events);
    if (bad && port == 6) events[1][15:0] = events[1][15:0] + 1'b1;
    for (int w = 0; w < 20; w++) addresses.push_back(RESULTS + 32'(128 * port + 4 * w));
    host_read_registers(addresses, words, errors);
    check(errors == 0, $sformatf("port %0d result words read, %0d errors", port, errors));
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

  // ================================================================
  // Main sequence
  // ================================================================
  // A bench top that runs its own sequence defines TOP_BENCH_OWN_SEQUENCE.
`ifndef TOP_BENCH_OWN_SEQUENCE
  initial begin
    logic [31:0] value;
    bit          ok;
    string       names [3] = '{"open", "short", "load"};

    #10;
    read_settings();
    read_noise_settings();
    fe0.echo_delay = round_trip_value - 4;
    fe1.echo_delay = round_trip_value - 4;
    fe2.echo_delay = round_trip_value - 4;
    fe1.ppm = -25.0;
    fe2.ppm = 45.0;
    select_echo("open");
    $display("top bench: %s form, n = %0d, settle %0d, round trip %0d", full ? "full" : "short",
             avg_log2_value, settle_value, round_trip_value);

    #1_000_000;
    button_n = 1'b1;
    wait (phy_reset_n);
    #20_000_000;
    progress("board out of reset");
    host.resolve(ok);
    check(ok, "ARP answered");
    progress("ARP answered");
    reg_read(ID, value);
    check(value == 32'h5345_4C54, $sformatf("ID reads 0x%08x", value));
    reg_read(BUILD, value);
    check(value[0] == 1'b0, $sformatf("BUILD 0x%08x shows prototype mode", value));
    wait_register(CLOCK_STATUS, 32'h7F, 32'h7F, 20_000, "board PLL locked, front ends present and ready");

    progress("front ends ready");
    configure();
    load_symbol(symbol, "test symbol");
    progress("test symbol loaded");

    if (noise_full) begin
      noise_full_cases();
      closing();
    end
    if (!full) smoke();

    // references and measurement
    for (int s = 0; s < 3; s++) begin
      start_run(1'b1, s, 12'hFFF);
      finish_run({"store ", names[s]});
      check_round_trip(12'hFFF, {"store ", names[s]});
    end
    wait_register(REF_OPEN, 32'hFFF, 32'hFFF, 100, "open references marked");
    start_run(1'b0, 0, 12'hFFF);
    finish_run("measure");
    check_round_trip(12'hFFF, "measure");
    for (int p = 0; p < 12; p++) compare_port(p);

    // A symbol loaded while front end 2 has no clock reaches its TX copy
    // when the link returns.
    fe2.clock_on = 1'b0;
    wait_register(CLOCK_STATUS, 32'h40, 32'h00, 20_000, "front end 2 not ready without its clock");
    load_symbol(other_symbol, "symbol during the outage");
    fe2.clock_on = 1'b1;
    wait_register(CLOCK_STATUS, 32'h7F, 32'h7F, 20_000, "front end 2 ready after its return");
    start_run(1'b1, 0, 12'hFFF);
    wait_register(SEQ_STATUS, 32'hF0, 32'h20, 20_000, "outage run averaging");
    #60_000_000;
    for (int k = 0; k < 4; k++) begin
      check(fe0.plays(k, other_symbol), $sformatf("port %0d plays the new symbol", k));
      check(fe1.plays(k, other_symbol), $sformatf("port %0d plays the new symbol", 4 + k));
      check(fe2.plays(k, other_symbol), $sformatf("port %0d plays the new symbol after the outage", 8 + k));
    end
    finish_run("store after the outage");

    noise_full_cases();
    closing();
  end
`endif

  // refresh intervals missed in the power-up wait after a memory reset
  int refresh_excused = 0;

  task automatic closing();
    check(sdram.error_total() == refresh_excused,
          $sformatf("SDRAM model timing: %0d violations, %0d of them in the power-up wait after a memory reset",
                    sdram.error_total(), refresh_excused));
    sdram.report();
    $display("top bench: %0d requests, %0d without a reply, %0t ns simulated", host.requests, host.lost,
             $time / 1000);
    finish();
  endtask

  // ================================================================
  // Trace of the core cycle count through a run
  // ================================================================
  localparam logic [31:0] TRACE_CONTROL = 32'h0080;
  localparam logic [31:0] TRACE_SELECT  = 32'h0084;
  localparam logic [31:0] TRACE_STATUS  = 32'h008C;
  localparam logic [31:0] TRACE_WORDS   = 32'h0090;
  localparam int          TRACE_RING    = 24'h080000;

  task automatic trace_begin();
    reg_write(TRACE_SELECT, 32'd0);
    reg_write(TRACE_CONTROL, 32'h1);
  endtask

  // Tap 0 counts core cycles, so a ring without a lost word holds
  // consecutive counts from its first place on.
  task automatic trace_end();
    logic [31:0] status;
    logic [31:0] words;
    logic [15:0] block [$];
    logic [15:0] step_size;
    int          errors;
    int          breaks = 0;
    int          first  = -1;
    int          misses = 0;

    reg_write(TRACE_CONTROL, 32'h0);
    wait_register(TRACE_STATUS, 32'h2, 32'h2, 1000, "trace drained");
    reg_read(TRACE_STATUS, status);
    reg_read(TRACE_WORDS, words);
    $display("%0t ns: trace ended, TRACE_STATUS 0x%08x, TRACE_WORDS %0d", $time / 1000, status, words);
    check((status & 32'hFFFF_001F) == 32'h2,
          $sformatf("trace through the run: TRACE_STATUS 0x%08x, GAP %0b, %0d words lost", status, status[2], status[31:16]));
    check(words > 20_000 && words < 16_252_928, $sformatf("trace through the run: TRACE_WORDS %0d", words));

    for (int k = 1; k < int'(words) && k < 16_252_928; k++) begin
      step_size = (bad && k == 1000) ? 16'd2 : 16'd1;
      if (sdram.peek(TRACE_RING + k) !== sdram.peek(TRACE_RING + k - 1) + step_size) begin
        breaks++;
        if (first < 0) first = k;
      end
    end
    check(breaks == 0, $sformatf("trace ring holds %0d consecutive counts: %0d breaks, first at word %0d (%04x after %04x)",
                                 words, breaks, first, first < 0 ? 16'h0 : sdram.peek(TRACE_RING + first),
                                 first < 0 ? 16'h0 : sdram.peek(TRACE_RING + first - 1)));

    host_read_block(24'(TRACE_RING), 256, block, errors);
    check(errors == 0 && block.size() == 256, $sformatf("trace ring block read, %0d failed items", errors));
    for (int k = 0; k < block.size(); k++) misses += block[k] !== sdram.peek(TRACE_RING + k);
    check(misses == 0, $sformatf("trace ring over Ethernet: %0d of 256 words differ from the SDRAM", misses));
  endtask

  // The short form stores the open references of one port per front end
  // and lane and compares them, one of them over Ethernet, while the
  // trace records the core cycle count.
  task automatic smoke();
    logic [31:0] value;
    for (int i = 0; i < 2048; i += 511) begin
      reg_read(SYMBOL + 32'(4 * i), value);
      check(value == ({{18{symbol[i][13]}}, symbol[i]} ^ 32'(bad && i == 0)),
            $sformatf("symbol word %0d reads 0x%08x", i, value));
    end
    trace_begin();
    start_run(1'b1, 0, 12'h421);
    wait_register(SEQ_STATUS, 32'hF0, 32'h20, 20_000, "store open averaging");
    // Averaging may start right at the boundary where the last link takes
    // its enables, so one more symbol (58 us) is played before the check.
    #60_000_000;
    check(fe0.plays(0, symbol), "port 0 plays the test symbol");
    check(fe1.plays(1, symbol), "port 5 plays the test symbol");
    check(fe2.plays(2, symbol), "port 10 plays the test symbol");
    finish_run("store open on ports 0, 5 and 10");
    check_round_trip(12'h421, "store open");
    wait_register(REF_OPEN, 32'hFFF, 32'h421, 100, "open references marked");
    foreach (smoke_ports[i])
      compare_record($sformatf("port %0d open reference", smoke_ports[i]),
                     $sformatf("eng_p%02d_open_ref.hex", smoke_ports[i]), 3 * smoke_ports[i] * 8192, 8192,
                     smoke_ports[i] == 5, plant_at(smoke_ports[i], 0));
    trace_end();
    noise_smoke();
    closing();
  endtask

  int smoke_ports [3] = '{0, 5, 10};

  initial begin
    longint limit_ns = 2_000_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1000);
    check(1'b0, $sformatf("run did not end within %0d ns", limit_ns));
    finish();
  end

  `include "top_noise.svh"
