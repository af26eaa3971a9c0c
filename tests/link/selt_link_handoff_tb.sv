// ------------------------------------------------------------------
// selt_link_handoff_tb.sv - sequencer settings hand-off to three links
// ------------------------------------------------------------------
module selt_link_handoff_tb;

  localparam int TIMEOUT = 4096;

  // longest legal handshake, specification 4.6
  localparam int LEGAL_HANDSHAKE = 3557;

  // ------------------------------------------------------------------
  // Clocks, resets and results
  // ------------------------------------------------------------------
  logic  core_clk   = 1'b0;
  logic  core_rst_n = 1'b0;
  logic  bus_rst_n  = 1'b0;
  int    passed;
  int    failed;
  bit    bad_current;
  bit    bad_expect;
  string cases;

  always #(9259.259) core_clk = ~core_clk;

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
    limit_us = 4000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1.0e6);
    check(1'b0, "watchdog: bench did not finish in time");
    finish();
  end

  // ------------------------------------------------------------------
  // Register file, sequencer, player and clock monitor
  // ------------------------------------------------------------------
  logic        reg_req_valid = 1'b0;
  logic        reg_req_ready;
  logic        reg_req_write = 1'b0;
  logic [31:0] reg_req_addr  = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;

  logic        soft_reset_core, soft_reset_mem, soft_reset_eth;
  logic [2:0]  soft_reset_fe;
  logic [5:0]  domain_in_reset;
  logic [15:0] link_status [3];
  logic [2:0]  link_ready;
  logic [2:0]  settings_current;
  logic [2:0]  fe_running;
  logic [2:0]  clock_present;
  logic [2:0]  fe_hold;
  logic [7:0]  relock_count [3];
  logic [10:0] round_trip;
  logic [11:0] tx_enable, rx_enable;
  logic [3:0]  train_log2;
  logic [2:0]  fe_reset, status_clear;

  logic        seq_start, seq_abort, seq_operation;
  logic [1:0]  seq_standard;
  logic [11:0] port_mask;
  logic [4:0]  avg_log2;
  logic [7:0]  settle;
  logic        seq_busy, seq_done;
  logic [7:0]  seq_error_set;
  logic [3:0]  seq_state;
  logic [11:0] active_ports, port_flagged;
  logic [7:0]  port_flags [12];
  logic [2:0]  ref_valid [12];
  logic        symbol_write_allowed, settings_write_allowed;

  logic [6:0]  den_floor;
  logic [10:0] search_start, search_stop;
  logic [7:0]  merge_distance;
  logic [31:0] table_rd_data;
  logic        trace_reg_write;
  logic [2:0]  trace_reg_index;
  logic [31:0] trace_reg_wdata;

  logic        sym_req_valid, sym_req_ready, sym_req_write;
  logic [10:0] sym_req_addr;
  logic [13:0] sym_req_wdata;
  logic        sym_rsp_valid;
  logic [13:0] sym_rsp_rdata;

  logic [10:0] cfg_round_trip;
  logic [3:0]  cfg_tx_enable [3];
  logic [3:0]  cfg_rx_enable [3];
  logic [2:0]  cfg_update;
  logic [11:0] avg_start, avg_abort;
  logic [7:0]  avg_settle;
  logic [4:0]  avg_log2_out;
  logic [11:0] avg_done = '0;
  logic        cmd_valid;
  logic        cmd_ready = 1'b1;
  logic [1:0]  cmd_op;
  logic [3:0]  cmd_port;
  logic [1:0]  cmd_standard;
  logic        cmd_done = 1'b0;
  logic [2:0]  txcopy_wr_en;
  logic [10:0] txcopy_addr;
  logic [13:0] txcopy_data;
  logic [2:0]  txcopy_refill_req;
  logic [2:0]  txcopy_accept;

  assign domain_in_reset = {3'b000, 1'b0, 1'b0, !core_rst_n};

  selt_regfile regfile (
    .core_clk (core_clk), .bus_rst_n (bus_rst_n), .core_rst_n (core_rst_n),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_ready (1'b1), .reg_rsp_rdata, .reg_rsp_error,
    .soft_reset_core, .soft_reset_mem, .soft_reset_eth, .soft_reset_fe,
    .domain_in_reset, .pll_locked (1'b1),
    .link_status, .link_ready, .fe_running, .clock_present, .fe_hold, .relock_count,
    .round_trip, .tx_enable, .rx_enable, .train_log2, .fe_reset, .status_clear,
    .seq_start, .seq_abort, .seq_operation, .seq_standard, .port_mask, .avg_log2, .settle,
    .seq_busy, .seq_done, .seq_error_set, .seq_state, .active_ports, .port_flagged,
    .port_flags, .ref_valid, .symbol_write_allowed, .settings_write_allowed,
    .lane_overflow (12'd0),
    .den_floor, .search_start, .search_stop, .merge_distance,
    .table_rd_en (1'b0), .table_rd_addr (7'd0), .table_rd_data,
    .result_wr_en (1'b0), .result_wr_port (4'd0), .result_wr_index (5'd0), .result_wr_data (32'd0),
    .sym_req_valid, .sym_req_ready, .sym_req_write, .sym_req_addr, .sym_req_wdata,
    .sym_rsp_valid, .sym_rsp_rdata,
    .trace_reg_write, .trace_reg_index, .trace_reg_wdata, .trace_reg_rdata (32'd0)
  );

  selt_sequencer sequencer (
    .core_clk (core_clk), .rst_n (core_rst_n),
    .start_request (seq_start), .abort_request (seq_abort),
    .operation (seq_operation), .standard (seq_standard), .port_mask, .avg_log2, .settle,
    .round_trip, .tx_enable, .rx_enable,
    .cfg_round_trip, .cfg_tx_enable, .cfg_rx_enable, .cfg_update,
    .fe_running, .settings_current, .mem_in_reset (1'b0), .mem_writes_idle (1'b1), .mem_abort (1'b0),
    .avg_start, .avg_abort, .avg_settle, .avg_log2_out, .avg_done, .avg_overflow (12'd0), .avg_lane_overflow (12'd0),
    .cmd_valid, .cmd_ready, .cmd_op, .cmd_port, .cmd_standard, .cmd_done, .cmd_error (1'b0),
    .busy (seq_busy), .done (seq_done), .error_set (seq_error_set), .state_code (seq_state),
    .active_ports, .port_flagged, .port_flags, .ref_valid,
    .symbol_write_allowed, .settings_write_allowed
  );

  selt_player player (
    .core_clk (core_clk), .rst_n (core_rst_n),
    .sym_req_valid, .sym_req_ready, .sym_req_write, .sym_req_addr, .sym_req_wdata,
    .sym_rsp_valid, .sym_rsp_rdata,
    .link_ready, .txcopy_accept, .txcopy_refill_req,
    .txcopy_wr_en, .txcopy_addr, .txcopy_data, .refill_busy ()
  );

  logic [2:0] fe_sclk;
  logic [2:0] fe_sclk_rst_n;
  logic [2:0] monitor_rst_n;
  logic [2:0] link_trained;
  logic [2:0] watchdog_cause [3];

  selt_clock_monitor clock_monitor (
    .core_clk (core_clk), .rst_n (bus_rst_n), .pll_locked (1'b1),
    .fe_sclk, .fe_sclk_rst_n (monitor_rst_n), .link_trained, .link_ready,
    .clock_present, .fe_hold, .fe_running, .fe_lost (), .relock_count, .watchdog_cause
  );

  // ------------------------------------------------------------------
  // Front ends and links
  // ------------------------------------------------------------------
  logic [3:0]       window_valid  [3];
  logic [10:0]      window_index  [3];
  logic [3:0][13:0] window_sample [3];

  for (genvar f = 0; f < 3; f++) begin : link
    logic       rx_clk;
    logic [3:0] rx_data;
    logic [3:0] tx_data;
    logic       tx_clk;

    selt_fe_model fe (
      .rx_clk      (rx_clk),
      .rx_data     (rx_data),
      .tx_clk      (tx_clk),
      .tx_data     (tx_data)
    );

    selt_reset_sync monitor_sync (.clk(fe_sclk[f]), .rst_in_n(bus_rst_n), .rst_out_n(monitor_rst_n[f]));

    selt_fe_link #(
      .LOCK_TIMEOUT_LOG (14),
      .SETTINGS_TIMEOUT (TIMEOUT)
    ) dut (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .link_rst_n        (bus_rst_n && !fe_hold[f] && !soft_reset_fe[f]),
      .cfg_round_trip    (cfg_round_trip),
      .cfg_tx_enable     (cfg_tx_enable[f]),
      .cfg_rx_enable     (cfg_rx_enable[f]),
      .cfg_silicon_mode  (1'b0),
      .cfg_update        (cfg_update[f]),
      .cfg_train_log2    (train_log2),
      .cfg_fe_reset      (fe_reset[f]),
      .status_clear      (status_clear[f]),
      .link_ready        (link_ready[f]),
      .settings_current  (settings_current[f]),
      .link_status       (link_status[f]),
      .cause_clear       (1'b0),
      .watchdog_cause    (watchdog_cause[f]),
      .loss_cause        (),
      .lane_result       (),
      .txcopy_wr_en      (txcopy_wr_en[f]),
      .txcopy_wr_addr    (txcopy_addr),
      .txcopy_wr_data    (txcopy_data),
      .txcopy_refill_req (txcopy_refill_req[f]),
      .txcopy_accept     (txcopy_accept[f]),
      .fe_rx_clk         (rx_clk),
      .fe_rx_data        (rx_data),
      .fe_tx_data        (tx_data),
      .fe_tx_clk         (tx_clk),
      .fe_reset_n        (),
      .fe_sclk           (fe_sclk[f]),
      .fe_sclk_rst_n     (fe_sclk_rst_n[f]),
      .sample_phase      (),
      .sample_counter    (),
      .window_valid      (window_valid[f]),
      .window_index      (window_index[f]),
      .window_sample     (window_sample[f]),
      .window_kept       ()
    );

    assign link_trained[f] = &link_status[f][2:0];
  end

  // ------------------------------------------------------------------
  // Averager and post-processing stand-ins
  // ------------------------------------------------------------------
  // An averager ends AVERAGE_CYCLES after its start, which covers at least
  // one capture window, and post-processing answers after 10 cycles.
  localparam int AVERAGE_CYCLES = 3300;

  int avg_timer [12];

  always @(posedge core_clk)
    for (int p = 0; p < 12; p++)
      if (avg_start[p]) begin
        avg_done[p]  <= 1'b0;
        avg_timer[p] <= AVERAGE_CYCLES;
      end else if (avg_abort[p]) begin
        avg_timer[p] <= 0;
      end else if (avg_timer[p] > 1) begin
        avg_timer[p] <= avg_timer[p] - 1;
      end else if (avg_timer[p] == 1) begin
        avg_timer[p] <= 0;
        avg_done[p]  <= 1'b1;
      end

  int cmd_timer;

  always @(posedge core_clk) begin
    cmd_done <= 1'b0;
    if (cmd_valid && cmd_ready) begin
      cmd_ready <= 1'b0;
      cmd_timer <= 10;
    end else if (cmd_timer == 1) begin
      cmd_done  <= 1'b1;
      cmd_ready <= 1'b1;
      cmd_timer <= 0;
    end else if (cmd_timer > 1) begin
      cmd_timer <= cmd_timer - 1;
    end
  end

  // ------------------------------------------------------------------
  // Test symbol
  // ------------------------------------------------------------------
  // Every sample value is unique and nonzero, so one received sample
  // tells which TX sample it echoes.
  logic [13:0] symbol [2048];
  int          symbol_index [16384];

  initial begin
    for (int v = 0; v < 16384; v++) symbol_index[v] = -1;
    for (int k = 0; k < 2048; k++) begin
      symbol[k]                     = {11'((k * 37 + 11) % 2048), 3'b101};
      symbol_index[int'(symbol[k])] = k;
    end
  end

  // ------------------------------------------------------------------
  // Settings in force against the settings wanted
  // ------------------------------------------------------------------
  // The link's own active register is compared with what the sequencer
  // sends. It changes only at a symbol boundary, so reading it from
  // core_clk is safe while the link has no change waiting.
  function automatic bit in_force(input int f);
    logic [19:0] active;
    logic        waiting;
    case (f)
      0:       begin active = link[0].dut.datapath.active; waiting = link[0].dut.datapath.waiting_valid; end
      1:       begin active = link[1].dut.datapath.active; waiting = link[1].dut.datapath.waiting_valid; end
      default: begin active = link[2].dut.datapath.active; waiting = link[2].dut.datapath.waiting_valid; end
    endcase
    return !waiting && active == {1'b0, cfg_rx_enable[f], cfg_tx_enable[f], cfg_round_trip};
  endfunction

  function automatic bit request_of(input int f);
    case (f)
      0:       return link[0].dut.control.request;
      1:       return link[1].dut.control.request;
      default: return link[2].dut.control.request;
    endcase
  endfunction

  // Symbol writes and measurement starts are checked in every cycle. A
  // running link must have the wanted settings in force whenever a symbol
  // write is allowed, and a link must have the run's enables in force when
  // any of its averagers starts.
  int write_hazards;
  int starts [12];

  always @(posedge core_clk)
    if (core_rst_n) begin
      for (int f = 0; f < 3; f++) begin
        if (symbol_write_allowed && fe_running[f] && !in_force(f)) begin
          write_hazards++;
          if (write_hazards <= 4)
            check(1'b0, $sformatf("symbol write allowed while link %0d has not put its settings in force",
                                  f));
        end
        if (avg_start[4*f +: 4] != '0) begin
          if (!fe_running[f] || !in_force(f) ||
              cfg_tx_enable[f] != (tx_enable[4*f +: 4] & avg_start[4*f +: 4])) begin
            check(1'b0, $sformatf("averagers of link %0d started before its enables were in force", f));
          end
        end
      end
      for (int p = 0; p < 12; p++) if (avg_start[p]) starts[p]++;
    end

  // ------------------------------------------------------------------
  // Handshake length and link losses
  // ------------------------------------------------------------------
  int  handshake_time [3];
  int  handshake_longest [3];
  int  ready_falls [3];
  bit  request_last [3];
  real request_rise [3];
  bit  holding [3];

  always @(posedge core_clk)
    for (int f = 0; f < 3; f++) begin
      bit busy;
      busy = request_of(f) ||
             (f == 0 ? link[0].dut.control.acknowledge_seen :
              f == 1 ? link[1].dut.control.acknowledge_seen : link[2].dut.control.acknowledge_seen);
      if (request_of(f) && !request_last[f]) request_rise[f] = $realtime;
      request_last[f] = request_of(f);
      if (busy && link_ready[f] && !holding[f]) begin
        handshake_time[f]++;
        if (handshake_time[f] > handshake_longest[f]) handshake_longest[f] = handshake_time[f];
      end else begin
        handshake_time[f] = 0;
      end
    end

  // A link reports ready only once its bring-up handshake is idle.
  bit ready_last [3];

  always @(posedge core_clk)
    for (int f = 0; f < 3; f++) begin
      if (ready_last[f] && !link_ready[f]) ready_falls[f]++;
      if (!ready_last[f] && link_ready[f])
        check(!request_of(f) && !(f == 0 ? link[0].dut.control.acknowledge_seen :
                                  f == 1 ? link[1].dut.control.acknowledge_seen :
                                           link[2].dut.control.acknowledge_seen),
              $sformatf("link %0d becomes ready with its handshake idle", f));
      ready_last[f] = link_ready[f];
    end

  // ------------------------------------------------------------------
  // Capture checker
  // ------------------------------------------------------------------
  // Latency of a window sample is L + index - k (mod 2048), with k the TX
  // sample whose echo it holds. Silence and garbage are counted apart.
  int  base_latency [12];
  int  latency      [12];
  int  latency_runs [12];
  int  echo_count   [12];
  int  bad_count    [12];
  bit  measuring;

  // Only windows that start while the averagers run are checked. The run's
  // enables are then in force, and the front end sends idle noise outside
  // a run.
  localparam logic [3:0] AVERAGE = 4'd2;

  for (genvar f = 0; f < 3; f++) begin : capture
    bit counted;

    always @(posedge fe_sclk[f]) begin
      if (window_valid[f] != '0 && window_index[f] == '0) counted = measuring && seq_state == AVERAGE;
      if (seq_state != AVERAGE) counted = 1'b0;
      if (counted)
        for (int q = 0; q < 4; q++)
          if (window_valid[f][q]) begin
            int p, value, k;
            p     = 4 * f + q;
            value = int'(window_sample[f][q]);
            k     = symbol_index[value];
            if (value != 0 && k < 0) begin
              bad_count[p]++;
            end else if (value != 0) begin
              int seen;
              seen = (int'(cfg_round_trip) + int'(window_index[f]) - k + 4096) % 2048;
              echo_count[p]++;
              if (latency[p] < 0) latency[p] = seen;
              else if (latency[p] != seen) latency_runs[p]++;
            end
          end
    end
  end

  task automatic capture_clear();
    for (int p = 0; p < 12; p++) begin
      latency[p]      = -1;
      latency_runs[p] = 0;
      echo_count[p]   = 0;
      bad_count[p]    = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Register bus
  // ------------------------------------------------------------------
  // Requests are driven on the falling edge, so the bench never races the
  // design's rising edge.
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error);
    @(negedge core_clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = address;
    reg_req_wdata = data;
    while (!reg_req_ready) @(negedge core_clk);
    @(negedge core_clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge core_clk);
    rdata = reg_rsp_rdata;
    error = reg_rsp_error;
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    access(1'b1, address, data, rdata, error);
    check(!error, $sformatf("write 0x%04h answered with an error", address));
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] rdata);
    bit error;
    access(1'b0, address, 0, rdata, error);
    if (error) check(1'b0, $sformatf("read 0x%04h answered with an error", address));
  endtask

  localparam logic [31:0] ROUND_TRIP   = 32'h0020;
  localparam logic [31:0] TX_ENABLE    = 32'h0024;
  localparam logic [31:0] LINK_CONTROL = 32'h002C;
  localparam logic [31:0] LINK_STATUS  = 32'h0030;
  localparam logic [31:0] SEQ_CONTROL  = 32'h0040;
  localparam logic [31:0] SEQ_STATUS   = 32'h0044;
  localparam logic [31:0] SEQ_ERROR    = 32'h0048;
  localparam logic [31:0] PORT_MASK    = 32'h004C;
  localparam logic [31:0] AVG_LOG2     = 32'h0050;
  localparam logic [31:0] SETTLE       = 32'h0054;
  localparam logic [31:0] REF_OPEN     = 32'h0060;
  localparam logic [31:0] PORT_FLAGGED = 32'h0070;
  localparam logic [31:0] SYMBOL       = 32'h2000;

  function automatic logic [31:0] flags_word(input int port);
    return 32'h1000 + 32'h80 * port + 4 * 19;
  endfunction

  // poll SYMBOL_WRITE_ALLOWED, up to limit_us
  task automatic wait_symbol_allowed(input int limit_us, input string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    do read(SEQ_STATUS, value);
    while (!value[2] && $realtime - start < real'(limit_us) * 1.0e6);
    check(value[2], what);
  endtask

  task automatic wait_idle(input int limit_us, input string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    do read(SEQ_STATUS, value);
    while (value[0] && $realtime - start < real'(limit_us) * 1.0e6);
    check(!value[0], what);
  endtask

  task automatic wait_ready(input int f, input int limit_us, input string what);
    real start;
    start = $realtime;
    while (!link_ready[f] && $realtime - start < real'(limit_us) * 1.0e6) @(posedge core_clk);
    check(link_ready[f], what);
  endtask

  task automatic start_store();
    write_ok(SEQ_ERROR, 32'h3FF);
    write_ok(SEQ_CONTROL, 32'h11);
  endtask

  // ------------------------------------------------------------------
  // Case checks
  // ------------------------------------------------------------------
  int ready_falls_before [3];
  int starts_before [12];

  task automatic mark();
    ready_falls_before = ready_falls;
    starts_before      = starts;
    capture_clear();
  endtask

  // after a run in which link lost_link failed: its ports lost, no start
  // on them, the other links untouched and their echo at the base latency,
  // their open reference stored
  task automatic expect_run(input string what, input int lost_link);
    logic [31:0] value;
    logic [31:0] stored;
    read(SEQ_ERROR, value);
    check(value[5] == (lost_link >= 0), $sformatf("%s: FRONT_END_LOST %0d", what, value[5]));
    read(REF_OPEN, stored);
    for (int p = 0; p < 12; p++) begin
      bit lost;
      lost = (p / 4 == lost_link);
      read(flags_word(p), value);
      check(value[5:0] == 6'(lost) && stored[p] == !lost,
            $sformatf("%s: port %0d FLAGS 0x%02h and REF_OPEN %0d, LOST %0d alone and the mark %0d expected", what, p,
                      value[5:0], stored[p], lost, !lost));
      check(starts[p] - starts_before[p] == (lost ? 0 : 1),
            $sformatf("%s: port %0d averager started %0d times", what, p, starts[p] - starts_before[p]));
      if (!lost)
        check(latency[p] == base_latency[p] && latency_runs[p] == 0 && bad_count[p] == 0 && echo_count[p] > 0,
              $sformatf("%s: port %0d latency %0d (%0d changes, %0d bad, %0d echoes) against %0d", what, p,
                        latency[p], latency_runs[p], bad_count[p], echo_count[p], base_latency[p]));
    end
    for (int f = 0; f < 3; f++)
      if (f != lost_link) begin
        check(ready_falls[f] == ready_falls_before[f], $sformatf("%s: link %0d stays ready", what, f));
        check(link_status[f][7:6] == 2'b00, $sformatf("%s: link %0d has no lost flag", what, f));
      end
  endtask

  // while link f is down: lost flags in LINK_STATUS and its ports flagged
  task automatic expect_flagged(input string what, input int f);
    logic [31:0] value;
    read(LINK_STATUS + 4 * f, value);
    check(value[7:6] == 2'b11 && value[8] == 1'b0,
          $sformatf("%s: LINK_STATUS%0d 0x%03h, lost flags set and ready clear", what, f, value[8:0]));
    read(PORT_FLAGGED, value);
    check(value[11:0] == (12'hF << (4 * f)), $sformatf("%s: PORT_FLAGGED 0x%03h", what, value[11:0]));
  endtask

  // the returned link runs with the register file's settings, and a run
  // on every port sees the base latency again
  task automatic expect_recovered(input string what, input int f);
    logic [31:0] value;
    wait_ready(f, 2000, {what, ": link ready again"});
    wait_symbol_allowed(400, {what, ": symbol writes allowed again"});
    check(in_force(f), $sformatf("%s: link %0d runs with the current settings", what, f));
    read(PORT_FLAGGED, value);
    check(value[11:0] == 12'h000, $sformatf("%s: PORT_FLAGGED 0x%03h after the return", what, value[11:0]));
    write_ok(LINK_STATUS + 4 * f, 32'h1_0000);
    mark();
    measuring = 1'b1;
    start_store();
    wait_idle(2000, {what, ": run after the return ends"});
    measuring = 1'b0;
    expect_run({what, ", run after the return"}, -1);
  endtask

  // ------------------------------------------------------------------
  // Settings write against symbol writes
  // ------------------------------------------------------------------
  task automatic settings_write();
    logic [31:0] value;
    bit          error;

    $display("ROUND_TRIP write against symbol writes");
    write_ok(ROUND_TRIP, 32'd45);
    access(1'b1, SYMBOL, 32'(signed'(symbol[0])), value, error);
    check(error, "symbol write right after a ROUND_TRIP write is rejected");
    read(SEQ_ERROR, value);
    check(value[9], "SYMBOL_REJECTED set");
    write_ok(SEQ_ERROR, 32'h3FF);
    wait_symbol_allowed(400, "symbol writes allowed after every link acknowledged L");
    for (int f = 0; f < 3; f++)
      check(in_force(f), $sformatf("link %0d has L = 45 in force when symbol writes are allowed", f));
    access(1'b1, SYMBOL, 32'(signed'(symbol[0])), value, error);
    check(!error, "symbol write accepted once allowed");

    // TX_ENABLE while idle changes no link
    write_ok(TX_ENABLE, 32'h0F0);
    access(1'b1, SYMBOL, 32'(signed'(symbol[0])), value, error);
    check(!error, "symbol write right after a TX_ENABLE write is accepted");
    write_ok(TX_ENABLE, 32'hFFF);
  endtask

  // ------------------------------------------------------------------
  // Clock stops during a hand-off
  // ------------------------------------------------------------------
  task automatic stop_in_handoff();
    // front end 1 in the middle of the hand-off
    $display("clock stop in the middle of a hand-off");
    wait_symbol_allowed(400, "middle of a hand-off: every link settled first");
    mark();
    measuring = 1'b1;
    start_store();
    while (!link[1].dut.datapath.waiting_valid && link[1].dut.datapath.running) @(posedge core_clk);
    check(link[1].dut.datapath.waiting_valid, "middle of a hand-off: link 1 holds the change");
    check(!in_force(1) && !link[1].dut.control.acknowledge_seen,
          "middle of a hand-off: the change is not yet acknowledged");
    link[1].fe.clock_on = 1'b0;
    wait_idle(2000, "middle of a hand-off: run ends");
    measuring = 1'b0;
    expect_run("middle of a hand-off", 1);
    expect_flagged("middle of a hand-off", 1);
    write_ok(ROUND_TRIP, 32'd52);
    #(20_000_000);
    link[1].fe.clock_on = 1'b1;
    expect_recovered("middle of a hand-off", 1);
  endtask

  task automatic stop_after_request();
    $display("clock stop right after the request");
    wait_symbol_allowed(400, "right after the request: every link settled first");
    mark();
    measuring = 1'b1;
    start_store();
    while (!request_of(2)) @(posedge core_clk);
    link[2].fe.clock_on = 1'b0;
    check(!link[2].dut.datapath.waiting_valid, "right after the request: link 2 has not taken it");
    wait_idle(2000, "right after the request: run ends");
    measuring = 1'b0;
    expect_run("right after the request", 2);
    expect_flagged("right after the request", 2);
    write_ok(ROUND_TRIP, 32'd57);
    #(20_000_000);
    link[2].fe.clock_on = 1'b1;
    expect_recovered("right after the request", 2);
  endtask

  // The change is in force and the acknowledge is on its way to core_clk
  // when front end 0 stops, so the acknowledge stays high and the
  // handshake can never return to idle.
  task automatic stop_during_acknowledge();
    $display("clock stop with the acknowledge in flight");
    wait_symbol_allowed(400, "acknowledge in flight: every link settled first");
    mark();
    measuring = 1'b1;
    start_store();
    while (!link[0].dut.datapath.acknowledge) @(posedge fe_sclk[0]);
    link[0].fe.clock_on = 1'b0;
    check(in_force(0) && !link[0].dut.control.acknowledge_seen,
          "acknowledge in flight: change in force, acknowledge not yet seen");
    wait_idle(2000, "acknowledge in flight: run ends");
    measuring = 1'b0;
    expect_run("acknowledge in flight", 0);
    expect_flagged("acknowledge in flight", 0);
    write_ok(ROUND_TRIP, 32'd63);
    #(20_000_000);
    link[0].fe.clock_on = 1'b1;
    expect_recovered("acknowledge in flight", 0);
  endtask

  // ------------------------------------------------------------------
  // Acknowledge held away with the clock running
  // ------------------------------------------------------------------
  // The link's acknowledge is forced low, which no input of the design
  // can do, so only the time-out can end the handshake.
  task automatic hold_in_run();
    logic [31:0] value;
    bit          error;
    real         request_time;

    $display("acknowledge held away during a run");
    wait_symbol_allowed(400, "held acknowledge: every link settled first");
    mark();
    measuring  = 1'b1;
    holding[0] = 1'b1;
    force link[0].dut.datapath.acknowledge = 1'b0;
    start_store();
    while (!request_of(0)) @(posedge core_clk);
    @(negedge core_clk);
    request_time = request_rise[0];

    // a settings write while the run waits for the acknowledge
    access(1'b1, ROUND_TRIP, 32'd70, value, error);
    check(error, "held acknowledge: ROUND_TRIP write during the wait is rejected");
    read(SEQ_ERROR, value);
    check(value[8], "held acknowledge: SETTINGS_REJECTED set");

    while (link_ready[0]) @(posedge core_clk);
    value = 32'(int'(($realtime - request_time) / 18518.518));
    $display("held acknowledge: link 0 dropped %0d core cycles after its request", value);
    check(value >= TIMEOUT && value <= TIMEOUT + 8,
          $sformatf("held acknowledge: link 0 dropped after %0d cycles, bound %0d", value, TIMEOUT));
    release link[0].dut.datapath.acknowledge;
    holding[0] = 1'b0;
    wait_idle(2000, "held acknowledge: run ends");
    measuring = 1'b0;
    expect_run("held acknowledge", 0);
    check(link_status[0][7], "held acknowledge: link 0 sticky lost flag");
    expect_recovered("held acknowledge", 0);
  endtask

  // Every link holds its acknowledge, so the run loses every front end
  // and must still end, with no port left.
  task automatic hold_all_in_run();
    logic [31:0] value;

    $display("acknowledge held away on every link during a run");
    wait_symbol_allowed(400, "all held: every link settled first");
    mark();
    holding = '{1'b1, 1'b1, 1'b1};
    force link[0].dut.datapath.acknowledge = 1'b0;
    force link[1].dut.datapath.acknowledge = 1'b0;
    force link[2].dut.datapath.acknowledge = 1'b0;
    start_store();
    while (link_ready != 3'b000) @(posedge core_clk);
    release link[0].dut.datapath.acknowledge;
    release link[1].dut.datapath.acknowledge;
    release link[2].dut.datapath.acknowledge;
    holding = '{1'b0, 1'b0, 1'b0};
    wait_idle(2000, "all held: run ends");
    read(SEQ_STATUS, value);
    check(value[1], "all held: DONE set");
    read(SEQ_ERROR, value);
    check(value[5], "all held: FRONT_END_LOST set");
    for (int p = 0; p < 12; p++) begin
      read(flags_word(p), value);
      check(value[0] && !value[5], $sformatf("all held: port %0d FLAGS 0x%02h, LOST only", p, value[5:0]));
      check(starts[p] == starts_before[p], $sformatf("all held: port %0d averager never started", p));
    end
    for (int f = 0; f < 3; f++) begin
      wait_ready(f, 2000, $sformatf("all held: link %0d ready again", f));
      write_ok(LINK_STATUS + 4 * f, 32'h1_0000);
    end
    expect_recovered("all held", 0);
  endtask

  // link 1 while idle, on a ROUND_TRIP write
  task automatic hold_in_idle();
    logic [31:0] value;
    bit          error;
    real         request_time;

    $display("acknowledge held away while idle");
    wait_symbol_allowed(400, "idle hold: every link settled first");
    holding[1] = 1'b1;
    force link[1].dut.datapath.acknowledge = 1'b0;
    write_ok(ROUND_TRIP, 32'd61);
    while (!request_of(1)) @(posedge core_clk);
    @(negedge core_clk);
    request_time = request_rise[1];
    #(70_000_000);
    check(link_ready[1], "idle hold: link 1 still ready before the bound");
    access(1'b1, SYMBOL, 32'(signed'(symbol[0])), value, error);
    check(error, "idle hold: symbol write rejected while link 1 has not acknowledged");
    for (int f = 0; f < 3; f += 2)
      check(in_force(f), $sformatf("idle hold: link %0d has L = 61 in force", f));
    while (link_ready[1]) @(posedge core_clk);
    value = 32'(int'(($realtime - request_time) / 18518.518));
    $display("idle hold: link 1 dropped %0d core cycles after its request", value);
    check(value >= TIMEOUT && value <= TIMEOUT + 8,
          $sformatf("idle hold: link 1 dropped %0d cycles after its request, bound %0d", value, TIMEOUT));
    wait_symbol_allowed(20, "idle hold: symbol writes no longer wait on the dropped link");
    expect_flagged("idle hold", 1);
    release link[1].dut.datapath.acknowledge;
    holding[1] = 1'b0;
    expect_recovered("idle hold", 1);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    bit          error;

    bad_current = $test$plusargs("bad_current");
    bad_expect  = $test$plusargs("bad_expect");
    cases       = "all";
    void'($value$plusargs("cases=%s", cases));

    // The master copy is loaded by name before the links come up, which
    // saves 2048 bus writes. Each bring-up refill then copies it.
    for (int k = 0; k < 2048; k++) player.master.mem[k] = symbol[k];

    // bring-up and settings
    #(100_000);
    bus_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    write_ok(LINK_CONTROL, 32'h4);
    write_ok(ROUND_TRIP, 32'd40);
    write_ok(PORT_MASK, 32'hFFF);
    write_ok(AVG_LOG2, 32'd0);
    write_ok(SETTLE, 32'd0);
    for (int f = 0; f < 3; f++) wait_ready(f, 2000, $sformatf("link %0d reaches ready", f));
    wait_symbol_allowed(400, "symbol writes allowed once every link has its settings");

    // Round trip of the bench's front end, specification 4.5
    for (int p = 0; p < 12; p++) base_latency[p] = link[0].fe.echo_delay[p % 4] + 4;
    if (bad_expect) base_latency[5] = base_latency[5] + 1;

    if (bad_current) begin
      $display("planted: settings_current held high");
      force sequencer.settings_current = 3'b111;
    end

    if (cases == "all" || cases == "middle")    settings_write();
    if (cases == "all" || cases == "middle")    stop_in_handoff();
    if (cases == "all" || cases == "request")   stop_after_request();
    if (cases == "all" || cases == "ack")       stop_during_acknowledge();
    if (cases == "all" || cases == "hold-run")  hold_in_run();
    if (cases == "all" || cases == "hold-all")  hold_all_in_run();
    if (cases == "all" || cases == "hold-idle") hold_in_idle();

    // legal handshakes stay inside the bound
    for (int f = 0; f < 3; f++) begin
      $display("link %0d: longest handshake with the link ready %0d core cycles", f, handshake_longest[f]);
      check(handshake_longest[f] <= LEGAL_HANDSHAKE,
            $sformatf("link %0d: longest handshake %0d within %0d", f, handshake_longest[f],
                      LEGAL_HANDSHAKE));
    end
    check(write_hazards == 0, $sformatf("%0d cycles with a symbol write allowed too early", write_hazards));
    finish();
  end

endmodule
