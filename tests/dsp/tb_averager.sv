// ------------------------------------------------------------------
// tb_averager.sv - averager tone streams against the model
// ------------------------------------------------------------------
module tb_averager;

  localparam int PORT     = 5;
  localparam int NARROW_W       = 22;
  localparam int NARROW_POWER_W = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.259 clk = !clk;

  logic               tone_valid;
  logic [3:0]         tone_port;
  logic [9:0]         tone_index;
  logic signed [17:0] tone_i, tone_q;
  logic               tone_first, tone_last;
  logic [34:0]        tone_power = '0;
  logic               avg_start, avg_abort;
  logic               avg_mode = 1'b0;
  logic [7:0]         avg_settle;
  logic [4:0]         avg_log2;
  logic               rd_en;
  logic [9:0]         rd_tone;

  logic               wide_busy, wide_done, wide_overflow, wide_rd_valid;
  logic [4:0]         wide_log2_used;
  logic [71:0]        wide_rd_data;
  logic               narrow_busy, narrow_done, narrow_overflow, narrow_rd_valid;
  logic [4:0]         narrow_log2_used;
  logic [2*NARROW_W-1:0] narrow_rd_data;

  selt_averager #(.PORT(PORT)) wide (
    .clk, .rst_n, .tone_valid, .tone_port, .tone_index, .tone_i, .tone_q, .tone_first,
    .tone_last, .tone_overflow (1'b0), .tone_power, .avg_start, .avg_mode, .avg_settle, .avg_log2, .avg_abort,
    .avg_busy      (wide_busy),
    .avg_done      (wide_done),
    .avg_overflow  (wide_overflow),
    .avg_log2_used (wide_log2_used),
    .rd_en, .rd_tone,
    .rd_valid      (wide_rd_valid),
    .rd_data       (wide_rd_data)
  );

  selt_averager #(.PORT(PORT), .SUM_W(NARROW_W), .POWER_W(NARROW_POWER_W)) narrow (
    .clk, .rst_n, .tone_valid, .tone_port, .tone_index, .tone_i, .tone_q, .tone_first,
    .tone_last, .tone_overflow (1'b0), .tone_power, .avg_start, .avg_mode, .avg_settle, .avg_log2, .avg_abort,
    .avg_busy      (narrow_busy),
    .avg_done      (narrow_done),
    .avg_overflow  (narrow_overflow),
    .avg_log2_used (narrow_log2_used),
    .rd_en, .rd_tone,
    .rd_valid      (narrow_rd_valid),
    .rd_data       (narrow_rd_data)
  );

  // ----------------------------------------------------------------
  // Stream player
  // ----------------------------------------------------------------
  string vector_dir;
  string case_name;
  string file_name;
  string command;
  int    cases_file, stream_file, expected_file;
  int    passed, failed, mismatches;
  int    settle_value, log2_value;
  int    port_value, index_value, first_value, last_value;
  int    collisions, served;
  logic [17:0] i_value, q_value;
  logic [35:0] expect_wide_i, expect_wide_q, expect_narrow_i, expect_narrow_q;
  int    expect_wide_overflow, expect_narrow_overflow;

  task automatic idle_inputs();
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_last  = 1'b0;
    avg_start  = 1'b0;
    avg_abort  = 1'b0;
  endtask

  task automatic check(input string what, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", case_name, what);
    end
  endtask

  // The read port is exercised during accumulation too: a read that meets
  // an accepted tone must come back with rd_valid low.
  logic [1:0] read_expect;

  always_ff @(posedge clk) begin
    read_expect <= rst_n ? {read_expect[0], rd_en && !wide.take_tone} : 2'b00;
  end

  // One case from its stream and expected files. With reset_first set, the
  // core reset is pulsed in mid-stream and avg_start falls in the first
  // cycle after it.
  task automatic run_case(input logic reset_first);
    stream_file   = $fopen({vector_dir, "/averager_", file_name, "_stream.txt"}, "r");
    expected_file = $fopen({vector_dir, "/averager_", file_name, "_expected.txt"}, "r");
    if (stream_file == 0 || expected_file == 0) $fatal(1, "missing files for %s", case_name);
    collisions = 0;
    served     = 0;

    // play the stream, with a read every fourth cycle
    forever begin
      if ($fscanf(stream_file, "%s", command) != 1) $fatal(1, "stream %s ends early", case_name);
      @(negedge clk);
      idle_inputs();
      rd_en   = ($urandom % 4) == 0;
      rd_tone = 10'($urandom);
      if (command == "E") break;
      if (command == "S") begin
        if ($fscanf(stream_file, "%h %h", settle_value, log2_value) != 2)
          $fatal(1, "bad start line in %s", case_name);
        if (reset_first) begin
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          check("reset clears busy, done and overflow",
                !wide_busy && !wide_done && !narrow_overflow && !wide_rd_valid);
          rst_n = 1'b1;
        end
        avg_start  = 1'b1;
        avg_settle = 8'(settle_value);
        avg_log2   = 5'(log2_value);
      end else if (command == "T") begin
        if ($fscanf(stream_file, "%h %h %h %h %h %h", port_value, index_value, i_value, q_value,
                    first_value, last_value) != 6) $fatal(1, "bad tone line in %s", case_name);
        tone_valid = 1'b1;
        tone_port  = 4'(port_value);
        tone_index = 10'(index_value);
        tone_i     = i_value;
        tone_q     = q_value;
        tone_first = 1'(first_value);
        tone_last  = 1'(last_value);
      end
    end
    @(negedge clk);
    rd_en = 1'b0;
    repeat (4) @(negedge clk);
    $fclose(stream_file);

    check("done after the stream", wide_done && narrow_done && !wide_busy && !narrow_busy);

    // read back every tone
    mismatches = 0;
    for (int tone = 0; tone < 1024; tone++) begin
      if ($fscanf(expected_file, "%h %h %h %h", expect_wide_i, expect_wide_q, expect_narrow_i,
                  expect_narrow_q) != 4) $fatal(1, "bad expected line in %s", case_name);
      @(negedge clk);
      rd_en   = 1'b1;
      rd_tone = 10'(tone);
      @(negedge clk);
      rd_en = 1'b0;
      @(negedge clk);
      if (!wide_rd_valid || !narrow_rd_valid
          || wide_rd_data != {expect_wide_i, expect_wide_q}
          || narrow_rd_data != {expect_narrow_i[NARROW_W-1:0], expect_narrow_q[NARROW_W-1:0]}) begin
        if (mismatches < 4)
          $display("%s tone %0d: got %h / %h expected %h %h / %h %h", case_name, tone,
                   wide_rd_data, narrow_rd_data, expect_wide_i, expect_wide_q,
                   expect_narrow_i, expect_narrow_q);
        mismatches++;
      end
    end
    if ($fscanf(expected_file, "%h %h", expect_wide_overflow, expect_narrow_overflow) != 2)
      $fatal(1, "no overflow line in %s", case_name);
    $fclose(expected_file);

    check("sums bit for bit", mismatches == 0);
    check("overflow flags", wide_overflow == 1'(expect_wide_overflow)
                            && narrow_overflow == 1'(expect_narrow_overflow));
    $display("averager %s: %0d sum mismatches, overflow %0d/%0d", case_name, mismatches,
             wide_overflow, narrow_overflow);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/dsp/vectors";
    idle_inputs();
    rd_en    = 1'b0;
    rd_tone  = '0;
    passed   = 0;
    failed   = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    cases_file = $fopen({vector_dir, "/averager_cases.txt"}, "r");
    if (cases_file == 0) $fatal(1, "no averager case list in %s", vector_dir);

    while ($fscanf(cases_file, "%s", case_name) == 1) begin
      file_name = case_name;
      run_case(1'b0);
    end

    // the last case again, with a reset just before its start
    case_name = {case_name, " after reset"};
    run_case(1'b1);

    // abort in mid-accumulation
    @(negedge clk);
    avg_start  = 1'b1;
    avg_settle = 8'd0;
    avg_log2   = 5'd3;
    @(negedge clk);
    idle_inputs();
    for (int t = 0; t < 100; t++) begin
      @(negedge clk);
      tone_valid = 1'b1;
      tone_port  = 4'(PORT);
      tone_index = 10'(t);
      tone_first = t == 0;
    end
    @(negedge clk);
    idle_inputs();
    avg_abort = 1'b1;
    @(negedge clk);
    idle_inputs();
    @(negedge clk);
    case_name = "abort";
    check("abort drops busy and done", !wide_busy && !wide_done);

    // read collisions seen during the cases
    case_name = "read port";
    check("reads during accumulation", read_collisions_ok);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "averager bench failed");
    $finish;
  end

  // rd_valid must follow the collision rule on every read
  logic read_collisions_ok = 1'b1;

  always_ff @(posedge clk)
    if (rst_n && wide_rd_valid != read_expect[1]) read_collisions_ok <= 1'b0;

endmodule
