// ------------------------------------------------------------------
// selt_link_train_tb.sv - TRAIN_LOG2 changes while the link trains
// ------------------------------------------------------------------
module selt_link_train_tb;

  `include "selt_link_bench.svh"

  // ------------------------------------------------------------------
  // Forced TRAIN_LOG2
  // ------------------------------------------------------------------
  // The shared harness ties TRAIN_LOG2 to 4, so it is forced here. A
  // change moves some bits lead_cycles feN_sclk cycles ahead of the rest,
  // so a link that passes the bits on one by one sees a value that was
  // never written (15 or 0 between 7 and 8).
  logic [3:0] train_log2_value = 4'd7;
  bit         written [16];
  int         lead_cycles = 4;

  initial begin
    force dut.cfg_train_log2 = train_log2_value;
    written[7] = 1'b1;
  end

  task automatic change_train_log2(input logic [3:0] value, input logic [3:0] first);
    written[value] = 1'b1;
    @(negedge fe_sclk);
    train_log2_value = (train_log2_value & ~first) | (value & first);
    repeat (lead_cycles) @(negedge fe_sclk);
    train_log2_value = value;
  endtask

  // ------------------------------------------------------------------
  // Value in the datapath
  // ------------------------------------------------------------------
  // Read at the falling edge of feN_sclk. The two flops that bring the
  // setting into feN_sclk may still hold their reset value in the first
  // two cycles after the release, so the value must be constant from the
  // third cycle on, until the link clock domain is reset again.
  int         released_cycles;
  bit         used_known;
  logic [3:0] used_value;
  int         used_cycles;
  int         used_changes;
  int         used_unwritten;

  always @(negedge fe_sclk or negedge fe_sclk_rst_n)
    if (!fe_sclk_rst_n) begin
      released_cycles = 0;
      used_known      = 1'b0;
    end else begin
      logic [3:0] value;
      released_cycles++;
      value = dut.datapath.train_log2;
      if (released_cycles > 2) begin
        used_cycles++;
        if (!written[value]) begin
          used_unwritten++;
          if (used_unwritten <= 3)
            $display("%0t ns: datapath TRAIN_LOG2 %0d was never written", $time / 1000, value);
        end
        if (used_known && value != used_value) begin
          used_changes++;
          if (used_changes <= 3)
            $display("%0t ns: datapath TRAIN_LOG2 %0d -> %0d, %0d cycles after the release",
                     $time / 1000, used_value, value, released_cycles);
        end
        used_known = 1'b1;
        used_value = value;
      end
    end

  // ------------------------------------------------------------------
  // Phase training and alignment dwells
  // ------------------------------------------------------------------
  // Every phase step and every alignment check observes 2 * 2^TRAIN_LOG2
  // frames after a first frame that only sets the previous word, so it
  // lasts 2 * 2^TRAIN_LOG2 + 1 cycles.
  int expected_log2 = 7;
  int dwell_length;
  int dwells;
  int dwells_off;

  always @(negedge fe_sclk or negedge fe_sclk_rst_n)
    if (!fe_sclk_rst_n) begin
      dwell_length = 0;
    end else if (dut.datapath.state.name() == "TRAIN_OBSERVE" ||
                 dut.datapath.state.name() == "ALIGN_CHECK") begin
      dwell_length++;
    end else if (dwell_length != 0) begin
      dwells++;
      if (dwell_length != (2 << expected_log2) + 1) begin
        dwells_off++;
        if (dwells_off <= 3)
          $display("%0t ns: dwell of %0d cycles, %0d expected at TRAIN_LOG2 %0d", $time / 1000,
                   dwell_length, (2 << expected_log2) + 1, expected_log2);
      end
      dwell_length = 0;
    end

  // ------------------------------------------------------------------
  // Lane scan length
  // ------------------------------------------------------------------
  // 64 observed taps of 8 + 2N + 2 cycles, 63 steps of 8 and at most
  // 4 x 126 cycles of final moves, N = 2^L and L being TRAIN_LOG2 limited
  // to 6 to 10. Only a scan that ends at its first pass (two loads of
  // tap 0) is timed.
  int scan_cycles;
  int scan_loads;
  int scans_timed;
  int scans_off;
  int scan_last;

  always @(posedge fe_sclk)
    if (dut.datapath.lanes.start && !dut.datapath.lanes.done && !dut.datapath.lanes.failed)
      scan_cycles++;
    else
      scan_cycles = 0;

  always @(negedge dut.delay_load_n[0]) if (dut.datapath.lanes.start) scan_loads++;
  always @(negedge dut.datapath.lanes.start) scan_loads = 0;

  always @(posedge dut.datapath.lanes.done) begin
    int dwell_log2;
    int least;
    int most;
    dwell_log2 = expected_log2 < 6 ? 6 : expected_log2 > 10 ? 10 : expected_log2;
    least      = 64 * (8 + 2 * (1 << dwell_log2) + 2) + 63 * 8;
    most       = least + 4 * 126 + 16;
    if (scan_loads == 2) begin
      scans_timed++;
      scan_last = scan_cycles;
      if (scan_cycles < least || scan_cycles > most) begin
        scans_off++;
        $display("%0t ns: lane scan of %0d cycles, %0d to %0d expected at TRAIN_LOG2 %0d",
                 $time / 1000, scan_cycles, least, most, expected_log2);
      end
    end
    scan_loads = 0;
  end

  // ------------------------------------------------------------------
  // Bring-up bookkeeping
  // ------------------------------------------------------------------
  // A section runs from the loss that starts a bring-up to the next one,
  // so it covers the training and the ready link after it.
  task automatic start_section(input int value);
    expected_log2  = value;
    used_cycles    = 0;
    used_changes   = 0;
    used_unwritten = 0;
    dwells         = 0;
    dwells_off     = 0;
    scans_timed    = 0;
    scans_off      = 0;
    scan_last      = 0;
  endtask

  task automatic end_section(input string what);
    $display("%s: datapath TRAIN_LOG2 %0d, %0d dwells, lane scan of %0d cycles", what, used_value,
             dwells, scan_last);
    check(used_cycles > 0 && used_changes == 0,
          $sformatf("%s: datapath TRAIN_LOG2 changed %0d times in %0d cycles out of reset", what,
                    used_changes, used_cycles));
    check(used_unwritten == 0,
          $sformatf("%s: datapath TRAIN_LOG2 held an unwritten value in %0d cycles", what,
                    used_unwritten));
    check(used_known && int'(used_value) == expected_log2,
          $sformatf("%s: datapath TRAIN_LOG2 %0d, %0d expected", what, used_value, expected_log2));
    check(dwells >= 9 && dwells_off == 0,
          $sformatf("%s: %0d of %0d phase and alignment dwells not 2 * 2^%0d frames", what,
                    dwells_off, dwells, expected_log2));
    check(scans_timed == 1 && scans_off == 0,
          $sformatf("%s: %0d of %0d lane scans off the length at TRAIN_LOG2 %0d", what, scans_off,
                    scans_timed, expected_log2));
  endtask

  // the change must meet the link in the step named
  task automatic check_training(input string what, input bit in_step);
    check(fe_sclk_rst_n && !link_ready && in_step, $sformatf("%s: link training at the change", what));
  endtask

  task automatic check_echo(input string what);
    measure(64, 4'hF);
    for (int p = 0; p < 4; p++)
      check(latency[p] >= 0 && latency_runs[p] == 0 && bad_count[p] == 0 && zero_count[p] == 0,
            $sformatf("%s: port %0d captures a clean echo", what, p));
  endtask

  task automatic relock(input string what);
    outage(3000);
    wait_ready(1'b0, 50, {what, ": ready drops"});
    wait (fe_sclk_rst_n === 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    int ready_us;
    ready_us = 1500;
    void'($value$plusargs("lead_cycles=%d", lead_cycles));
    void'($value$plusargs("ready_us=%d", ready_us));
    expected_round_trip = 40;

    // first bring-up at 7, changed to 8 in the phase sweep
    start_section(7);
    #(100_000);
    core_rst_n = 1'b1;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    wait (fe_sclk_rst_n === 1'b1 && dut.datapath.phase_index == 3'd3);
    repeat (100) @(negedge fe_sclk);
    check_training("first bring-up", !dut.datapath.trained);
    change_train_log2(4'd8, 4'b1000);
    wait_ready(1'b1, ready_us, "first bring-up: ready");
    check_echo("first bring-up");
    end_section("first bring-up at 7");

    // relock takes 8, changed back to 7 in the lane scan
    start_section(8);
    relock("relock at 8");
    wait (dut.datapath.lanes.start === 1'b1);
    repeat (3000) @(negedge fe_sclk);
    check_training("relock at 8", dut.datapath.lanes.start && !dut.datapath.lanes.done);
    change_train_log2(4'd7, 4'b1000);
    wait_ready(1'b1, ready_us, "relock at 8: ready");
    check_echo("relock at 8");
    end_section("relock at 8");

    // relock takes 7, changed to 8 in alignment with bits 2 to 0 first
    start_section(7);
    relock("relock at 7");
    wait (dut.datapath.trained === 1'b1);
    repeat (200) @(negedge fe_sclk);
    check_training("relock at 7", dut.datapath.trained && !dut.datapath.aligned);
    change_train_log2(4'd8, 4'b0111);
    wait_ready(1'b1, ready_us, "relock at 7: ready");
    check_echo("relock at 7");
    end_section("relock at 7");

    // the last change is taken at the next lock
    start_section(8);
    relock("relock at 8 again");
    wait_ready(1'b1, ready_us, "relock at 8 again: ready");
    check_echo("relock at 8 again");
    end_section("relock at 8 again");
    finish();
  end

endmodule
