// ------------------------------------------------------------------
// tb_postproc.sv - store, calibrate and results through memory
// ------------------------------------------------------------------
module tb_postproc;

  localparam int PORT = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.259 clk = !clk;

  logic        cmd_valid, cmd_ready, cmd_done, cmd_error;
  logic [1:0]  cmd_op, cmd_standard;
  logic [3:0]  cmd_port;
  logic [11:0] avg_rd_en;
  logic [9:0]  avg_rd_tone;
  logic [11:0] avg_rd_valid;
  logic [71:0] avg_rd_data [12];
  logic [4:0]  avg_log2_used [12];
  logic [11:0] avg_overflow;
  logic [11:0] avg_lane_overflow = 12'h000;
  logic        req_valid, req_ready, req_write;
  logic [23:0] req_addr;
  logic [8:0]  req_len;
  logic        wr_valid, wr_ready;
  logic [15:0] wr_data;
  logic        rd_valid, rd_ready;
  logic [15:0] rd_data;
  logic        mem_abort;
  logic [10:0] cfg_round_trip;
  logic [1:0]  cfg_noise_shift = 2'd0;
  logic [6:0]  cfg_den_floor;
  logic [10:0] cfg_search_start, cfg_search_stop;
  logic [7:0]  cfg_merge_distance;
  logic        table_rd_en;
  logic [6:0]  table_rd_addr;
  logic [31:0] table_rd_data;
  logic        result_wr_en;
  logic [3:0]  result_wr_port;
  logic [4:0]  result_wr_index;
  logic [31:0] result_wr_data;

  selt_postproc dut (.*);

  // ----------------------------------------------------------------
  // Averager read ports
  // ----------------------------------------------------------------
  // Every port holds the same sums, and about one read in eight comes
  // back invalid as if it had met a tone.
  logic [71:0] sums [1024];
  logic [1:0]  read_valid [12];
  logic [9:0]  read_tone  [12];

  logic [31:0] chance;

  always @(negedge clk) chance <= $urandom;

  always @(posedge clk)
    for (int p = 0; p < 12; p++) begin
      read_valid[p] <= {read_valid[p][0], avg_rd_en[p] && (chance[2:0] != 0)};
      read_tone[p]  <= avg_rd_tone;
      avg_rd_valid[p] <= read_valid[p][0];
      if (read_valid[p][0]) avg_rd_data[p] <= sums[read_tone[p]];
    end

  // ----------------------------------------------------------------
  // Register file tables and results
  // ----------------------------------------------------------------
  logic [31:0] table_words [128];
  logic [31:0] results [12][20];

  always @(posedge clk) begin
    if (table_rd_en) table_rd_data <= table_words[table_rd_addr];
    if (result_wr_en) results[result_wr_port][result_wr_index] <= result_wr_data;
  end

  // ----------------------------------------------------------------
  // Behavioural memory behind the client port
  // ----------------------------------------------------------------
  localparam int MEMORY_WORDS = 'h80000;

  logic [15:0] memory  [MEMORY_WORDS];
  logic        written [MEMORY_WORDS];
  logic        in_burst;
  logic        burst_write;
  int          burst_addr, burst_left, read_delay, bursts;
  logic        abort_armed;
  int          abort_burst;
  int          abort_after;
  int          words_written;

  always @(posedge clk) begin
    mem_abort <= 1'b0;
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (!in_burst) begin
      if (req_valid && req_ready) begin
        in_burst    <= 1'b1;
        burst_write <= req_write;
        burst_addr  <= int'(req_addr);
        burst_left  <= req_len == 0 ? 512 : int'(req_len);
        read_delay  <= 3 + int'(chance[10:8]);
        bursts      <= bursts + 1;
      end
    end else if (burst_write) begin
      if (wr_valid && wr_ready) begin
        memory[burst_addr]  <= wr_data;
        written[burst_addr] <= 1'b1;
        words_written       <= words_written + 1;
        burst_addr <= burst_addr + 1;
        burst_left <= burst_left - 1;
        if (burst_left == 1) in_burst <= 1'b0;
      end
    end else begin
      if (read_delay != 0) read_delay <= read_delay - 1;
      if (rd_valid && rd_ready) begin
        burst_addr <= burst_addr + 1;
        burst_left <= burst_left - 1;
        if (burst_left == 1) in_burst <= 1'b0;
      end
    end

    // abort a transfer in flight once, as a memory-side reset would
    if (abort_armed && in_burst && bursts >= abort_burst) begin
      if (abort_after == 0) begin
        mem_abort   <= 1'b1;
        in_burst    <= 1'b0;
        abort_armed <= 1'b0;
      end else begin
        abort_after <= abort_after - 1;
      end
    end
  end

  always_comb begin
    req_ready = !in_burst && chance[13:12] != 0;
    wr_ready  = in_burst && burst_write && chance[17:15] != 0;
    rd_valid  = in_burst && !burst_write && read_delay == 0 && chance[21:20] != 0;
    rd_data   = written[burst_addr] ? memory[burst_addr] : 16'hDEAD;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  string vector_dir;
  int    passed, failed;
  int    sums_file, config_file, memory_file, results_file, round_trip_file;
  int    log2_value, overflow_value, value;
  int    region_addr, region_len, region_errors;
  logic [35:0] sum_i, sum_q;
  logic [31:0] expected_results [20];
  logic [31:0] reset_results [20];
  logic [31:0] other_results [20];
  logic [10:0] reset_round_trip, other_round_trip, stored_round_trip;

  task automatic check(input string what, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic command(input logic [1:0] op, input int port_number, input int standard,
                         output logic error);
    int cycles;
    @(negedge clk);
    cmd_valid    = 1'b1;
    cmd_op       = op;
    cmd_port     = 4'(port_number);
    cmd_standard = 2'(standard);
    while (!cmd_ready) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
    cycles = 0;
    foreach (state_cycles[i]) state_cycles[i] = 0;
    while (!cmd_done) begin
      state_cycles[dut.state]++;
      @(negedge clk);
      if (++cycles > 400000) $fatal(1, "command %0d does not finish", op);
    end
    error = cmd_error;
    $display("command %0d port %0d standard %0d: %0d cycles, error %0d", op, port_number,
             standard, cycles, cmd_error);
    if (op == 2'd2 && !cmd_error) show_state_cycles();
  endtask

  // cycles per post-processing state of the last command
  int state_cycles [16];

  function automatic void show_state_cycles();
    string names [11] = '{"IDLE", "STORE", "LOAD_CHUNK", "CALIBRATE", "CALIBRATE_DRAIN", "GAMMA_WRITE",
                          "REFLECTOGRAM", "LENGTH", "RESULTS", "ABORTING", "FINISH"};
    string line = "calibrate states:";
    for (int i = 0; i < 11; i++) line = {line, $sformatf(" %s %0d", names[i], state_cycles[i])};
    $display("%s", line);
  endfunction

  task automatic load_sums(input int standard);
    if ($fscanf(sums_file, "%h %h", log2_value, overflow_value) != 2) $fatal(1, "bad sums header");
    for (int t = 0; t < 1024; t++) begin
      if ($fscanf(sums_file, "%h %h", sum_i, sum_q) != 2) $fatal(1, "bad sums line");
      sums[t] = {sum_i, sum_q};
    end
    for (int p = 0; p < 12; p++) avg_log2_used[p] = 5'(log2_value);
    avg_overflow = overflow_value != 0 ? 12'hFFF : 12'h000;
  endtask

  // sums of one standard, the file read again from its start
  task automatic reload_sums(input int standard);
    void'($rewind(sums_file));
    for (int s = 0; s <= standard; s++) load_sums(s);
  endtask

  // compares the memory image of the next region in the expected file
  task automatic check_region(input string name, input int file = memory_file);
    if ($fscanf(file, "%h %h", region_addr, region_len) != 2) $fatal(1, "bad region");
    region_errors = 0;
    for (int i = 0; i < region_len; i++) begin
      if ($fscanf(file, "%h", value) != 1) $fatal(1, "bad memory word");
      if (!written[region_addr + i] || memory[region_addr + i] != 16'(value)) begin
        if (region_errors < 3)
          $display("  %s word %0d at %h: %h expected %h", name, i, region_addr + i,
                   memory[region_addr + i], value);
        region_errors++;
      end
    end
    check($sformatf("%s record, %0d wrong words", name, region_errors), region_errors == 0);
  endtask

  logic error;
  int   result_errors;

  // twenty result words of the port against a list
  task automatic check_results(input string name, input logic [31:0] expected [20]);
    result_errors = 0;
    for (int i = 0; i < 20; i++)
      if (results[PORT][i] !== expected[i]) begin
        $display("  %s word %0d: %h expected %h", name, i, results[PORT][i], expected[i]);
        result_errors++;
      end
    check(name, result_errors == 0);
  endtask

  // a refused calibration: error, no memory write, flag-only results
  task automatic check_refused(input string name, input logic [31:0] expected [20]);
    int writes_before;
    for (int i = 0; i < 20; i++) results[PORT][i] = 32'hFFFF_FFFF;
    writes_before = words_written;
    command(2'd2, PORT, 0, error);
    check({name, " reports an error"}, error);
    check($sformatf("%s writes no record, %0d words written", name,
                    words_written - writes_before), words_written == writes_before);
    check_results({name, " result words"}, expected);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/dsp/vectors";
    cmd_valid   = 1'b0;
    in_burst    = 1'b0;
    bursts      = 0;
    abort_armed = 1'b0;
    passed      = 0;
    failed      = 0;
    for (int i = 0; i < MEMORY_WORDS; i++) written[i] = 1'b0;

    words_written = 0;

    sums_file       = $fopen({vector_dir, "/postproc_sums.txt"}, "r");
    config_file     = $fopen({vector_dir, "/postproc_config.txt"}, "r");
    memory_file     = $fopen({vector_dir, "/postproc_memory.txt"}, "r");
    results_file    = $fopen({vector_dir, "/postproc_results.txt"}, "r");
    round_trip_file = $fopen({vector_dir, "/postproc_round_trip.txt"}, "r");
    if (sums_file == 0 || config_file == 0 || memory_file == 0 || results_file == 0
        || round_trip_file == 0)
      $fatal(1, "postproc vectors missing in %s", vector_dir);

    if ($fscanf(config_file, "%h %h %h %h %h", value, cfg_search_start, cfg_search_stop,
                cfg_merge_distance, stored_round_trip) != 5)
      $fatal(1, "bad config");
    cfg_den_floor  = 7'(value);
    cfg_round_trip = stored_round_trip;
    for (int i = 0; i < 128; i++)
      if ($fscanf(config_file, "%h", table_words[i]) != 1) $fatal(1, "bad table word");
    for (int i = 0; i < 20; i++)
      if ($fscanf(results_file, "%h", expected_results[i]) != 1) $fatal(1, "bad result word");
    if ($fscanf(round_trip_file, "%h %h", reset_round_trip, other_round_trip) != 2)
      $fatal(1, "bad round-trip header");
    for (int i = 0; i < 20; i++)
      if ($fscanf(round_trip_file, "%h", reset_results[i]) != 1) $fatal(1, "bad result word");
    for (int i = 0; i < 20; i++)
      if ($fscanf(round_trip_file, "%h", other_results[i]) != 1) $fatal(1, "bad result word");

    repeat (4) @(posedge clk);
    check("no command accepted in reset", !cmd_ready);
    @(negedge clk);
    cmd_valid    = 1'b1;
    cmd_op       = 2'd0;
    cmd_port     = 4'(PORT);
    cmd_standard = 2'd0;
    rst_n        = 1'b1;

    // references at n = 16 and the measurement, the first one in the
    // first cycle after reset
    for (int standard = 0; standard < 3; standard++) begin
      load_sums(standard);
      command(2'd0, PORT, standard, error);
      check($sformatf("store reference %0d without error", standard), !error);
    end
    load_sums(3);
    command(2'd1, PORT, 0, error);
    check("store measurement without error", !error);
    abort_burst = bursts + 3;
    abort_after = 100;
    abort_armed = 1'b1;
    command(2'd1, PORT, 0, error);
    check("aborted store reports an error", error);
    command(2'd1, PORT, 0, error);
    check("store measurement again without error", !error);
    check_region("open");
    check_region("short");
    check_region("load");
    check_region("measurement");

    // aborts in a reference read and in the reflectogram write
    abort_burst = bursts + 7;
    abort_after = 40;
    abort_armed = 1'b1;
    command(2'd2, PORT, 0, error);
    check("calibration aborted in a reference read reports an error", error);
    abort_burst = bursts + 64 * 3 + 16 + 5;
    abort_after = 100;
    abort_armed = 1'b1;
    command(2'd2, PORT, 0, error);
    check("calibration aborted in the reflectogram write reports an error", error);
    // core reset in the middle of a calibration
    fork
      command(2'd2, PORT, 0, error);
      begin
        repeat (60000) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        check("no command accepted in reset", !cmd_ready);
        rst_n = 1'b1;
        @(negedge clk);
        cmd_valid = 1'b0;
      end
    join_any
    disable fork;
    check("idle after a reset in mid-calibration", cmd_ready);

    command(2'd2, PORT, 0, error);
    check("calibration without error", !error);
    check_region("Gamma");
    check_region("reflectogram");

    check_results("result words", expected_results);

    // links back at the reset value of L, as after a core reset alone
    cfg_round_trip = reset_round_trip;
    check_refused("calibration at the reset round trip", reset_results);

    // the short reference stored again at another L
    cfg_round_trip = other_round_trip;
    reload_sums(1);
    command(2'd0, PORT, 1, error);
    check("store reference 1 at another round trip without error", !error);
    check_region("short reference at another round trip", round_trip_file);
    cfg_round_trip = stored_round_trip;
    reload_sums(3);
    check_refused("calibration with one reference at another round trip", other_results);

    // recovery once the reference is stored at the current L
    reload_sums(1);
    command(2'd0, PORT, 1, error);
    check("store reference 1 again without error", !error);
    reload_sums(3);
    command(2'd2, PORT, 0, error);
    check("calibration after the store again without error", !error);
    check_results("result words after the store again", expected_results);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "postproc bench failed");
    $finish;
  end

endmodule
