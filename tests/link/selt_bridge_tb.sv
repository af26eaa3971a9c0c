// ------------------------------------------------------------------
// selt_bridge_tb.sv - speed bridge slots, overrun and resets
// ------------------------------------------------------------------
module selt_bridge_tb;

  // ------------------------------------------------------------------
  // Clocks, resets and results
  // ------------------------------------------------------------------
  logic wr_clk   = 1'b0;
  logic rd_clk   = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  int   passed;
  int   failed;
  bit   bad_data;

  always #(7076.5) wr_clk = ~wr_clk;
  always #(9259.3) rd_clk = ~rd_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // ------------------------------------------------------------------
  // Bridge
  // ------------------------------------------------------------------
  logic        wr_valid = 1'b0;
  logic [10:0] wr_index = '0;
  logic [13:0] wr_sample = '0;
  logic        wr_kept = 1'b0;
  logic [15:0] core_time = '0;
  logic        slot_ready;
  logic [15:0] slot_stamp;
  logic        rd_en = 1'b0;
  logic [10:0] rd_addr = '0;
  logic [15:0] rd_data;
  logic        slot_release = 1'b0;
  logic        overrun;
  logic        slot_abort;

  always @(posedge rd_clk) core_time <= core_time + 16'd1;

  selt_bridge dut (
    .wr_clk       (wr_clk),
    .wr_rst_n     (wr_rst_n),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_sample    (wr_sample),
    .wr_kept      (wr_kept),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .core_time    (core_time),
    .slot_ready   (slot_ready),
    .slot_stamp   (slot_stamp),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .slot_release (slot_release),
    .overrun      (overrun),
    .slot_abort   (slot_abort)
  );

  // window tag w, sample i
  function automatic logic [13:0] value(input int window, input int i);
    return 14'((window * 1021 + i * 7 + 8000) % 16384);
  endfunction

  // ------------------------------------------------------------------
  // Link side
  // ------------------------------------------------------------------
  // One sample every second wr_clk cycle, as the link sends them.
  // first > 0 starts in the middle of a window, count < 2048 cuts it.
  int done_time [32];

  task automatic send_window(input int window, input bit kept, input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      @(posedge wr_clk);
      #100;
      wr_valid  = 1'b1;
      wr_index  = 11'(i);
      wr_sample = value(window, i);
      wr_kept   = kept;
      @(posedge wr_clk);
      #100;
      wr_valid  = 1'b0;
      if (i == 2047) done_time[window] = int'(core_time);
    end
  endtask

  // ------------------------------------------------------------------
  // Lane side
  // ------------------------------------------------------------------
  int  read_errors;
  int  lag_min = 99;
  int  lag_max = 0;

  // read the oldest slot, compare with window, release it
  task automatic read_slot(input int window, input string what);
    logic [15:0] expected [$];
    int stamp_lag;
    read_errors = 0;
    stamp_lag   = int'(slot_stamp) - done_time[window];
    if (stamp_lag < lag_min) lag_min = stamp_lag;
    if (stamp_lag > lag_max) lag_max = stamp_lag;
    check(slot_ready, {what, ": slot ready"});
    check(stamp_lag >= 1 && stamp_lag <= 6,
          $sformatf("%s: stamp %0d is %0d cycles after the last write", what, slot_stamp,
                    stamp_lag));
    for (int i = 0; i < 2048 + 2; i++) begin
      @(posedge rd_clk);
      #100;
      rd_en   = (i < 2048);
      rd_addr = 11'(i);
      if (i >= 2) begin
        logic [15:0] want;
        want = {{2{value(window, i - 2)[13]}}, value(window, i - 2)};
        if (bad_data && i == 700) want = want ^ 16'h0001;
        if (rd_data != want) read_errors++;
      end
    end
    rd_en = 1'b0;
    check(read_errors == 0, $sformatf("%s: %0d read errors", what, read_errors));
    @(posedge rd_clk);
    #100;
    slot_release = 1'b1;
    @(posedge rd_clk);
    #100;
    slot_release = 1'b0;
  endtask

  task automatic rd_cycles(input int count);
    repeat (count) @(posedge rd_clk);
    #100;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    bad_data = $test$plusargs("bad_data");
    #(200_000);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    rd_cycles(10);
    check(!slot_ready && !slot_abort && !overrun, "idle after reset");

    // one kept window
    send_window(1, 1'b1, 0, 2048);
    rd_cycles(6);
    read_slot(1, "single window");
    rd_cycles(4);
    check(!slot_ready, "single window: released");

    // an unkept window never becomes ready
    send_window(2, 1'b0, 0, 2048);
    rd_cycles(6);
    check(!slot_ready, "unkept window ignored");

    // a window cut short, then a complete one into the same slot
    send_window(3, 1'b1, 0, 1000);
    send_window(4, 1'b1, 0, 2048);
    rd_cycles(6);
    read_slot(4, "window after a cut window");
    rd_cycles(4);
    check(!slot_ready, "cut window never becomes ready");

    // three kept windows against two slots
    send_window(5, 1'b1, 0, 2048);
    send_window(6, 1'b1, 0, 2048);
    check(!overrun, "two windows fill both slots without overrun");
    send_window(7, 1'b1, 0, 2048);
    rd_cycles(6);
    check(overrun, "third window sets overrun");
    read_slot(5, "overrun, oldest slot");
    read_slot(6, "overrun, second slot");
    rd_cycles(4);
    check(!slot_ready, "overrun: dropped window never becomes ready");

    // link-side reset alone, in mid-traffic
    send_window(8, 1'b1, 0, 2048);
    rd_cycles(6);
    fork
      send_window(9, 1'b1, 0, 1200);
      begin
        rd_cycles(3);
        rd_en   = 1'b1;
        rd_addr = 11'd5;
        rd_cycles(300);
        @(posedge wr_clk);
        #100;
        wr_rst_n = 1'b0;
        rd_cycles(2);
        check(!slot_ready && slot_abort, "link reset: slot withdrawn and abort raised");
      end
    join
    rd_en = 1'b0;
    repeat (20) @(posedge wr_clk);
    check(!slot_ready && slot_abort, "link reset: both sides held");
    @(posedge wr_clk);
    #100;
    wr_rst_n = 1'b1;
    send_window(10, 1'b1, 0, 4);
    rd_cycles(10);
    check(!slot_ready && !slot_abort && !overrun, "link reset: both sides cleared");
    send_window(11, 1'b1, 0, 2048);
    rd_cycles(6);
    read_slot(11, "link reset: next window");

    // core-side reset alone, in mid-traffic, with accesses in the first
    // read cycle after it
    send_window(12, 1'b1, 0, 2048);
    rd_cycles(6);
    fork
      send_window(13, 1'b1, 0, 1500);
      begin
        rd_cycles(200);
        rd_rst_n = 1'b0;
        rd_cycles(5);
        check(!slot_ready && slot_abort, "core reset: slot withdrawn and abort raised");
        rd_rst_n     = 1'b1;
        rd_en        = 1'b1;
        rd_addr      = 11'd0;
        slot_release = 1'b1;
        rd_cycles(1);
        rd_en        = 1'b0;
        slot_release = 1'b0;
        check(!slot_ready, "core reset: release in the first cycle ignored");
      end
    join
    send_window(14, 1'b1, 100, 1948);
    rd_cycles(10);
    check(!slot_ready && !slot_abort, "core reset: window cut by the reset dropped");
    send_window(15, 1'b1, 0, 2048);
    rd_cycles(6);
    read_slot(15, "core reset: next window");
    rd_cycles(4);
    check(!slot_ready && !overrun, "core reset: no stale slot or overrun");

    $display("stamp %0d to %0d core cycles after the last write", lag_min, lag_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
