// ------------------------------------------------------------------
// tb_reflectogram.sv - reflectogram transform against the model
// ------------------------------------------------------------------
module tb_reflectogram;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.259 clk = !clk;

  logic               gamma_wr_en;
  logic [9:0]         gamma_wr_tone;
  logic signed [17:0] gamma_wr_re, gamma_wr_im;
  logic               gamma_rd_en;
  logic [9:0]         gamma_rd_tone;
  logic [35:0]        gamma_rd_data;
  logic               start, stop, busy, overflow;
  logic               out_valid, out_ready;
  logic [10:0]        out_index;
  logic signed [17:0] out_sample;

  selt_reflectogram dut (.*);

  string       vector_dir, case_name;
  int          cases_file, case_file;
  int          passed, failed, received, mismatches, cycles, expect_overflow;
  logic [17:0] gamma_re [1024];
  logic [17:0] gamma_im [1024];
  int          gamma_errors;
  logic [17:0] expected [2048];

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
    gamma_wr_en = 1'b0;
    gamma_rd_en = 1'b0;
    start       = 1'b0;
    stop        = 1'b0;
    out_ready   = 1'b0;
    passed      = 0;
    failed      = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    cases_file = $fopen({vector_dir, "/reflectogram_cases.txt"}, "r");
    if (cases_file == 0) $fatal(1, "no reflectogram case list in %s", vector_dir);

    while ($fscanf(cases_file, "%s", case_name) == 1) begin
      case_file = $fopen({vector_dir, "/reflectogram_", case_name, ".txt"}, "r");
      if (case_file == 0) $fatal(1, "missing case %s", case_name);

      // Gamma in a scrambled tone order
      for (int tone = 0; tone < 1024; tone++)
        if ($fscanf(case_file, "%h %h", gamma_re[tone], gamma_im[tone]) != 2) $fatal(1, "bad gamma");
      for (int i = 0; i < 1024; i++) begin
        @(negedge clk);
        gamma_wr_en   = 1'b1;
        gamma_wr_tone = 10'(i * 37);
        gamma_wr_re   = gamma_re[10'(i * 37)];
        gamma_wr_im   = gamma_im[10'(i * 37)];
      end
      @(negedge clk);
      gamma_wr_en = 1'b0;

      // read back through the store port
      gamma_errors = 0;
      for (int tone = 0; tone < 1024; tone++) begin
        gamma_rd_en   = 1'b1;
        gamma_rd_tone = 10'(tone);
        @(negedge clk);
        gamma_rd_en = 1'b0;
        if (gamma_rd_data != {gamma_re[tone], gamma_im[tone]}) gamma_errors++;
      end
      check("Gamma store read-back", gamma_errors == 0);
      for (int i = 0; i < 2048; i++)
        if ($fscanf(case_file, "%h", expected[i]) != 1) $fatal(1, "bad sample");
      if ($fscanf(case_file, "%d", expect_overflow) != 1) $fatal(1, "bad overflow");
      $fclose(case_file);

      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      received   = 0;
      mismatches = 0;
      cycles     = 0;
      while (received < 2048) begin
        out_ready = ($urandom % 4) != 0;
        @(posedge clk);
        if (out_valid && out_ready) begin
          if (out_index != 11'(received)) $fatal(1, "index %0d at %0d", out_index, received);
          if (out_sample != expected[received]) begin
            if (mismatches < 4)
              $display("  r[%0d] = %h expected %h", received, out_sample, expected[received]);
            mismatches++;
          end
          received++;
        end
        @(negedge clk);
        if (++cycles > 20000) $fatal(1, "stuck at sample %0d", received);
      end
      out_ready = 1'b0;
      @(negedge clk);
      check("samples bit for bit", mismatches == 0);
      check("overflow flag", overflow == 1'(expect_overflow));
      check("idle after the last sample", !busy);
      $display("reflectogram %s: %0d mismatches, overflow %0d, %0d cycles", case_name,
               mismatches, overflow, cycles);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "reflectogram bench failed");
    $finish;
  end

endmodule
