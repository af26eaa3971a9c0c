// ------------------------------------------------------------------
// fft_tb.sv - transform core testbench against model vectors
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module fft_case #(
  parameter string       NAME       = "lane_real",
  parameter logic [10:0] SCALE_MASK = 11'h0a8,
  parameter bit          REAL_INPUT = 1'b0,
  parameter int          INPUT_W    = 18
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int POINTS       = 2048;
  localparam int MAX_CYCLES   = 40000;
  localparam int MAX_OUTPUTS  = 8 * POINTS;
  localparam int FIRST_DELAY  = 2079;

  logic [47:0] stimulus [MAX_CYCLES];
  logic [43:0] expected [MAX_OUTPUTS];
  string       folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "build/lane/cases";
    for (int i = 0; i < MAX_OUTPUTS; i++) expected[i] = '0;
    $readmemh({folder, "/", NAME, "_stimulus.hex"}, stimulus);
    if ($test$plusargs({"bad_", NAME}))
      $readmemh({folder, "/", NAME, "_expected_bad.hex"}, expected);
    else
      $readmemh({folder, "/", NAME, "_expected.hex"}, expected);
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic               in_valid, in_first, in_flush;
  logic signed [17:0] in_re, in_im;
  logic [1:0]         in_tag;
  logic               out_valid, out_first, out_last, out_overflow;
  logic [10:0]        out_position;
  logic signed [17:0] out_re, out_im;
  logic [1:0]         out_tag;
  logic               busy, overflow;

  selt_fft_sdf #(
    .SCALE_MASK (SCALE_MASK),
    .REAL_INPUT (REAL_INPUT),
    .INPUT_W    (INPUT_W),
    .TAG_W      (2)
  ) dut (.*);

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  int  cycle;
  bit  feeding;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cycle    <= 0;
      feeding  <= 1'b1;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_flush <= 1'b0;
      in_tag   <= '0;
      in_re    <= '0;
      in_im    <= '0;
    end else if (feeding && !stimulus[cycle][44]) begin
      in_valid <= stimulus[cycle][43];
      in_first <= stimulus[cycle][42];
      in_flush <= stimulus[cycle][41];
      in_tag   <= stimulus[cycle][37:36];
      in_re    <= stimulus[cycle][35:18];
      in_im    <= stimulus[cycle][17:0];
      cycle    <= cycle + 1;
    end else begin
      feeding  <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_flush <= 1'b1;
    end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  int  total;
  int  count;
  int  symbol_errors;
  int  reports;
  int  idle;
  bit  sticky_expected;
  int  first_taken;
  int  clock;

  initial begin
    total = 0;
    while (total < MAX_OUTPUTS && expected[total][40]) total += POINTS;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count           <= 0;
      symbol_errors   <= 0;
      passed          <= 0;
      failed          <= 0;
      done            <= 1'b0;
      reports         <= 0;
      idle            <= 0;
      sticky_expected <= 1'b0;
      first_taken     <= -1;
      clock           <= 0;
    end else if (!done) begin
      clock <= clock + 1;
      if (in_valid && in_first && first_taken < 0) first_taken <= clock;

      if (out_valid) begin
        automatic int       position = count % POINTS;
        automatic bit       bad      = 1'b0;
        automatic bit       last     = (position == POINTS - 1);
        automatic int       errors   = symbol_errors;

        if (count >= total) begin
          $display("%s: output %0d beyond the %0d expected", NAME, count, total);
          failed <= failed + 1;
          done   <= 1'b1;
        end else begin
          if (out_re != $signed(expected[count][35:18]) || out_im != $signed(expected[count][17:0]) ||
              out_tag != expected[count][37:36] || out_position != 11'(position) ||
              out_first != (position == 0) || out_last != last ||
              (last && out_overflow != expected[count][39])) bad = 1'b1;
          if (bad && reports < 5) begin
            $display("%s: symbol %0d position %0d got %0d %0d tag %0d pos %0d f%0d l%0d o%0d, expected %0d %0d tag %0d o%0d",
                     NAME, count / POINTS, position, out_re, out_im, out_tag, out_position,
                     out_first, out_last, out_overflow,
                     $signed(expected[count][35:18]), $signed(expected[count][17:0]),
                     expected[count][37:36], expected[count][39]);
            reports <= reports + 1;
          end
          if (bad) errors++;
          if (position == 0 && count == 0)
            if (clock - first_taken == FIRST_DELAY) passed <= passed + 1;
            else begin
              $display("%s: first output %0d cycles after the first sample, expected %0d",
                       NAME, clock - first_taken, FIRST_DELAY);
              failed <= failed + 1;
            end
          if (last) begin
            if (errors == 0) passed <= passed + 1;
            else begin
              $display("%s: symbol %0d has %0d wrong outputs", NAME, count / POINTS, errors);
              failed <= failed + 1;
            end
            errors = 0;
            sticky_expected <= sticky_expected || expected[count][39];
          end
          symbol_errors <= errors;
          count         <= count + 1;
        end
        idle <= 0;
      end else if (!feeding) begin
        idle <= idle + 1;
        if (idle > 3 * POINTS) begin
          if (count != total) begin
            $display("%s: %0d outputs of %0d arrived", NAME, count, total);
            failed <= failed + 1;
          end
          if (overflow != sticky_expected || busy) begin
            $display("%s: sticky overflow %0d busy %0d at the end, expected %0d 0",
                     NAME, overflow, busy, sticky_expected);
            failed <= failed + 1;
          end else passed <= passed + 1;
          done <= 1'b1;
        end
      end
    end

