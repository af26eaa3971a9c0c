// ------------------------------------------------------------------
// selt_link_settings_tb.sv - settings across relocks and core resets
// ------------------------------------------------------------------
module selt_link_settings_tb;

  `include "selt_link_bench.svh"

  int  base_latency [4];
  bit  bad_expect;

  // one symbol and a handshake, so a change has reached a symbol boundary
  task automatic settle();
    #(70_000_000);
  endtask

  // ports in tx_mask echo s[k] at the base latency, other captured ports
  // see silence, ports outside rx_mask capture nothing
  task automatic expect_capture(input string what, input int tx_mask, input int rx_mask);
    measure(32, rx_mask);
    for (int p = 0; p < 4; p++)
      if (!rx_mask[p])
        check(sample_count[p] == 0, $sformatf("%s: port %0d captures nothing", what, p));
      else if (tx_mask[p])
        check(latency[p] == base_latency[p] && latency_runs[p] == 0 && bad_count[p] == 0 &&
              zero_count[p] == 0,
              $sformatf("%s: port %0d latency %0d (%0d changes, %0d bad, %0d silent) against %0d",
                        what, p, latency[p], latency_runs[p], bad_count[p], zero_count[p],
                        base_latency[p]));
      else
        check(zero_count[p] == sample_count[p] && sample_count[p] > 0,
              $sformatf("%s: port %0d is silent", what, p));
  endtask

  task automatic relock(input string what);
    outage(3000);
    wait_ready(1'b0, 50, {what, ": ready drops"});
    wait_ready(1'b1, 600, {what, ": ready returns"});
  endtask

  initial begin
    bad_expect = $test$plusargs("bad_expect");

    // bring-up and reference latency
    #(100_000);
    core_rst_n = 1'b1;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    expected_round_trip = 40;
    wait_ready(1'b1, 600, "first lock reaches ready");
    measure(64, 4'hF);
    for (int p = 0; p < 4; p++) base_latency[p] = latency[p];
    if (bad_expect) base_latency[1] = base_latency[1] + 1;
    $display("reference latency %0d %0d %0d %0d samples", base_latency[0], base_latency[1],
             base_latency[2], base_latency[3]);
    expect_capture("reference", 4'hF, 4'hF);

    // odd number of changes, then a relock
    write_settings(137, 4'hF, 4'hF, 1'b0);
    write_settings(300, 4'hF, 4'hF, 1'b0);
    write_settings(137, 4'hF, 4'hF, 1'b0);
    expected_round_trip = 137;
    settle();
    expect_capture("three changes", 4'hF, 4'hF);
    relock("relock after three changes");
    expect_capture("relock after three changes", 4'hF, 4'hF);

    // even number of changes (L, then the mode), then a relock
    write_settings(251, 4'hF, 4'hF, 1'b0);
    write_settings(251, 4'hF, 4'hF, 1'b1);
    expected_round_trip = 251;
    settle();
    expect_capture("two changes", 4'hF, 4'hF);
    relock("relock after two changes");
    expect_capture("relock after two changes", 4'hF, 4'hF);
    check(dut.datapath.active.silicon_mode == 1'b1, "relock after two changes: mode kept");

    // settings written while the front end has no clock
    fe.clock_on = 1'b0;
    wait_ready(1'b0, 50, "outage: ready drops");
    #(2_000_000);
    write_settings(77, 4'b1011, 4'b0111, 1'b0);
    expected_round_trip = 77;
    #(2_000_000);
    fe.clock_on = 1'b1;
    wait_ready(1'b1, 600, "outage: ready returns");
    expect_capture("settings written during the outage", 4'b1011, 4'b0111);
    check(dut.datapath.active.silicon_mode == 1'b0, "outage: mode written during the outage");

    // a second outage and a core reset, each in the middle of a bring-up
    write_settings(90, 4'hF, 4'hF, 1'b0);
    expected_round_trip = 90;
    outage(3000);
    wait_ready(1'b0, 50, "outage in bring-up: ready drops");
    wait (txcopy_refill_req);
    #(10_000_000);
    outage(2000);
    wait_ready(1'b1, 600, "outage in bring-up: ready returns");
    expect_capture("outage in bring-up", 4'hF, 4'hF);
    outage(3000);
    wait (txcopy_refill_req);
    #(10_000_000);
    core_reset(300);
    write_settings(90, 4'hF, 4'hF, 1'b0);
    wait_ready(1'b1, 600, "core reset in bring-up: ready returns");
    expect_capture("core reset in bring-up", 4'hF, 4'hF);

    // core reset alone
    write_settings(60, 4'hF, 4'hF, 1'b0);
    expected_round_trip = 60;
    settle();
    expect_capture("before the core reset", 4'hF, 4'hF);
    core_reset(300);
    wait_ready(1'b0, 5, "core reset: ready drops");
    wait_ready(1'b1, 600, "core reset: ready returns");
    check(dut.datapath.active.tx_enable == 4'h0 && dut.datapath.active.round_trip == 11'd0,
          "core reset: link takes the reset settings");
    #(2_000_000);
    check(fe.tx_latest[0] == 14'h0 && fe.tx_latest[1] == 14'h0 && fe.tx_latest[2] == 14'h0 &&
          fe.tx_latest[3] == 14'h0, "core reset: transmitters are silent");
    write_settings(60, 4'hF, 4'hF, 1'b0);
    settle();
    expect_capture("after the core reset", 4'hF, 4'hF);

    // settings change under windows here, so only garbled slots fail
    #(150_000_000);
    for (int p = 0; p < 4; p++)
      $display("port %0d bridge: %0d good slots, %0d mixed, %0d garbled, %0d cut by a reset", p,
               slots_good[p], slots_mixed[p], slots_garbled[p], slots_cut[p]);
    for (int p = 0; p < 4; p++)
      check(slots_garbled[p] == 0 && slots_good[p] + slots_mixed[p] > 0,
            $sformatf("port %0d bridge: %0d good slots, %0d mixed, %0d garbled, %0d cut by a reset",
                      p, slots_good[p], slots_mixed[p], slots_garbled[p], slots_cut[p]));
    finish();
  end

endmodule
