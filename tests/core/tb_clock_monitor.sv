// ------------------------------------------------------------------
// tb_clock_monitor.sv - front-end clock loss and supervision
// ------------------------------------------------------------------
`timescale 1ns/1ps
module tb_clock_monitor;

  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] fe_sclk = '0;
  logic [2:0] link_trained = 3'b111;
  logic [2:0] link_ready = '0;
  logic [2:0] clock_present, fe_hold, fe_running, fe_lost;
  logic [7:0] relock_count [3];
  logic [2:0] watchdog_cause [3];

  bit         fe1_running = 1'b1;
  int         passed = 0;
  int         failed = 0;
  bit [2:0]   hold_seen = '0;

  // clocks: 54 MHz core, front end 2 at 60 MHz (out of range)
  always #9.259 core_clk = ~core_clk;
  always #7.077 fe_sclk[0] = ~fe_sclk[0];
  always #7.077 if (fe1_running) fe_sclk[1] = ~fe_sclk[1];
  always #8.333 fe_sclk[2] = ~fe_sclk[2];

  selt_clock_monitor dut (
    .core_clk, .rst_n, .pll_locked (1'b1),
    .fe_sclk, .fe_sclk_rst_n (3'b111),
    .link_trained, .link_ready,
    .clock_present, .fe_hold, .fe_running, .fe_lost, .relock_count, .watchdog_cause
  );

  always @(posedge core_clk) hold_seen <= hold_seen | fe_hold;

  // cause in the first cycle of each hold, and any cause outside it
  logic [2:0] hold_last = '0;
  logic [2:0] cause_at_hold [3] = '{3'd0, 3'd0, 3'd0};
  int         stray_causes = 0;

  always @(posedge core_clk) begin
    for (int f = 0; f < 3; f++) begin
      if (fe_hold[f] && !hold_last[f]) cause_at_hold[f] <= watchdog_cause[f];
      else if (watchdog_cause[f] != '0) stray_causes <= stray_causes + 1;
    end
    hold_last <= fe_hold;
  end

  task automatic check(input string name, input bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  initial begin
    #100 rst_n = 1'b1;

    // four windows of 303 us each
    #1300us;
    check("front end 0 present", clock_present[0]);
    check("front end 1 present", clock_present[1]);
    check("front end 2 out of range", !clock_present[2]);
    check("no hold while running", hold_seen == '0);

    // links come up, front end 1 then loses its clock
    link_ready = 3'b011;
    #20us;
    check("relock counted", relock_count[0] == 8'd1 && relock_count[1] == 8'd1);
    fe1_running = 1'b0;
    #1000us;
    check("front end 1 lost", !clock_present[1]);
    check("front end 1 held in reset", hold_seen[1]);
    check("front end 1 reset reported as a clock loss", cause_at_hold[1] == 3'd1);
    check("front end 0 left alone", !hold_seen[0]);

    // front end 0 drops ready with its clock present and stays down for
    // the stall time of 2^22 core cycles
    link_ready[0] = 1'b0;
    #77000us;
    check("front end 0 not reset before the stall time", !hold_seen[0]);
    #1000us;
    check("front end 0 reset by the stall watchdog", hold_seen[0]);
    check("front end 0 reset reported as a stall", cause_at_hold[0] == 3'd4);
    check("no cause outside the first cycle of a reset", stray_causes == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