endmodule

module fft_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  localparam int CASES = 6;

  logic done   [CASES];
  int   passed [CASES];
  int   failed [CASES];

  fft_case #(.NAME("lane_real"),    .SCALE_MASK(11'h0a8), .REAL_INPUT(1'b1), .INPUT_W(14))
    lane_real    (.clk, .rst_n, .done(done[0]), .passed(passed[0]), .failed(failed[0]));
  fft_case #(.NAME("lane_complex"), .SCALE_MASK(11'h0a8), .REAL_INPUT(1'b0))
    lane_complex (.clk, .rst_n, .done(done[1]), .passed(passed[1]), .failed(failed[1]));
  fft_case #(.NAME("all_stages"),   .SCALE_MASK(11'h7ff), .REAL_INPUT(1'b0))
    all_stages   (.clk, .rst_n, .done(done[2]), .passed(passed[2]), .failed(failed[2]));
  fft_case #(.NAME("reflectogram"), .SCALE_MASK(selt_pkg::REFLECTOGRAM_SCALE_MASK), .REAL_INPUT(1'b0))
    reflectogram (.clk, .rst_n, .done(done[5]), .passed(passed[5]), .failed(failed[5]));
  fft_case #(.NAME("no_scaling"),   .SCALE_MASK(11'h000), .REAL_INPUT(1'b0))
    no_scaling   (.clk, .rst_n, .done(done[3]), .passed(passed[3]), .failed(failed[3]));
  fft_case #(.NAME("mixed_mask"),   .SCALE_MASK(11'h2d5), .REAL_INPUT(1'b0))
    mixed_mask   (.clk, .rst_n, .done(done[4]), .passed(passed[4]), .failed(failed[4]));

  initial begin
    int pass_total;
    int fail_total;
    bit all_done;

    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    all_done = 1'b0;
    for (int cycle = 0; cycle < 200000 && !all_done; cycle++) begin
      @(posedge clk);
      all_done = 1'b1;
      for (int i = 0; i < CASES; i++) all_done &= done[i];
    end

    pass_total = 0;
    fail_total = 0;
    for (int i = 0; i < CASES; i++) begin
      pass_total += passed[i];
      fail_total += failed[i];
      if (!done[i]) fail_total++;
    end
    if (!all_done) $display("time-out before every case finished");
    $display("fft: %0d passed, %0d failed", pass_total, fail_total);
    $finish;
  end

endmodule
