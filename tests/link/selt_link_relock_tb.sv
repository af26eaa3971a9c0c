// ------------------------------------------------------------------
// selt_link_relock_tb.sv - repeated relock at random phases
// ------------------------------------------------------------------
module selt_link_relock_tb;

  `include "selt_link_bench.svh"

  int  runs            = 50;
  int  base_latency [4];
  int  base_phase;
  real base_offset;
  int  phase_histogram [16];
  bit  bad_skew;

  initial begin
    real offset;
    void'($value$plusargs("runs=%d", runs));
    bad_skew = $test$plusargs("bad_skew");

    // first lock
    expected_round_trip = 40;
    #(100_000);
    core_rst_n = 1'b1;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    wait_ready(1'b1, 600, "first lock reaches ready");
    measure(64, 4'hF);
    for (int p = 0; p < 4; p++) begin
      base_latency[p] = latency[p];
      check(latency[p] >= 0 && latency_runs[p] == 0 && bad_count[p] == 0 && zero_count[p] == 0,
            $sformatf("port %0d captures a clean echo on the first lock", p));
      check(latency[p] - fe.echo_delay[p] == base_latency[0] - fe.echo_delay[0],
            $sformatf("port %0d link latency equals port 0", p));
    end
    pipeline_report();
    base_phase = int'(dut.datapath.trained_phase);
    frame_offset(base_offset);
    $display("first lock: latency %0d %0d %0d %0d samples, phase %0d, frame offset %0.0f ps",
             base_latency[0], base_latency[1], base_latency[2], base_latency[3], base_phase,
             base_offset);

    // relocks
    for (int run = 1; run <= runs; run++) begin
      real difference;
      for (int p = 0; p < 4; p++)
        fe.data_skew_ps[p] = 500.0 + real'(int'($urandom % 601) - 300);
      if (bad_skew && run == runs / 2) fe.data_skew_ps[2] = 500.0 + 5000.0;
      outage(2000 + int'($urandom % 4000));
      wait_ready(1'b0, 50, $sformatf("run %0d: link drops ready on clock loss", run));
      repeat (2000) if (!link_status[6]) @(posedge core_clk);
      check(link_status[6] && link_status[7], $sformatf("run %0d: lost flags set", run));
      wait_ready(1'b1, 600, $sformatf("run %0d: link returns to ready", run));
      measure(32, 4'hF);
      for (int p = 0; p < 4; p++)
        check(latency[p] == base_latency[p] && latency_runs[p] == 0 && bad_count[p] == 0,
              $sformatf("run %0d port %0d: latency %0d (%0d changes, %0d bad) against %0d",
                        run, p, latency[p], latency_runs[p], bad_count[p], base_latency[p]));
      frame_offset(offset);
      difference = offset - base_offset;
      if (difference > fe.slot_ps / 2.0)  difference = difference - fe.slot_ps;
      if (difference < -fe.slot_ps / 2.0) difference = difference + fe.slot_ps;
      check(difference < fe.bit_ps / 2.0 && difference > -fe.bit_ps / 2.0,
            $sformatf("run %0d: frame offset %0.0f ps within half a bit of the first lock", run,
                      offset));
      phase_histogram[int'(dut.datapath.trained_phase)]++;
    end

    $display("trained phase histogram (steps of 253 ps):");
    for (int i = 0; i < 16; i++)
      if (phase_histogram[i] != 0) $display("  phase %2d: %0d", i, phase_histogram[i]);
    #(150_000_000);
    for (int p = 0; p < 4; p++)
      $display("port %0d bridge: %0d good slots, %0d mixed, %0d garbled, %0d cut by a reset", p,
               slots_good[p], slots_mixed[p], slots_garbled[p], slots_cut[p]);
    for (int p = 0; p < 4; p++)
      check(slots_mixed[p] == 0 && slots_garbled[p] == 0 && slots_good[p] > 0,
            $sformatf("port %0d bridge: %0d good slots, %0d mixed, %0d garbled, %0d cut by a reset",
                      p, slots_good[p], slots_mixed[p], slots_garbled[p], slots_cut[p]));
    $display("echo retiming margin %0.0f to %0.0f ps of %0.0f", fe.margin_min, fe.margin_max,
             fe.slot_ps);
    finish();
  end

endmodule
