// ------------------------------------------------------------------
// selt_link_xcheck_tb.sv - four-state check of link and bridge outputs
// ------------------------------------------------------------------
module selt_link_xcheck_tb;

  // ------------------------------------------------------------------
  // Clocks, resets and results
  // ------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic fe_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  int   passed;
  int   failed;

  always #9259 core_clk = ~core_clk;

  // forwarded clock, seven bits high and seven low
  always #14153 fe_clk = ~fe_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // ------------------------------------------------------------------
  // Link and one bridge
  // ------------------------------------------------------------------
  logic [3:0]       fe_tx_data;
  logic             fe_tx_clk;
  logic             fe_reset_n;
  logic             link_ready;
  logic [15:0]      link_status;
  logic             txcopy_refill_req;
  logic             txcopy_accept;
  logic             fe_sclk;
  logic             fe_sclk_rst_n;
  logic             sample_phase;
  logic [11:0]      sample_counter;
  logic [3:0]       window_valid;
  logic [10:0]      window_index;
  logic [3:0][13:0] window_sample;
  logic             window_kept;
  logic             slot_ready;
  logic [15:0]      slot_stamp;
  logic [15:0]      rd_data;
  logic             overrun;
  logic             slot_abort;
  logic [10:0]      refill_address = '0;
  logic             fe_reset_request = 1'b0;
  logic [2:0]       loss_cause;
  logic [3:0][15:0] lane_result;

  // a bad run drives an unknown front-end reset request
  initial if ($test$plusargs("bad_x")) fe_reset_request = 1'bx;

  // Idle samples within +-40 LSB on every data lane, MSB first from the
  // forwarded clock's rising edge, because a quiet lane keeps the link in
  // lane training.
  logic [3:0] fe_rx_data = '0;
  int         idle_seed  = 11;

  always @(posedge fe_clk) begin
    logic [13:0] idle_value;
    idle_value = 14'($random(idle_seed) % 41);
    for (int b = 13; b >= 0; b--) begin
      fe_rx_data = {4{idle_value[b]}};
      if (b > 0) #2022;
    end
  end

  selt_fe_link #(
    .LOCK_TIMEOUT_LOG (14)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (core_rst_n),
    .cfg_round_trip    (11'd40),
    .cfg_tx_enable     (4'hF),
    .cfg_rx_enable     (4'hF),
    .cfg_silicon_mode  (1'b0),
    .cfg_update        (1'b0),
    .cfg_train_log2    (4'd2),
    .cfg_fe_reset      (fe_reset_request),
    .status_clear      (1'b0),
    .link_ready        (link_ready),
    .link_status       (link_status),
    .cause_clear       (1'b0),
    .watchdog_cause    (3'd0),
    .loss_cause        (loss_cause),
    .lane_result       (lane_result),
    .txcopy_wr_en      (txcopy_refill_req),
    .txcopy_wr_addr    (refill_address),
    .txcopy_wr_data    (14'h0155),
    .txcopy_refill_req (txcopy_refill_req),
    .txcopy_accept     (txcopy_accept),
    .fe_rx_clk         (fe_clk),
    .fe_rx_data        (fe_rx_data),
    .fe_tx_data        (fe_tx_data),
    .fe_tx_clk         (fe_tx_clk),
    .fe_reset_n        (fe_reset_n),
    .fe_sclk           (fe_sclk),
    .fe_sclk_rst_n     (fe_sclk_rst_n),
    .sample_phase      (sample_phase),
    .sample_counter    (sample_counter),
    .window_valid      (window_valid),
    .window_index      (window_index),
    .window_sample     (window_sample),
    .window_kept       (window_kept)
  );

  always @(posedge core_clk)
    refill_address <= txcopy_refill_req ? refill_address + 11'd1 : 11'd0;

  selt_bridge bridge (
    .wr_clk       (fe_sclk),
    .wr_rst_n     (fe_sclk_rst_n),
    .wr_valid     (window_valid[0]),
    .wr_index     (window_index),
    .wr_sample    (window_sample[0]),
    .wr_kept      (window_kept),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .core_time    (16'd0),
    .slot_ready   (slot_ready),
    .slot_stamp   (slot_stamp),
    .rd_en        (1'b0),
    .rd_addr      (11'd0),
    .rd_data      (rd_data),
    .slot_release (1'b0),
    .overrun      (overrun),
    .slot_abort   (slot_abort)
  );

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  // Outputs are sampled at core_clk edges from the first cycle after the
  // core reset until the link is ready.
  int unknown;

  always @(posedge core_clk)
    if (core_rst_n && ^{link_ready, link_status, txcopy_refill_req, txcopy_accept, fe_reset_n,
                        fe_tx_clk, fe_tx_data, slot_ready, overrun, slot_abort, loss_cause,
                        lane_result} === 1'bx) begin
      if (unknown == 0) $display("first unknown core-side output at %0t ns", $time / 1000);
      unknown++;
    end

  always @(posedge fe_sclk)
    if (fe_sclk_rst_n && ^{window_valid, sample_phase} === 1'bx) begin
      if (unknown == 0) $display("first unknown link-side output at %0t ns", $time / 1000);
      unknown++;
    end

  initial begin
    int waited;
    #(200_000);
    core_rst_n = 1'b1;
    waited = 0;
    while (!link_ready && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    check(link_ready === 1'b1, "link reaches ready with four-state values");
    repeat (4000) @(posedge core_clk);
    check(unknown == 0, $sformatf("%0d samples of an unknown control output", unknown));
    check((^{window_sample, window_kept}) !== 1'bx, "window data known once running");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
