// ------------------------------------------------------------------
// tb_calibration.sv - calibration tone engine against the model
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_calibration;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.259 clk = !clk;

  logic [6:0]         cfg_den_floor;
  logic [4:0]         open_log2, short_log2, load_log2, meas_log2;
  logic               in_valid;
  logic               in_ready;
  logic [9:0]         in_tone;
  logic [71:0]        in_open, in_short, in_load, in_meas;
  logic               out_valid;
  logic [9:0]         out_tone;
  logic signed [17:0] out_gamma_re, out_gamma_im;
  logic               out_masked, out_num_saturated, out_gamma_saturated;

  selt_calibration dut (.*);

  // ----------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------
  string       vector_dir;
  string       case_name;
  int          cases_file, case_file;
  int          passed, failed, tone_failures;
  int          cycles, max_cycles;
  logic [35:0] value [8];
  logic [17:0] expect_re, expect_im;
  int          expect_masked, expect_num_sat, expect_gamma_sat;
  int          den_floor, log2s [4];

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/dsp/vectors";
    in_valid = 1'b0;
    passed   = 0;
    failed   = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    cases_file = $fopen({vector_dir, "/calibration_cases.txt"}, "r");
    if (cases_file == 0) $fatal(1, "no calibration case list in %s", vector_dir);

    while ($fscanf(cases_file, "%s", case_name) == 1) begin
      case_file = $fopen({vector_dir, "/calibration_", case_name, ".txt"}, "r");
      if (case_file == 0) $fatal(1, "missing case %s", case_name);
      if ($fscanf(case_file, "%h %h %h %h %h", den_floor, log2s[0], log2s[1], log2s[2],
                  log2s[3]) != 5) $fatal(1, "bad header in %s", case_name);
      cfg_den_floor = 7'(den_floor);
      open_log2     = 5'(log2s[0]);
      short_log2    = 5'(log2s[1]);
      load_log2     = 5'(log2s[2]);
      meas_log2     = 5'(log2s[3]);
      tone_failures = 0;
      max_cycles    = 0;

      for (int tone = 0; tone < 1024; tone++) begin
        if ($fscanf(case_file, "%h %h %h %h %h %h %h %h %h %h %d %d %d",
                    value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                    value[7], expect_re, expect_im, expect_masked, expect_num_sat,
                    expect_gamma_sat) != 13) $fatal(1, "bad line %0d in %s", tone, case_name);

        // one tone
        @(negedge clk);
        in_valid = 1'b1;
        in_tone  = 10'(tone);
        in_open  = {value[0], value[1]};
        in_short = {value[2], value[3]};
        in_load  = {value[4], value[5]};
        in_meas  = {value[6], value[7]};
        while (!in_ready) @(negedge clk);
        @(negedge clk);
        in_valid = 1'b0;
        cycles = 1;
        while (!out_valid) begin
          @(negedge clk);
          cycles++;
          if (cycles > 1000) $fatal(1, "no result for tone %0d", tone);
        end
        if (cycles > max_cycles) max_cycles = cycles;

        if (out_tone != 10'(tone) || out_gamma_re != expect_re || out_gamma_im != expect_im
            || out_masked != 1'(expect_masked) || out_num_saturated != 1'(expect_num_sat)
            || out_gamma_saturated != 1'(expect_gamma_sat)) begin
          if (tone_failures < 5)
            $display("%s tone %0d: got %h %h m%0d n%0d g%0d expected %h %h m%0d n%0d g%0d",
                     case_name, tone, out_gamma_re, out_gamma_im, out_masked,
                     out_num_saturated, out_gamma_saturated, expect_re, expect_im,
                     expect_masked, expect_num_sat, expect_gamma_sat);
          tone_failures++;
        end
      end
      $fclose(case_file);

      if (tone_failures == 0) passed++;
      else failed++;
      $display("calibration %s: %0d tone mismatches, at most %0d cycles per tone",
               case_name, tone_failures, max_cycles);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "calibration bench failed");
    $finish;
  end

endmodule
