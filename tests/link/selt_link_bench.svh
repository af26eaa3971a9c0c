// ------------------------------------------------------------------
// selt_link_bench.svh - shared link testbench harness
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Core clock, reset and results
  // ------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  int   passed;
  int   failed;

  always #(9259.259) core_clk = ~core_clk;

  // The link's own reset ends with the first core reset. Later core
  // resets leave the link's supervisor and training alone.
  initial begin
    wait (core_rst_n === 1'b1);
    link_rst_n = 1'b1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // a bench that hangs fails
  initial begin
    int limit_us;
    limit_us = 6000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1.0e6);
    check(1'b0, "watchdog: bench did not finish in time");
    finish();
  end

  // ------------------------------------------------------------------
  // Register file stand-in
  // ------------------------------------------------------------------
  logic [10:0] cfg_round_trip   = '0;
  logic [3:0]  cfg_tx_enable    = '0;
  logic [3:0]  cfg_rx_enable    = '0;
  logic        cfg_silicon_mode = 1'b0;
  logic        cfg_update       = 1'b0;

  task automatic write_settings(input int round_trip, input int tx_enable, input int rx_enable,
                                input bit silicon_mode);
    @(posedge core_clk);
    #1000;
    cfg_round_trip   = 11'(round_trip);
    cfg_tx_enable    = 4'(tx_enable);
    cfg_rx_enable    = 4'(rx_enable);
    cfg_silicon_mode = silicon_mode;
    cfg_update       = 1'b1;
    @(posedge core_clk);
    #1000;
    cfg_update       = 1'b0;
  endtask

  // a core reset also returns the register file to its reset values
  task automatic core_reset(input int length_ns);
    core_rst_n       = 1'b0;
    cfg_round_trip   = '0;
    cfg_tx_enable    = '0;
    cfg_rx_enable    = '0;
    cfg_silicon_mode = 1'b0;
    #(real'(length_ns) * 1000.0);
    core_rst_n       = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Test symbol and player stand-in
  // ------------------------------------------------------------------
  // Every sample value is unique and nonzero, so one received sample
  // tells which TX sample it echoes.
  logic [13:0] symbol [2048];
  int          symbol_index [16384];

  initial begin
    for (int v = 0; v < 16384; v++) symbol_index[v] = -1;
    for (int k = 0; k < 2048; k++) begin
      symbol[k]                    = {11'((k * 37 + 11) % 2048), 3'b101};
      symbol_index[int'(symbol[k])] = k;
    end
  end

  logic        txcopy_wr_en;
  logic [10:0] txcopy_wr_addr;
  logic [13:0] txcopy_wr_data;
  logic        txcopy_refill_req;
  logic        txcopy_accept;
  logic [10:0] player_address;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      player_address <= '0;
      txcopy_wr_en   <= 1'b0;
    end else if (txcopy_refill_req) begin
      txcopy_wr_en   <= 1'b1;
      txcopy_wr_addr <= player_address;
      txcopy_wr_data <= symbol[player_address];
      player_address <= player_address + 11'd1;
    end else begin
      txcopy_wr_en   <= 1'b0;
      player_address <= '0;
    end

  // ------------------------------------------------------------------
  // Front end and link
  // ------------------------------------------------------------------
  logic             fe_rx_clk;
  logic [3:0]       fe_rx_data;
  logic [3:0]       fe_tx_data;
  logic             fe_tx_clk;
  logic             fe_reset_n;
  logic             link_ready;
  logic [15:0]      link_status;
  logic             fe_sclk;
  logic             fe_sclk_rst_n;
  logic             sample_phase;
  logic [11:0]      sample_counter;
  logic [3:0]       window_valid;
  logic [10:0]      window_index;
  logic [3:0][13:0] window_sample;
  logic             window_kept;

  // diagnostics, and a watchdog reset that a bench may drive
  logic             cause_clear    = 1'b0;
  logic [2:0]       watchdog_cause = '0;
  logic             watchdog_hold  = 1'b0;
  logic [2:0]       loss_cause;
  logic [3:0][15:0] lane_result;

  selt_fe_model fe (
    .rx_clk      (fe_rx_clk),
    .rx_data     (fe_rx_data),
    .tx_clk      (fe_tx_clk),
    .tx_data     (fe_tx_data)
  );

  selt_fe_link #(
    .LOCK_TIMEOUT_LOG (14)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n && !watchdog_hold),
    .cfg_round_trip    (cfg_round_trip),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_rx_enable     (cfg_rx_enable),
    .cfg_silicon_mode  (cfg_silicon_mode),
    .cfg_update        (cfg_update),
    .cfg_train_log2    (4'd4),
    .cfg_fe_reset      (1'b0),
    .status_clear      (1'b0),
    .link_ready        (link_ready),
    .link_status       (link_status),
    .cause_clear       (cause_clear),
    .watchdog_cause    (watchdog_cause),
    .loss_cause        (loss_cause),
    .lane_result       (lane_result),
    .txcopy_wr_en      (txcopy_wr_en),
    .txcopy_wr_addr    (txcopy_wr_addr),
    .txcopy_wr_data    (txcopy_wr_data),
    .txcopy_refill_req (txcopy_refill_req),
    .txcopy_accept     (txcopy_accept),
    .fe_rx_clk         (fe_rx_clk),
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

  // ------------------------------------------------------------------
  // Measurement state
  // ------------------------------------------------------------------
  int  expected_round_trip;
  bit  measuring;

  // ------------------------------------------------------------------
  // Bridges and slot readers
  // ------------------------------------------------------------------
  // Every slot that becomes ready is read in full. A good slot holds one
  // complete window in which all samples give the same latency, or are all
  // silent. A mixed slot decodes but crosses a settings change, and a
  // garbled slot holds a value that is no echo of the symbol.
  logic [15:0] core_time = '0;
  int          slots_good    [4];
  int          slots_mixed   [4];
  int          slots_garbled [4];
  int          slots_cut     [4];

  always @(posedge core_clk) core_time <= core_time + 16'd1;

  for (genvar port = 0; port < 4; port++) begin : lane
    logic        slot_ready;
    logic [15:0] slot_stamp;
    logic        rd_en = 1'b0;
    logic [10:0] rd_addr = '0;
    logic [15:0] rd_data;
    logic        slot_release = 1'b0;
    logic        overrun;
    logic        slot_abort;

    selt_bridge bridge (
      .wr_clk       (fe_sclk),
      .wr_rst_n     (fe_sclk_rst_n),
      .wr_valid     (window_valid[port]),
      .wr_index     (window_index),
      .wr_sample    (window_sample[port]),
      .wr_kept      (window_kept),
      .rd_clk       (core_clk),
      .rd_rst_n     (core_rst_n),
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

    initial forever begin
      int  first, silent, mixed, garbled;
      bit  cut;
      @(posedge core_clk);
      if (slot_ready && !slot_abort) begin
        first  = -1;
        silent = 0;
        mixed   = 0;
        garbled = 0;
        cut     = 1'b0;
        for (int i = 0; i < 2048 + 2; i++) begin
          @(posedge core_clk);
          #1000;
          if (slot_abort) cut = 1'b1;
          if (i >= 2 && !cut) begin
            int value, k, seen;
            value = int'(rd_data[13:0]);
            k     = symbol_index[value];
            seen  = (expected_round_trip + (i - 2) - k + 4096) % 2048;
            if (value == 0)         silent++;
            else if (k < 0)         garbled++;
            else if (first < 0)     first = seen;
            else if (seen != first) mixed++;
          end
          rd_en   = (i < 2048);
          rd_addr = 11'(i);
        end
        @(posedge core_clk);
        #1000;
        rd_en        = 1'b0;
        slot_release = !cut;
        @(posedge core_clk);
        #1000;
        slot_release = 1'b0;
        if (cut)                                                slots_cut[port]++;
        else if (garbled != 0)                                  slots_garbled[port]++;
        else if (mixed == 0 && (silent == 0 || silent == 2048)) slots_good[port]++;
        else                                                    slots_mixed[port]++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Window checker
  // ------------------------------------------------------------------
  // Round-trip latency of a window sample is L + index - k (mod 2048),
  // with L the value the testbench last wrote and k the TX sample whose
  // echo it holds.
  int  latency      [4];
  int  latency_runs [4];
  int  sample_count [4];
  int  zero_count   [4];
  int  bad_count    [4];

  always @(posedge fe_sclk)
    if (measuring)
      for (int p = 0; p < 4; p++)
        if (window_valid[p]) begin
          int k, value;
          value = int'(window_sample[p]);
          k     = symbol_index[value];
          sample_count[p]++;
          if (value == 0) begin
            zero_count[p]++;
          end else if (k < 0) begin
            bad_count[p]++;
          end else begin
            int seen;
            seen = (expected_round_trip + int'(window_index) - k + 4096) % 2048;
            if (latency[p] < 0) latency[p] = seen;
            else if (latency[p] != seen) latency_runs[p]++;
          end
        end

  // collect at least count samples on every port in mask
  task automatic measure(input int count, input int mask);
    int waited;
    for (int p = 0; p < 4; p++) begin
      latency[p]      = -1;
      latency_runs[p] = 0;
      sample_count[p] = 0;
      zero_count[p]   = 0;
      bad_count[p]    = 0;
    end
    measuring       = 1'b1;
    fe.track_margin = 1'b1;
    waited          = 0;
    while (waited < 20000) begin
      bit done;
      done = 1'b1;
      for (int p = 0; p < 4; p++)
        if (mask[p] && sample_count[p] < count) done = 1'b0;
      if (done) break;
      @(posedge core_clk);
      waited++;
    end
    measuring       = 1'b0;
    fe.track_margin = 1'b0;
  endtask

  // wait for link_ready to reach level, up to limit_us
  task automatic wait_ready(input bit level, input int limit_us, input string what);
    real start;
    start = $realtime;
    while (link_ready != level && $realtime - start < real'(limit_us) * 1.0e6) @(posedge core_clk);
    check(link_ready == level, what);
  endtask

  // clock outage of the front end, length in ns
  task automatic outage(input int length_ns);
    fe.clock_on = 1'b0;
    #(real'(length_ns) * 1000.0);
    fe.clock_on = 1'b1;
  endtask

  // sclk rising edge of a first-half frame, relative to the front end's slot
  task automatic frame_offset(output real offset);
    do @(posedge fe_sclk); while (sample_phase != 1'b0);
    offset = $realtime - fe.slot_start;
    while (offset < 0.0)        offset = offset + fe.slot_ps;
    while (offset >= fe.slot_ps) offset = offset - fe.slot_ps;
  endtask

  // ------------------------------------------------------------------
  // Pipeline timing on port 0
  // ------------------------------------------------------------------
  // TX: sclk edge that starts counter value k to the TX clock edge that
  // carries s[k] at the pins. RX: front-end slot start to the window
  // output of the same sample.
  real counter_time [2048];
  real tx_pipeline_ps;
  real rx_pipeline_ps;

  always @(posedge fe_sclk)
    if (dut.datapath.running && !sample_phase) counter_time[int'(sample_counter[10:0])] = $realtime;

  always @(posedge fe_sclk)
    if (measuring && window_valid[0] && symbol_index[int'(window_sample[0])] >= 0)
      rx_pipeline_ps = $realtime - fe.sent_time[int'(window_sample[0])];

  task automatic pipeline_report();
    int k;
    k = 100;
    tx_pipeline_ps = fe.tx_edge_of[int'(symbol[k])] - counter_time[k];
    $display("TX counter to pin %0.0f ps (%0.2f sclk), pin to window output %0.0f ps (%0.2f sclk)",
             tx_pipeline_ps, tx_pipeline_ps / (fe.slot_ps / 2.0),
             rx_pipeline_ps, rx_pipeline_ps / (fe.slot_ps / 2.0));
  endtask
