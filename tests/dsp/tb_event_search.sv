// ------------------------------------------------------------------
// tb_event_search.sv - event search against the model
// ------------------------------------------------------------------
module tb_event_search;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.259 clk = !clk;

  logic [10:0]        cfg_search_start, cfg_search_stop;
  logic [7:0]         cfg_merge_distance;
  logic               threshold_rd_en;
  logic [5:0]         threshold_rd_addr;
  logic signed [17:0] threshold_rd_data;
  logic               start, in_valid, in_ready;
  logic signed [17:0] in_sample;
  logic               done;
  logic [7:0]         event_count;
  logic [3:0]         events_found;
  logic [10:0]        event_index     [8];
  logic [15:0]        event_position  [8];
  logic signed [17:0] event_amplitude [8];
  logic               event_polarity  [8];

  selt_event_search dut (.*);

  // threshold table behind a one-cycle read port
  logic [17:0] thresholds [64];

  always_ff @(posedge clk)
    if (threshold_rd_en) threshold_rd_data <= thresholds[threshold_rd_addr];

  string       vector_dir, case_name;
  int          cases_file, case_file;
  int          passed, failed, sent, wait_cycles;
  int          start_value, stop_value, merge_value, count_value, found_value;
  int          index_value, position_value, polarity_value;
  logic [17:0] amplitude_value;
  logic [17:0] samples [2048];

  task automatic check(input string what, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", case_name, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/dsp/vectors";
    start    = 1'b0;
    in_valid = 1'b0;
    passed   = 0;
    failed   = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    cases_file = $fopen({vector_dir, "/events_cases.txt"}, "r");
    if (cases_file == 0) $fatal(1, "no event case list in %s", vector_dir);

    while ($fscanf(cases_file, "%s", case_name) == 1) begin
      case_file = $fopen({vector_dir, "/events_", case_name, ".txt"}, "r");
      if (case_file == 0) $fatal(1, "missing case %s", case_name);
      if ($fscanf(case_file, "%h %h %h", start_value, stop_value, merge_value) != 3)
        $fatal(1, "bad header");
      cfg_merge_distance = 8'(merge_value);
      for (int i = 0; i < 64; i++)
        if ($fscanf(case_file, "%h", thresholds[i]) != 1) $fatal(1, "bad threshold");
      for (int i = 0; i < 2048; i++)
        if ($fscanf(case_file, "%h", samples[i]) != 1) $fatal(1, "bad sample");
      cfg_search_start = 11'(start_value);
      cfg_search_stop  = 11'(stop_value);

      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // stream with random gaps
      sent = 0;
      wait_cycles = 0;
      while (sent < 2048) begin
        in_valid  = ($urandom % 3) != 0;
        in_sample = samples[sent];
        @(posedge clk);
        if (in_valid && in_ready) sent++;
        @(negedge clk);
        if (++wait_cycles > 20000) $fatal(1, "stream stuck at %0d", sent);
      end
      in_valid = 1'b0;
      wait_cycles = 0;
      while (!done) begin
        @(negedge clk);
        if (++wait_cycles > 1000) $fatal(1, "no done");
      end

      if ($fscanf(case_file, "%h %h", count_value, found_value) != 2) $fatal(1, "bad counts");
      check("event count", event_count == 8'(count_value) && events_found == 4'(found_value));
      for (int e = 0; e < 8; e++) begin
        if ($fscanf(case_file, "%h %h %h %h", index_value, position_value, amplitude_value,
                    polarity_value) != 4) $fatal(1, "bad event line");
        if (e < found_value) begin
          check($sformatf("event %0d", e),
                event_index[e] == 11'(index_value) && event_position[e] == 16'(position_value)
                && event_amplitude[e] == amplitude_value
                && event_polarity[e] == 1'(polarity_value));
          if (event_position[e] != 16'(position_value))
            $display("  event %0d: position %h expected %h", e, event_position[e], position_value);
        end
      end
      $fclose(case_file);
      $display("events %s: count %0d, %0d reported", case_name, event_count, events_found);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "event search bench failed");
    $finish;
  end

endmodule
