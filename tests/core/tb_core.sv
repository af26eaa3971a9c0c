// ------------------------------------------------------------------
// tb_core.sv - register file, sequencer and player bench
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_core;

  logic clk = 1'b0;
  always #9.259 clk = ~clk;

  logic bus_rst_n  = 1'b0;
  logic core_rst_n = 1'b0;
  int   errors     = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ================================================================
  // Design
  // ================================================================
  logic        reg_req_valid = 1'b0;
  logic        reg_req_ready;
  logic        reg_req_write = 1'b0;
  logic [31:0] reg_req_addr  = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid;
  logic        reg_rsp_ready = 1'b1;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;

  logic        soft_reset_core, soft_reset_mem, soft_reset_eth;
  logic [2:0]  soft_reset_fe;
  logic [15:0] link_status [3];
  logic [2:0]  link_ready = 3'b000;
  logic [2:0]  txcopy_accept = 3'b111;
  logic [2:0]  refill_req = 3'b000;
  logic [7:0]  relock_count [3];
  logic [10:0] round_trip;
  logic [11:0] tx_enable, rx_enable;
  logic [3:0]  train_log2;
  logic [2:0]  fe_reset, status_clear;

  logic        seq_start, seq_abort;
  logic [1:0]  seq_operation;
  logic [1:0]  seq_standard;
  logic [11:0] port_mask;
  logic [4:0]  avg_log2;
  logic [7:0]  settle;
  logic [1:0]  cfg_noise_shift, noise_shift;
  logic        seq_busy, seq_done, noise_run, guard_running, avg_mode;
  logic [11:0] seq_error_set;
  logic [3:0]  seq_state;
  logic [11:0] active_ports, port_flagged;
  logic [7:0]  port_flags [12];
  logic [11:0] port_rx_disabled, port_noise_record;
  logic [11:0] avg_lane_overflow = '0;
  logic [11:0] lane_forced = '0;
  logic [11:0] port_lane_overflow;
  logic [2:0]  ref_valid [12];
  logic        symbol_write_allowed, settings_write_allowed;

  logic [6:0]  den_floor;
  logic [10:0] search_start, search_stop;
  logic [7:0]  merge_distance;
  logic        result_wr_en = 1'b0;
  logic [3:0]  result_wr_port = '0;
  logic [4:0]  result_wr_index = '0;
  logic [31:0] result_wr_data = '0;
  logic [31:0] table_rd_data;

  logic        sym_req_valid, sym_req_ready, sym_req_write;
  logic [10:0] sym_req_addr;
  logic [13:0] sym_req_wdata;
  logic        sym_rsp_valid;
  logic [13:0] sym_rsp_rdata;

  logic [10:0] cfg_round_trip;
  logic [3:0]  cfg_tx_enable [3];
  logic [3:0]  cfg_rx_enable [3];
  logic [2:0]  cfg_update;
  logic [2:0]  settings_current;
  logic [11:0] avg_start, avg_abort;
  logic [7:0]  avg_settle;
  logic [4:0]  avg_log2_out;
  logic [11:0] avg_done = '0;
  logic        cmd_valid;
  logic        cmd_ready = 1'b1;
  logic [1:0]  cmd_op;
  logic [3:0]  cmd_port;
  logic [1:0]  cmd_standard;
  logic        cmd_done;
  logic        cmd_error = 1'b0;
  logic [2:0]  txcopy_wr_en;
  logic [10:0] txcopy_addr;
  logic [13:0] txcopy_data;
  logic        refill_busy;
  logic [5:0]  domain_in_reset;
  logic        mem_writes_idle = 1'b1;
  logic        mem_reset       = 1'b0;
  logic        mem_abort       = 1'b0;

  assign domain_in_reset = {3'b000, 1'b0, mem_reset, !core_rst_n};
  for (genvar f = 0; f < 3; f++) begin : g_status
    assign link_status[f]  = {13'd0, link_ready[f], link_ready[f], link_ready[f]};
    assign relock_count[f] = '0;
  end

  selt_regfile regfile (
    .core_clk (clk), .bus_rst_n (bus_rst_n), .core_rst_n (core_rst_n),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_ready, .reg_rsp_rdata, .reg_rsp_error,
    .soft_reset_core, .soft_reset_mem, .soft_reset_eth, .soft_reset_fe,
    .domain_in_reset, .pll_locked (1'b1),
    .link_status, .link_ready, .fe_running (link_ready), .clock_present (link_ready),
    .fe_hold (3'b000), .relock_count,
    .round_trip, .tx_enable, .rx_enable, .train_log2, .fe_reset, .status_clear,
    .lane_train ('0), .loss_cause ('0), .loss_cause_clear (),
    .seq_start, .seq_abort, .seq_operation, .seq_standard, .port_mask, .avg_log2, .settle,
    .noise_shift (cfg_noise_shift),
    .seq_busy, .seq_done, .seq_error_set, .seq_state, .active_ports, .port_flagged,
    .port_flags, .port_rx_disabled, .port_noise_record, .ref_valid,
    .symbol_write_allowed, .settings_write_allowed,
    .lane_overflow (port_lane_overflow),
    .den_floor, .search_start, .search_stop, .merge_distance,
    .table_rd_en (1'b0), .table_rd_addr (7'd0), .table_rd_data,
    .result_wr_en, .result_wr_port, .result_wr_index, .result_wr_data,
    .sym_req_valid, .sym_req_ready, .sym_req_write, .sym_req_addr, .sym_req_wdata,
    .sym_rsp_valid, .sym_rsp_rdata
  );

  // A short transient guard keeps each run within the polling limit of
  // wait_idle.
  selt_sequencer #(.GUARD_CYCLES(1024)) sequencer (
    .core_clk (clk), .rst_n (core_rst_n),
    .start_request (seq_start), .abort_request (seq_abort),
    .operation (seq_operation), .standard (seq_standard), .port_mask, .avg_log2, .settle,
    .round_trip, .tx_enable, .rx_enable, .cfg_noise_shift,
    .cfg_round_trip, .cfg_tx_enable, .cfg_rx_enable, .cfg_update,
    .fe_running (link_ready), .settings_current, .mem_in_reset (mem_reset), .mem_writes_idle,
`ifndef SEQ_NO_MEM_ABORT
    .mem_abort,
`endif
    .noise_shift, .avg_mode,
    .avg_start, .avg_abort, .avg_settle, .avg_log2_out, .avg_done, .avg_overflow (12'd0),
    .avg_lane_overflow (avg_lane_overflow | lane_forced),
    .cmd_valid, .cmd_ready, .cmd_op, .cmd_port, .cmd_standard, .cmd_done, .cmd_error,
    .busy (seq_busy), .done (seq_done), .noise_run, .guard_running,
    .error_set (seq_error_set), .state_code (seq_state),
    .active_ports, .port_flagged, .port_flags, .port_rx_disabled, .port_noise_record, .port_lane_overflow,
    .ref_valid, .symbol_write_allowed, .settings_write_allowed
  );

  selt_player player (
    .core_clk (clk), .rst_n (core_rst_n),
    .sym_req_valid, .sym_req_ready, .sym_req_write, .sym_req_addr, .sym_req_wdata,
    .sym_rsp_valid, .sym_rsp_rdata,
    .link_ready, .txcopy_accept, .txcopy_refill_req (refill_req),
    .txcopy_wr_en, .txcopy_addr, .txcopy_data, .refill_busy
  );

  // ================================================================
  // Link, averager and post-processing models
  // ================================================================
  logic [13:0] tx_copy [3][2048];
  int          copy_writes [3];
  int          refill_next [3];

  always_ff @(posedge clk)
    for (int f = 0; f < 3; f++)
      if (txcopy_wr_en[f]) begin
        check(txcopy_accept[f], "TX copy written while the link does not accept");
        tx_copy[f][txcopy_addr] <= txcopy_data;
        copy_writes[f]++;
        if (refill_req[f]) begin
          check(int'(txcopy_addr) == refill_next[f], "refill out of order");
          refill_next[f] = refill_next[f] + 1;
          if (refill_next[f] == 2048) begin
            refill_req[f] <= 1'b0;
            link_ready[f] <= 1'b1;
          end
        end
      end

  // averagers finish avg_length cycles after their start, unless aborted
  int avg_timer  [12];
  int avg_length [12] = '{default: 40};
  always_ff @(posedge clk)
    for (int p = 0; p < 12; p++) begin
      if (avg_start[p]) begin
        avg_done[p]  <= 1'b0;
        avg_timer[p] <= avg_length[p];
      end else if (avg_abort[p]) begin
        avg_timer[p] <= 0;
      end else if (avg_timer[p] > 1) begin
        avg_timer[p] <= avg_timer[p] - 1;
      end else if (avg_timer[p] == 1) begin
        avg_timer[p] <= 0;
        avg_done[p]  <= 1'b1;
      end
    end

  // An averager's lane flag rises lane_rise cycles after its start, 41
  // being the cycle after its avg_done, and is cleared by the next start.
  // It is sticky, so a flag of an earlier run is still high when the
  // start comes.
  int lane_rise [12];
  int lane_age  [12];
  always_ff @(posedge clk)
    for (int p = 0; p < 12; p++) begin
      if (avg_start[p]) begin
        avg_lane_overflow[p] <= 1'b0;
        lane_age[p]          <= 1;
      end else if (lane_age[p] > 0) begin
        lane_age[p] <= lane_age[p] + 1;
        if (lane_age[p] == lane_rise[p]) avg_lane_overflow[p] <= 1'b1;
      end
    end

  // Averaging starts only after the links had time to take the enables.
  // A noise run silences every transmitter.
  int since_update [3];
  bit noise_started = 1'b0;
  always_ff @(posedge clk)
    for (int f = 0; f < 3; f++) begin
      since_update[f] <= cfg_update[f] ? 0 : since_update[f] + 1;
      if (avg_start[4*f +: 4] != '0) begin
        check(cfg_tx_enable[f] == (noise_started ? 4'd0 : tx_enable[4*f +: 4] & avg_start[4*f +: 4]),
              "TX enables not set at start");
        check(since_update[f] >= 64 && !cfg_update[f], "averaging started before the settings wait");
      end
    end

  // stand-in links acknowledge a change 64 cycles after it is sent
  for (genvar f = 0; f < 3; f++) begin : g_current
    assign settings_current[f] = link_ready[f] && !cfg_update[f] && since_update[f] >= 64;
  end

  // Post-processing answers each command after cmd_latency cycles. A
  // STORE_MEAS of held_port is held until the sequencer sees an ABORT and
  // then ends in that same cycle, or with held_by_bench set, until the
  // bench pulses release_held.
  int          commands [$];
  int          cmd_timer     = 0;
  int          cmd_latency   = 10;
  int          held_port     = -1;
  bit          held_by_bench = 1'b0;
  logic        release_held  = 1'b0;
  bit          cmd_held      = 1'b0;
  bit          cmd_running   = 1'b0;
  logic [7:0]  cmd_now       = '0;
  logic        cmd_finish    = 1'b0;
  logic        held_ends;

  assign held_ends = cmd_held && (held_by_bench ? release_held : seq_abort);
  assign cmd_done  = cmd_finish || held_ends;

  always_ff @(posedge clk) begin
    cmd_finish <= 1'b0;
    if (cmd_valid && cmd_ready) begin
      check({cfg_tx_enable[2], cfg_tx_enable[1], cfg_tx_enable[0]} == '0,
            "command taken while a transmitter is enabled");
      commands.push_back({cmd_op, cmd_standard, cmd_port});
      cmd_now     <= {cmd_op, cmd_standard, cmd_port};
      cmd_running <= 1'b1;
      cmd_ready   <= 1'b0;
      if (cmd_op == 2'd1 && int'(cmd_port) == held_port) cmd_held  <= 1'b1;
      else                                               cmd_timer <= cmd_latency;
    end else if (held_ends) begin
      cmd_held    <= 1'b0;
      cmd_running <= 1'b0;
      cmd_ready   <= 1'b1;
    end else if (cmd_timer == 1) begin
      cmd_finish  <= 1'b1;
      cmd_running <= 1'b0;
      cmd_ready   <= 1'b1;
      cmd_timer   <= 0;
    end else if (cmd_timer > 1) begin
      cmd_timer <= cmd_timer - 1;
    end
  end

  // where the ABORT pulse meets the commands
  bit         abort_seen      = 1'b0;
  bit         abort_during    = 1'b0;
  bit         abort_at_done   = 1'b0;
  logic [7:0] abort_command   = '0;
  logic [3:0] abort_state     = '0;
  bit         abort_in_flight = 1'b0;
  always_ff @(posedge clk)
    if (seq_abort) begin
      abort_seen      <= 1'b1;
      abort_during    <= cmd_running && !cmd_done;
      abort_at_done   <= cmd_done;
      abort_command   <= cmd_now;
      abort_state     <= seq_state;
      abort_in_flight <= !mem_writes_idle;
    end

  // cycles of the held done, the ABORT pulse and the last control write
  int cycle            = 0;
  int held_done_at     = -1;
  int abort_at         = -1;
  int control_taken    = -1;
  bit offered          = 1'b0;
  bit offered_by_abort = 1'b0;
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (reg_req_valid && reg_req_ready && reg_req_write && reg_req_addr == 32'h0040) control_taken <= cycle;
    if (held_ends)      held_done_at <= cycle;

    // any offer from the held done up to the ABORT's own cycle
    if (held_ends)      offered      <= 1'b0;
    else if (cmd_valid) offered      <= 1'b1;
    if (seq_abort) begin
      abort_at         <= cycle;
      offered_by_abort <= offered || cmd_valid;
    end
  end

  // A memory reset clears the engine's client port, which reports the lost
  // transfers with one abort pulse in the cycle in which mem_writes_idle
  // rises.
  logic lose_writes = 1'b0;
  always_ff @(posedge clk) mem_abort <= lose_writes;

  // reference marks of port 0 seen while ref_watch is set
  bit ref_watch  = 1'b0;
  int marks_seen = 0;
  always_ff @(posedge clk)
    if (ref_watch && ref_valid[0] != '0) marks_seen <= marks_seen + 1;

  // Engine writes in flight. With writes_tail set, every command taken
  // lowers mem_writes_idle, and it rises writes_tail cycles after the done
  // of the last command. A tail of 0 leaves it high.
  int writes_tail  = 0;
  int writes_timer = 0;
  always_ff @(posedge clk)
    if (lose_writes) begin
      mem_writes_idle <= 1'b1;
      writes_timer    <= 0;
    end else if (writes_tail > 0 && cmd_valid && cmd_ready) begin
      mem_writes_idle <= 1'b0;
      writes_timer    <= 0;
    end else if (writes_tail > 0 && cmd_done) begin
      writes_timer <= writes_tail;
    end else if (writes_timer > 1) begin
      writes_timer <= writes_timer - 1;
    end else if (writes_timer == 1) begin
      writes_timer    <= 0;
      mem_writes_idle <= 1'b1;
    end

  // Outputs in one cycle answer the inputs of the cycle before, so the run
  // must still show busy in the cycle after the last one with writes in
  // flight. Counted in every cycle of the bench.
  logic idle_before    = 1'b1;
  logic busy_before    = 1'b0;
  int   writes_rose_at = -1;
  int   last_done_at   = -1;
  int   busy_fell_at   = -1;
  int   early_ends     = 0;
  always_ff @(posedge clk) begin
    idle_before <= mem_writes_idle;
    busy_before <= seq_busy;
    if (mem_writes_idle && !idle_before) writes_rose_at <= cycle;
    if (cmd_done)                        last_done_at   <= cycle;
    if (busy_before && !seq_busy)        busy_fell_at   <= cycle;
    if ((!mem_writes_idle || !idle_before) && (!seq_busy || seq_done || seq_state == 4'd0))
      early_ends <= early_ends + 1;
  end

  // Transmit enables while a lost front end is away and after its return.
  // Counted from tx_watch until BUSY falls.
  bit tx_watch        = 1'b0;
  int tx_lost_on      = 0;
  int tx_others_off   = 0;
  int lost_restarts   = 0;
  int lost_updates    = 0;
  always_ff @(posedge clk)
    if (tx_watch && seq_busy) begin
      if (cfg_tx_enable[2] != '0)                         tx_lost_on++;
      if (seq_state == 4'd2 && cfg_tx_enable[0] != 4'b0011) tx_others_off++;
      if (avg_start[11:8] != '0)                          lost_restarts++;
      if (cfg_update[2])                                  lost_updates++;
    end

  // ================================================================
  // Bus tasks
  // ================================================================
  // Requests are driven and sampled on the falling edge, so the bench never
  // races the design's rising edge.
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = address;
    reg_req_wdata = data;
    while (!reg_req_ready) @(negedge clk);
    @(negedge clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    rdata = reg_rsp_rdata;
    error = reg_rsp_error;
    @(negedge clk);
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    access(1'b1, address, data, rdata, error);
    check(!error, $sformatf("write 0x%04h answered with an error", address));
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] rdata;
    bit error;
    string prefix = what == "" ? "" : {what, ": "};
    access(1'b0, address, 0, rdata, error);
    check(!error, $sformatf("%sread 0x%04h answered with an error", prefix, address));
    check((rdata & mask) == (expected & mask),
          $sformatf("%sread 0x%04h = 0x%08h, expected 0x%08h", prefix, address, rdata, expected));
  endtask

  task automatic expect_error(input bit write, input logic [31:0] address, input logic [31:0] data = 0);
    logic [31:0] rdata;
    bit error;
    access(write, address, data, rdata, error);
    check(error, $sformatf("access 0x%04h not rejected", address));
  endtask

  // FLAGS.LANE_OVERFLOW of one port
  string bad;
  int    lane_expects = 0;

  task automatic lane_flag_expect(input int port, input bit value);
    logic [31:0] flags;
    bit          error;
    lane_expects++;
    if (bad == "lane_flag" && lane_expects == 2) value = !value;
    access(1'b0, 32'h1000 + 32'h80 * port + 4 * 19, 0, flags, error);
    check(!error && flags[8] == value,
          $sformatf("FLAGS.LANE_OVERFLOW of port %0d is %0d, expected %0d", port, flags[8], value));
  endtask

  task automatic flags_expect(input int port, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
    logic [31:0] flags;
    bit          error;
    access(1'b0, 32'h1000 + 32'h80 * port + 4 * 19, 0, flags, error);
    check(!error && (flags & mask) == expected,
          $sformatf("%s: port %0d FLAGS = 0x%06h, expected 0x%06h in 0x%06h", what, port, flags, expected, mask));
  endtask

  // Commands are compared by operation and port.
  function automatic string command_list(input int list [$]);
    string names [4] = '{"STORE_REF", "STORE_MEAS", "CALIBRATE", "STORE_NOISE"};
    string text = "";
    foreach (list[i]) text = {text, $sformatf(" %s(%0d)", names[list[i][7:6]], list[i][3:0])};
    return text;
  endfunction

  task automatic commands_expect(input int expected [$], input string what);
    bit same = (commands.size() == expected.size());
    if (same)
      foreach (expected[i]) if ((commands[i] & 8'hCF) != (expected[i] & 8'hCF)) same = 1'b0;
    check(same, $sformatf("%s: commands%s, expected%s", what, command_list(commands), command_list(expected)));
  endtask

  task automatic wait_idle();
    logic [31:0] rdata;
    bit error;
    int polls = 0;
    do begin
      access(1'b0, 32'h0044, 0, rdata, error);
      polls++;
    end while (rdata[0] && polls < 2000);
    check(!rdata[0], "sequencer did not finish");
  endtask

  // Runs against the engine's writes. The specification gives no delay
  // from the last write reaching the SDRAM to BUSY falling, so the bench
  // allows WRITES_END_BOUND cycles from the later of the last done and the
  // rise of mem_writes_idle, against a tail of WRITES_TAIL cycles.
  localparam int WRITES_END_BOUND = 8;
  localparam int WRITES_TAIL      = 500;

  task automatic writes_start(input logic [31:0] control, input int tail);
    commands.delete();
    write_ok(32'h0048, 32'hFFF);
    writes_tail    = tail;
    writes_rose_at = -1;
    last_done_at   = -1;
    busy_fell_at   = -1;
    early_ends     = 0;
    write_ok(32'h0040, control);
  endtask

  task automatic writes_commands_wait(input int count);
    while (commands.size() < count || cmd_running) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // The last command holds the run in WAIT_CMD until its writes drain, and
  // the host must see BUSY and no DONE meanwhile.
  task automatic writes_status_expect(input string what);
    logic [31:0] status, wrong_status;
    bit          error;
    int          wrong = 0;
    for (int i = 0; i < 16; i++) begin
      access(1'b0, 32'h0044, 0, status, error);
      if (error || (status & 32'hF3) != 32'h61) begin
        wrong++;
        wrong_status = status;
      end
    end
    check(wrong == 0, $sformatf("%s: SEQ_STATUS = 0x%08h in %0d of 16 reads while the writes were in flight, expected BUSY in WAIT_CMD",
                                what, wrong_status, wrong));
    check(!mem_writes_idle, $sformatf("%s: writes drained before the status reads ended", what));
  endtask

  task automatic writes_end_expect(input string what);
    int after;
    wait_idle();
    wait (mem_writes_idle);
    repeat (2) @(posedge clk);
    after = writes_rose_at > last_done_at ? writes_rose_at : last_done_at;
    if (writes_rose_at < 0)
      $display("tb_core: %s, BUSY fell %0d cycles after the last done", what, busy_fell_at - last_done_at);
    else
      $display("tb_core: %s, BUSY fell %0d cycles after the last done and %0d after the writes drained",
               what, busy_fell_at - last_done_at, busy_fell_at - writes_rose_at);
    check(early_ends == 0,
          $sformatf("%s: run reported done or idle in %0d cycles while the writes were in flight", what, early_ends));
    check(last_done_at >= 0 && busy_fell_at > after && busy_fell_at - after <= WRITES_END_BOUND,
          $sformatf("%s: BUSY fell at cycle %0d, last done at %0d, writes idle at %0d, bound %0d cycles",
                    what, busy_fell_at, last_done_at, writes_rose_at, WRITES_END_BOUND));
    read_expect(32'h0044, 32'h02, 32'hF3, {what, ": SEQ_STATUS after the run"});
    writes_tail = 0;
  endtask

  // Memory domain resets as the sequencer sees them, mem_in_reset high for
  // the given cycles, with or without a lost transfer at its start
  task automatic memory_reset(input int cycles, input bit with_abort);
    @(negedge clk);
    mem_reset   = 1'b1;
    lose_writes = with_abort;
    @(negedge clk);
    lose_writes = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    mem_reset = 1'b0;
  endtask

  task automatic memory_abort();
    @(negedge clk);
    lose_writes = 1'b1;
    @(negedge clk);
    lose_writes = 1'b0;
  endtask

  // all three references of the masked ports, each store without error
  task automatic references_store(input logic [11:0] ports, input string what);
    for (int standard = 0; standard < 3; standard++) begin
      write_ok(32'h0048, 32'hFFF);
      write_ok(32'h0040, 32'h11 | (standard << 8));
      wait_idle();
      read_expect(32'h0048, 32'h000, 32'hFFF, $sformatf("%s: SEQ_ERROR of reference store %0d", what, standard));
      read_expect(32'h0060 + 4 * standard, ports, ports,
                  $sformatf("%s: mark of reference store %0d", what, standard));
      for (int p = 0; p < 12; p++)
        if (ports[p]) flags_expect(p, 32'h000, 32'h7FF, $sformatf("%s: reference store %0d", what, standard));
    end
  endtask

  task automatic state_wait(input logic [3:0] state, input string what);
    logic [31:0] status;
    bit          error;
    int          polls = 0;
    do begin
      access(1'b0, 32'h0044, 0, status, error);
      polls++;
    end while (status[7:4] != state && status[0] && polls < 2000);
    check(status[7:4] == state, $sformatf("%s: SEQ_STATUS never showed state %0d", what, state));
  endtask

  // Sampled on the falling edge, where the command list and cmd_running
  // agree.
  task automatic command_end_wait(input int count);
    do @(negedge clk);
    while (commands.size() < count || cmd_running);
  endtask

  task automatic no_calibrate_expect(input string what);
    int given = 0;
    foreach (commands[i]) if (commands[i][7:6] == 2'd2) given++;
    check(given == 0, $sformatf("%s: commands%s, expected no CALIBRATE", what, command_list(commands)));
  endtask

  // ================================================================
  // Cases
  // ================================================================
  logic [31:0] rdata;
  bit          error;
  int          earlier [3];
  int          abort_delay;
  int          gap_runs;
  int          offered_runs;

  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    repeat (4) @(posedge clk);
    bus_rst_n  <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // identity and decode
    $display("tb_core: identity and decode");
    read_expect(32'h0000, 32'h5345_4C54);
    read_expect(32'h0004, 32'h010C_0300);
    expect_error(1'b0, 32'h0012);
    expect_error(1'b0, 32'h0014);
    expect_error(1'b0, 32'h0001_0000);
    expect_error(1'b0, 32'h1000 + 32'h80 * 12);
    write_ok(32'h0010, 32'hDEAD_BEEF);
    read_expect(32'h0010, 32'hDEAD_BEEF);
    read_expect(32'h0054, 32'd2);
    read_expect(32'h005C, 32'h07FE_0001);
    read_expect(32'h0074, 32'd48);

    // Length entries keep only their listed bits, and thresholds read
    // back with bit 17 repeated above it.
    $display("tb_core: table bits not listed");
    write_ok(32'h0500, 32'hABCD_0123);
    write_ok(32'h0504, 32'h1234_0456);
    write_ok(32'h0508, 32'hFFFE_0001);
    write_ok(32'h050C, 32'hFFFF_1234);
    write_ok(32'h05F0, 32'h8000_FFFF);
    write_ok(32'h05F4, 32'hFFFF_8001);
    write_ok(32'h05F8, 32'h0003_FFFF);
    write_ok(32'h05FC, 32'h8000_0001);
    write_ok(32'h0400, 32'hABC2_0001);
    write_ok(32'h04FC, 32'hFFF1_2345);
    read_expect(32'h0500, 32'h0000_0123, 32'hFFFF_FFFF, "P[0]");
    read_expect(32'h0504, 32'h0000_0456, 32'hFFFF_FFFF, "LEN[0]");
    read_expect(32'h0508, 32'h0000_0001, 32'hFFFF_FFFF, "SL[0]");
    read_expect(32'h050C, 32'hFFFF_1234, 32'hFFFF_FFFF, "LB[0]");
    read_expect(32'h05F0, 32'h0000_FFFF, 32'hFFFF_FFFF, "P[15]");
    read_expect(32'h05F4, 32'h0000_8001, 32'hFFFF_FFFF, "LEN[15]");
    read_expect(32'h05F8, 32'h0001_FFFF, 32'hFFFF_FFFF, "SL[15]");
    read_expect(32'h05FC, 32'h8000_0001, 32'hFFFF_FFFF, "LB[15]");
    read_expect(32'h0400, 32'hFFFE_0001, 32'hFFFF_FFFF, "T[0]");
    read_expect(32'h04FC, 32'h0001_2345, 32'hFFFF_FFFF, "T[63]");

    // symbol writes reach ready links only, and a refill copies the master
    $display("tb_core: symbol writes reach ready links only");
    link_ready = 3'b101;
    repeat (100) @(posedge clk);
    earlier = copy_writes;
    for (int i = 0; i < 8; i++) write_ok(32'h2000 + 4 * i, 32'(100 * i - 300));
    read_expect(32'h2000 + 4 * 1, 32'hFFFF_FF38);
    check(copy_writes[0] - earlier[0] == 8 && copy_writes[2] - earlier[2] == 8,
          "symbol writes missing at a ready link");
    check(copy_writes[1] == earlier[1], "symbol write reached a link that is not ready");
    refill_next[1] = 0;
    refill_req[1]  = 1'b1;
    repeat (5) @(posedge clk);
    write_ok(32'h2000 + 4 * 9, 32'd77);
    wait (link_ready[1]);
    for (int i = 0; i < 10; i++)
      check(tx_copy[1][i] == tx_copy[0][i] || i == 8, "refilled copy differs from the master");
    check(tx_copy[1][9] == 14'd77, "write during the refill lost at the refilled link");

    // settings and a store of all three references on ports 0 and 9
    $display("tb_core: settings and a store of all three references on ports 0 and 9");
    repeat (200) @(posedge clk);
    write_ok(32'h004C, 32'h201);
    write_ok(32'h0050, 32'd3);
    for (int standard = 0; standard < 3; standard++) begin
      write_ok(32'h0040, 32'h11 | (standard << 8));
      if (standard == 0) begin
        expect_error(1'b1, 32'h0050, 32'd4);
        expect_error(1'b1, 32'h2000, 32'd1);
        write_ok(32'h0040, 32'h11);
        read_expect(32'h0048, 32'h301, 32'h301);
        write_ok(32'h0048, 32'h3FF);
      end
      wait_idle();
    end
    read_expect(32'h0060, 32'h201);
    read_expect(32'h0064, 32'h201);
    read_expect(32'h0068, 32'h201);
    check(commands.size() == 6, $sformatf("%0d store commands, expected 6", commands.size()));

    // a measurement in which front end 2 is lost while averaging
    $display("tb_core: a measurement in which front end 2 is lost while averaging");
    commands.delete();
    write_ok(32'h0044, 32'h2);
    write_ok(32'h0040, 32'h01);
    wait (avg_start != '0);
    repeat (5) @(posedge clk);
    link_ready[2] = 1'b0;
    wait_idle();
    read_expect(32'h1000 + 32'h80 * 9 + 4 * 19, 32'h01, 32'h3F);
    read_expect(32'h1000 + 32'h80 * 0 + 4 * 19, 32'h20, 32'h3F);
    read_expect(32'h0048, 32'h20, 32'h20);
    check(commands.size() == 2, $sformatf("%0d measurement commands, expected 2", commands.size()));

    // an abort while averaging ends the run without results
    commands.delete();
    write_ok(32'h0048, 32'h3FF);
    write_ok(32'h004C, 32'h001);
    write_ok(32'h0040, 32'h11);
    wait (avg_start != '0);
    write_ok(32'h0040, 32'h12);
    wait_idle();
    read_expect(32'h0048, 32'h80, 32'h80);
    read_expect(32'h1000 + 4 * 19, 32'h02, 32'h3F);
    check(commands.size() == 0, "commands issued after an abort");

    // FLAGS.LANE_OVERFLOW of counted symbols on ports 0 and 5. The flag of
    // port 0 rises after its avg_done, port 3 is outside the run with its
    // averager's flag high, and port 5 stays clean.
    $display("tb_core: lane overflow of counted symbols");
    write_ok(32'h004C, 32'h021);
    lane_rise[0]   = 41;
    lane_rise[5]   = 0;
    lane_forced[3] = 1'b1;
    noise_started  = 1'b1;
    write_ok(32'h0040, 32'h21);
    wait_idle();
    lane_flag_expect(0, 1'b1);
    lane_flag_expect(3, 1'b0);
    lane_flag_expect(5, 1'b0);
    read_expect(32'h1000 + 32'h80 * 0 + 4 * 19, 32'h400, 32'h400);

    // Port 0's averager still shows the flag of the last run when it
    // takes the next start, which must not count. Port 5's flag rises in
    // the middle of the averaging.
    lane_rise[0] = 0;
    lane_rise[5] = 20;
    noise_started = 1'b0;
    write_ok(32'h0040, 32'h11);
    wait_idle();
    lane_flag_expect(0, 1'b0);
    lane_flag_expect(5, 1'b1);

    // START clears the bit while port 5's averager flag is still high
    // from the last run, and a clean run leaves it clear.
    lane_rise[5]   = 0;
    lane_forced[3] = 1'b0;
    write_ok(32'h004C, 32'h020);
    noise_started  = 1'b1;
    write_ok(32'h0040, 32'h21);
    check(seq_busy, "run over before FLAGS was read");
    lane_flag_expect(5, 1'b0);
    wait_idle();
    lane_flag_expect(5, 1'b0);
    noise_started = 1'b0;

    // Front end 2 returns first, through a refill.
    refill_next[2] = 0;
    refill_req[2]  = 1'b1;
    wait (link_ready[2]);
    repeat (200) @(posedge clk);

    // Front end 2 is lost while ports 0, 1, 8 and 9 average and returns
    // while ports 0 and 1 still average. Ports 8 and 9 stay out of the
    // run, so front end 2 must take its settings with every transmitter
    // off and keep them off until BUSY falls.
    $display("tb_core: a front end lost while averaging returns silent");
    commands.delete();
    write_ok(32'h0048, 32'hFFF);
    write_ok(32'h004C, 32'h303);
    for (int p = 0; p < 12; p++) avg_length[p] = 6000;
    write_ok(32'h0040, 32'h11);
    wait (avg_start != '0);
    check(avg_start == 12'h303, $sformatf("return run: averagers 0x%03h started, expected 0x303", avg_start));
    repeat (20) @(posedge clk);
    check(cfg_tx_enable[0] == 4'b0011 && cfg_tx_enable[2] == 4'b0011,
          "return run: transmit enables of ports 0, 1, 8 and 9 not set while averaging");
    @(negedge clk);
    link_ready[2]  = 1'b0;
    refill_next[2] = 0;
    refill_req[2]  = 1'b1;

    // The enables are registered, so a few cycles are allowed for them to
    // fall. The link is not ready meanwhile and takes no settings.
    repeat (4) @(posedge clk);
    tx_watch = 1'b1;
    wait (link_ready[2]);
    check(seq_state == 4'd2 && avg_done[1:0] == 2'b00,
          "return run: ports 0 and 1 no longer averaging when front end 2 returned");
    lost_updates = 0;
    repeat (300) @(posedge clk);
    check(seq_state == 4'd2, "return run: ports 0 and 1 no longer averaging 300 cycles after the return");
    check(lost_updates > 0, "return run: settings not sent to front end 2 after its return");
    wait_idle();
    tx_watch = 1'b0;
    check(tx_lost_on == 0,
          $sformatf("return run: front end 2 transmit enables set in %0d cycles after its loss", tx_lost_on));
    check(tx_others_off == 0,
          $sformatf("return run: ports 0 and 1 transmit enables lost in %0d cycles of averaging", tx_others_off));
    check(lost_restarts == 0, "return run: averagers of front end 2 started again");
    check(cfg_tx_enable[0] == '0 && cfg_tx_enable[2] == '0, "return run: transmit enables left set after the run");
    flags_expect(0, 32'h00, 32'h23, "return run");
    flags_expect(1, 32'h00, 32'h23, "return run");
    flags_expect(8, 32'h01, 32'h23, "return run");
    flags_expect(9, 32'h01, 32'h23, "return run");
    read_expect(32'h0048, 32'h20, 32'hA0, "return run: SEQ_ERROR");
    commands_expect('{8'h00, 8'h01}, "return run");
    for (int p = 0; p < 12; p++) avg_length[p] = 40;

    // all three references on port 5
    write_ok(32'h004C, 32'h020);
    for (int standard = 0; standard < 3; standard++) begin
      write_ok(32'h0040, 32'h11 | (standard << 8));
      wait_idle();
    end
    read_expect(32'h0060, 32'h221, 32'h221, "references for the abort runs");
    read_expect(32'h0064, 32'h221, 32'h221, "references for the abort runs");
    read_expect(32'h0068, 32'h221, 32'h221, "references for the abort runs");

    // ABORT while the STORE_MEAS of port 5 runs, in a measurement on
    // ports 0, 5 and 9, then an ABORT in the cycle of that STORE_MEAS's
    // done. Either way port 0 keeps its result and the run ends with no
    // further command.
    for (int timing = 0; timing < 2; timing++) begin
      string what;
      what = timing == 0 ? "abort during STORE_MEAS" : "abort at the STORE_MEAS done";
      $display("tb_core: %s", what);
      commands.delete();
      write_ok(32'h0048, 32'hFFF);
      write_ok(32'h0044, 32'h2);
      write_ok(32'h004C, 32'h221);
      cmd_latency = 400;
      held_port   = timing == 0 ? -1 : 5;
      abort_seen  = 1'b0;
      write_ok(32'h0040, 32'h01);
      wait (cmd_running && cmd_now[7:6] == 2'd1 && cmd_now[3:0] == 4'd5);
      write_ok(32'h0040, 32'h02);
      wait_idle();
      check(abort_seen && abort_command[7:6] == 2'd1 && abort_command[3:0] == 4'd5 &&
            (timing == 0 ? abort_during : abort_at_done),
            $sformatf("%s: the ABORT did not meet the STORE_MEAS of port 5 as intended", what));
      commands_expect('{8'h40, 8'h80, 8'h45}, what);
      flags_expect(0, 32'h20, 32'h23, what);
      flags_expect(5, 32'h02, 32'h23, what);
      flags_expect(9, 32'h02, 32'h23, what);
      read_expect(32'h0048, 32'h80, 32'hFF, {what, ": SEQ_ERROR"});
      read_expect(32'h0044, 32'h2, 32'h3, {what, ": SEQ_STATUS"});
    end
    cmd_latency = 10;
    held_port   = -1;

    // ABORT one to five cycles after the done of port 5's
    // STORE_MEAS, each in a measurement on ports 0, 5 and 9. An abort that
    // meets no offered command must end the run without port 5's
    // CALIBRATE. Once the CALIBRATE is offered it is the command in
    // progress and runs, and port 9 is aborted either way.
    $display("tb_core: abort sweep after the STORE_MEAS done");

    // An ABORT while idle has no effect. It gives the delay from the write
    // to the pulse at the sequencer.
    write_ok(32'h0040, 32'h02);
    repeat (8) @(posedge clk);
    abort_delay = abort_at >= control_taken ? abort_at - control_taken : -1;
    gap_runs     = 0;
    offered_runs = 0;
    for (int gap = 1; gap <= 5; gap++) begin
      string what;
      int    write_wait, release_wait;
      what = gap == 1 ? "abort 1 cycle after the STORE_MEAS done"
                      : $sformatf("abort %0d cycles after the STORE_MEAS done", gap);
      $display("tb_core: %s", what);
      commands.delete();
      write_ok(32'h0048, 32'hFFF);
      write_ok(32'h0044, 32'h2);
      write_ok(32'h004C, 32'h221);
      held_port     = 5;
      held_by_bench = 1'b1;
      write_ok(32'h0040, 32'h01);
      wait (cmd_held);

      // The write is taken abort_delay cycles before the pulse reaches the
      // sequencer, so either the write or the release goes first.
      write_wait   = gap > abort_delay ? gap - abort_delay : 0;
      release_wait = gap > abort_delay ? 0 : abort_delay - gap;
      if (bad == "abort_timing") write_wait++;
      @(negedge clk);
      fork
        begin
          repeat (write_wait) @(negedge clk);
          write_ok(32'h0040, 32'h02);
        end
        begin
          repeat (release_wait + 1) @(negedge clk);
          release_held = 1'b1;
          @(negedge clk);
          release_held = 1'b0;
        end
      join
      wait_idle();
      $display("tb_core: %s, CALIBRATE %s", what, offered_by_abort ? "already offered" : "not yet offered");

      check(abort_delay >= 0 && abort_at - held_done_at == gap,
            $sformatf("%s: ABORT reached the sequencer %0d cycles after the done", what, abort_at - held_done_at));
      if (offered_by_abort) begin
        offered_runs++;
        commands_expect('{8'h40, 8'h80, 8'h45, 8'h85}, what);
        flags_expect(5, 32'h20, 32'h23, what);
      end else begin
        gap_runs++;
        commands_expect('{8'h40, 8'h80, 8'h45}, what);
        flags_expect(5, 32'h02, 32'h23, what);
      end
      flags_expect(0, 32'h20, 32'h23, what);
      flags_expect(9, 32'h02, 32'h23, what);
      read_expect(32'h0048, 32'h80, 32'hFF, {what, ": SEQ_ERROR"});
      read_expect(32'h0044, 32'h2, 32'h3, {what, ": SEQ_STATUS"});
    end
    check(gap_runs > 0, "abort sweep: no ABORT met the gap between STORE_MEAS and CALIBRATE");
    check(offered_runs > 0, "abort sweep: no ABORT met an offered CALIBRATE");
    held_port     = -1;
    held_by_bench = 1'b0;

    // masked ports whose receive enable is clear are dropped at the start
    $display("tb_core: masked ports with their receive enable clear");
    commands.delete();
    write_ok(32'h0048, 32'hFFF);
    write_ok(32'h0028, 32'hFF7);
    write_ok(32'h004C, 32'h008);
    write_ok(32'h0040, 32'h11);
    wait_idle();
    read_expect(32'h0048, 32'h808 ^ (bad == "rx_disabled" ? 32'h800 : 32'h0), 32'hFFF);
    flags_expect(3, 32'h200, 32'h220, "port 3 alone, receive off");
    check(commands.size() == 0, "commands issued for a receive-disabled port alone");
    commands.delete();
    write_ok(32'h0048, 32'hFFF);
    write_ok(32'h004C, 32'h009);
    write_ok(32'h0040, 32'h11);
    wait_idle();
    read_expect(32'h0048, 32'h800, 32'hFFF);
    flags_expect(3, 32'h200, 32'h220, "port 3 beside port 0, receive off");
    flags_expect(0, 32'h000, 32'h220, "port 0 beside port 3");
    commands_expect('{8'h00}, "store with ports 0 and 3 masked, port 3 receive off");
    write_ok(32'h0028, 32'hFFF);
    write_ok(32'h0048, 32'hFFF);

    // The engine's writes are still in flight when the last command of a
    // run on ports 0 and 5 ends, and drain WRITES_TAIL cycles later.
    $display("tb_core: writes in flight, measurement");
    write_ok(32'h004C, 32'h021);
    writes_start(32'h01, WRITES_TAIL);
    writes_commands_wait(4);
    writes_status_expect("writes in flight, measurement");
    writes_end_expect("writes in flight, measurement");
    commands_expect('{8'h40, 8'h80, 8'h45, 8'h85}, "writes in flight, measurement");
    flags_expect(0, 32'h20, 32'h23, "writes in flight, measurement");
    flags_expect(5, 32'h20, 32'h23, "writes in flight, measurement");
    read_expect(32'h0048, 32'h00, 32'hFFF, "writes in flight, measurement: SEQ_ERROR");

    $display("tb_core: writes in flight, noise run");
    noise_started = 1'b1;
    writes_start(32'h21, WRITES_TAIL);
    writes_commands_wait(2);
    writes_status_expect("writes in flight, noise run");
    writes_end_expect("writes in flight, noise run");
    noise_started = 1'b0;
    commands_expect('{8'hC0, 8'hC5}, "writes in flight, noise run");
    flags_expect(0, 32'h400, 32'h403, "writes in flight, noise run");
    flags_expect(5, 32'h400, 32'h403, "writes in flight, noise run");
    read_expect(32'h0048, 32'h00, 32'hFFF, "writes in flight, noise run: SEQ_ERROR");

    $display("tb_core: writes in flight, reference store");
    writes_start(32'h11, WRITES_TAIL);
    writes_commands_wait(2);
    writes_status_expect("writes in flight, reference store");
    writes_end_expect("writes in flight, reference store");
    commands_expect('{8'h00, 8'h05}, "writes in flight, reference store");
    read_expect(32'h0060, 32'h221, 32'h221, "writes in flight, reference store");
    read_expect(32'h0048, 32'h00, 32'hFFF, "writes in flight, reference store: SEQ_ERROR");

    // ABORT while the last command's writes drain. Every port already has
    // its result, so only SEQ_ERROR.ABORTED shows it.
    $display("tb_core: writes in flight, ABORT after the last done");
    writes_start(32'h01, WRITES_TAIL);
    writes_commands_wait(4);
    abort_seen = 1'b0;
    write_ok(32'h0040, 32'h02);
    writes_status_expect("writes in flight, ABORT after the last done");
    writes_end_expect("writes in flight, ABORT after the last done");
    check(abort_seen && abort_in_flight && abort_state == 4'd6,
          $sformatf("writes in flight, ABORT after the last done: ABORT met state %0d with mem_writes_idle %0d",
                    abort_state, !abort_in_flight));
    commands_expect('{8'h40, 8'h80, 8'h45, 8'h85}, "writes in flight, ABORT after the last done");
    flags_expect(0, 32'h20, 32'h23, "writes in flight, ABORT after the last done");
    flags_expect(5, 32'h20, 32'h23, "writes in flight, ABORT after the last done");
    read_expect(32'h0048, 32'h80, 32'hFFF, "writes in flight, ABORT after the last done: SEQ_ERROR");

    // ABORT during port 5's STORE_MEAS, whose writes then drain
    $display("tb_core: writes in flight, ABORT during STORE_MEAS");
    cmd_latency = 400;
    abort_seen  = 1'b0;
    writes_start(32'h01, WRITES_TAIL);
    wait (cmd_running && cmd_now[7:6] == 2'd1 && cmd_now[3:0] == 4'd5);
    write_ok(32'h0040, 32'h02);
    writes_commands_wait(3);
    writes_status_expect("writes in flight, ABORT during STORE_MEAS");
    writes_end_expect("writes in flight, ABORT during STORE_MEAS");
    check(abort_seen && abort_during && abort_command[7:6] == 2'd1 && abort_command[3:0] == 4'd5,
          "writes in flight, ABORT during STORE_MEAS: the ABORT did not meet the STORE_MEAS of port 5");
    cmd_latency = 10;
    commands_expect('{8'h40, 8'h80, 8'h45}, "writes in flight, ABORT during STORE_MEAS");
    flags_expect(0, 32'h20, 32'h23, "writes in flight, ABORT during STORE_MEAS");
    flags_expect(5, 32'h02, 32'h23, "writes in flight, ABORT during STORE_MEAS");
    read_expect(32'h0048, 32'h80, 32'hFFF, "writes in flight, ABORT during STORE_MEAS: SEQ_ERROR");

    // no write in flight when the last command ends
    $display("tb_core: writes drained, measurement");
    writes_start(32'h01, 0);
    writes_end_expect("writes drained, measurement");
    commands_expect('{8'h40, 8'h80, 8'h45, 8'h85}, "writes drained, measurement");
    flags_expect(5, 32'h20, 32'h23, "writes drained, measurement");

    // A memory reset between two bursts of port 0's CALIBRATE comes with
    // no abort. It clears every mark, and the CALIBRATE must fail.
    $display("tb_core: memory reset during CALIBRATE");
    write_ok(32'h004C, 32'h001);
    write_ok(32'h0050, 32'd0);
    write_ok(32'h0054, 32'd0);
    references_store(12'h001, "memory reset during CALIBRATE");
    commands.delete();
    write_ok(32'h0048, 32'hFFF);
    cmd_latency = 200;
    write_ok(32'h0040, 32'h01);
    wait (cmd_running && cmd_now[7:6] == 2'd2 && cmd_now[3:0] == 4'd0);
    repeat (50) @(posedge clk);
    memory_reset(20, 1'b0);
    check(cmd_running && cmd_now[7:6] == 2'd2,
          "memory reset during CALIBRATE: CALIBRATE ended before the reset did");
    wait_idle();
    cmd_latency = 10;
    commands_expect('{8'h40, 8'h80}, "memory reset during CALIBRATE");
    read_expect(32'h0060, 32'h000, 32'hFFF, "memory reset during CALIBRATE: REF_OPEN");
    read_expect(32'h0064, 32'h000, 32'hFFF, "memory reset during CALIBRATE: REF_SHORT");
    read_expect(32'h0068, 32'h000, 32'hFFF, "memory reset during CALIBRATE: REF_LOAD");
    read_expect(32'h0048, 32'h040, 32'hFFF, "memory reset during CALIBRATE: SEQ_ERROR");
    flags_expect(0, 32'h10, 32'h3F, "memory reset during CALIBRATE");

    // A memory reset while ports 0 and 1 average leaves their STORE_MEAS
    // without references, so neither port gets a CALIBRATE.
    $display("tb_core: memory reset while averaging");
    write_ok(32'h004C, 32'h003);
    write_ok(32'h0050, 32'd1);
    references_store(12'h003, "memory reset while averaging");
    commands.delete();
    write_ok(32'h0048, 32'hFFF);
    for (int p = 0; p < 12; p++) avg_length[p] = 400;
    write_ok(32'h0040, 32'h01);
    state_wait(4'd2, "memory reset while averaging");
    memory_reset(20, 1'b0);
    check(seq_state == 4'd2, "memory reset while averaging: averaging ended before the reset did");
    wait_idle();
    for (int p = 0; p < 12; p++) avg_length[p] = 40;
    no_calibrate_expect("memory reset while averaging");
    read_expect(32'h0060, 32'h000, 32'h003, "memory reset while averaging: REF_OPEN");
    read_expect(32'h0048, 32'h040, 32'hFFF, "memory reset while averaging: SEQ_ERROR");
    flags_expect(0, 32'h10, 32'h3F, "memory reset while averaging");
    flags_expect(1, 32'h10, 32'h3F, "memory reset while averaging");

    // A memory reset between two bursts of port 0's STORE_REF. Port 5's
    // STORE_REF follows the reset and stores its mark.
    $display("tb_core: memory reset during STORE_REF");
    write_ok(32'h004C, 32'h021);
    write_ok(32'h0048, 32'hFFF);
    commands.delete();
    cmd_latency = 200;
    write_ok(32'h0040, 32'h111);
    wait (cmd_running && cmd_now[7:6] == 2'd0 && cmd_now[3:0] == 4'd0);
    repeat (50) @(posedge clk);
    memory_reset(20, 1'b0);
    check(cmd_running && cmd_now[7:6] == 2'd0 && cmd_now[3:0] == 4'd0,
          "memory reset during STORE_REF: STORE_REF ended before the reset did");
    marks_seen = 0;
    ref_watch  = 1'b1;
    wait_idle();
    ref_watch   = 1'b0;
    cmd_latency = 10;
    check(marks_seen == 0,
          $sformatf("memory reset during STORE_REF: a mark of port 0 set in %0d cycles after the reset", marks_seen));
    commands_expect('{8'h00, 8'h05}, "memory reset during STORE_REF");
    read_expect(32'h0064, 32'h020, 32'h021, "memory reset during STORE_REF: REF_SHORT");
    read_expect(32'h0048, 32'h040, 32'hFFF, "memory reset during STORE_REF: SEQ_ERROR");
    flags_expect(0, 32'h10, 32'h3F, "memory reset during STORE_REF");
    flags_expect(5, 32'h00, 32'h3F, "memory reset during STORE_REF");

    // Port 0's STORE_MEAS has ended at post-processing, and a memory reset
    // aborts its writes still in flight.
    $display("tb_core: transfer lost after the STORE_MEAS done");
    write_ok(32'h004C, 32'h001);
    references_store(12'h001, "transfer lost after the STORE_MEAS done");
    writes_start(32'h01, WRITES_TAIL);
    command_end_wait(1);
    repeat (100) @(posedge clk);
    check(!mem_writes_idle, "transfer lost after the STORE_MEAS done: writes drained before the reset");
    memory_reset(20, 1'b1);
    wait_idle();
    writes_tail = 0;
    commands_expect('{8'h40}, "transfer lost after the STORE_MEAS done");
    read_expect(32'h0048, 32'h040, 32'hFFF, "transfer lost after the STORE_MEAS done: SEQ_ERROR");
    flags_expect(0, 32'h10, 32'h3F, "transfer lost after the STORE_MEAS done");

    // The client port reports a write of port 0's STORE_NOISE lost. The
    // abort alone must fail the command.
    $display("tb_core: transfer lost after the STORE_NOISE done");
    write_ok(32'h004C, 32'h021);
    noise_started = 1'b1;
    writes_start(32'h21, WRITES_TAIL);
    command_end_wait(1);
    repeat (100) @(posedge clk);
    check(!mem_writes_idle, "transfer lost after the STORE_NOISE done: writes drained before the abort");
    memory_abort();
    wait_idle();
    noise_started = 1'b0;
    writes_tail   = 0;
    commands_expect('{8'hC0, 8'hC5}, "transfer lost after the STORE_NOISE done");
    read_expect(32'h0048, 32'h040, 32'hFFF, "transfer lost after the STORE_NOISE done: SEQ_ERROR");
    flags_expect(0, 32'h010, 32'h413, "transfer lost after the STORE_NOISE done");
    flags_expect(5, 32'h400, 32'h413, "transfer lost after the STORE_NOISE done");

    // Commands offered while the memory domain is already in reset wait for
    // it and must not fail. The reset rises during STOP and ends while the
    // first command runs.
    for (int run = 0; run < 2; run++) begin
      string what;
      what = run == 0 ? "STORE_NOISE offered in a memory reset" : "STORE_REF offered in a memory reset";
      $display("tb_core: %s", what);
      write_ok(32'h004C, run == 0 ? 32'h021 : 32'h001);
      write_ok(32'h0048, 32'hFFF);
      commands.delete();
      cmd_latency   = 200;
      noise_started = run == 0;
      write_ok(32'h0040, run == 0 ? 32'h21 : 32'h211);
      wait (seq_state == 4'd3);
      fork
        memory_reset(20, 1'b0);
        begin
          wait (cmd_valid);
          check(mem_reset, $sformatf("%s: command offered after the reset", what));
        end
      join
      check(cmd_running && cmd_now[3:0] == 4'd0, $sformatf("%s: command ended before the reset did", what));
      wait_idle();
      cmd_latency   = 10;
      noise_started = 1'b0;
      read_expect(32'h0048, 32'h000, 32'hFFF, {what, ": SEQ_ERROR"});
      if (run == 0) begin
        commands_expect('{8'hC0, 8'hC5}, what);
        flags_expect(0, 32'h400, 32'h413, what);
        flags_expect(5, 32'h400, 32'h413, what);
      end else begin
        commands_expect('{8'h00}, what);
        read_expect(32'h0068, 32'h001, 32'h001, {what, ": REF_LOAD"});
        flags_expect(0, 32'h000, 32'h7FF, what);
      end
    end

    // a reference store gives no RESULT
    $display("tb_core: no RESULT after a reference store");
    write_ok(32'h004C, 32'h001);
    write_ok(32'h0048, 32'hFFF);
    write_ok(32'h0040, 32'h011);
    wait_idle();
    read_expect(32'h0048, 32'h000, 32'hFFF, "no RESULT after a reference store: SEQ_ERROR");
    flags_expect(0, 32'h000, 32'h7FF, "no RESULT after a reference store");

    // ABORT during port 5's STORE_REF in a store on ports 0, 5 and 9.
    // Ports 0 and 5 have their references stored, so only port 9 is
    // aborted.
    $display("tb_core: abort during a reference store");
    write_ok(32'h004C, 32'h221);
    write_ok(32'h0048, 32'hFFF);
    commands.delete();
    cmd_latency = 200;
    abort_seen  = 1'b0;
    write_ok(32'h0040, 32'h011);
    wait (cmd_running && cmd_now[7:6] == 2'd0 && cmd_now[3:0] == 4'd5);
    write_ok(32'h0040, 32'h02);
    wait_idle();
    cmd_latency = 10;
    check(abort_seen && abort_during && abort_command[7:6] == 2'd0 && abort_command[3:0] == 4'd5,
          "abort during a reference store: the ABORT did not meet the STORE_REF of port 5");
    commands_expect('{8'h00, 8'h05}, "abort during a reference store");
    read_expect(32'h0060, 32'h021, 32'h221, "abort during a reference store: REF_OPEN");
    read_expect(32'h0048, 32'h080, 32'hFFF, "abort during a reference store: SEQ_ERROR");
    flags_expect(0, 32'h00, 32'h3F, "abort during a reference store");
    flags_expect(5, 32'h00, 32'h3F, "abort during a reference store");
    flags_expect(9, 32'h02, 32'h3F, "abort during a reference store");

    // a change of L invalidates every reference
    $display("tb_core: a change of L invalidates every reference");
    write_ok(32'h0020, 32'd137);
    read_expect(32'h0060, 32'h0);

    // core reset: error until released, then default settings
    $display("tb_core: core reset");
    write_ok(32'h0008, 32'h1);
    expect_error(1'b0, 32'h0010);
    read_expect(32'h0000, 32'h5345_4C54);
    core_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    core_rst_n = 1'b1;
    @(posedge clk);
    read_expect(32'h0010, 32'h0);
    read_expect(32'h0020, 32'h0);

    if (errors == 0) $display("tb_core: PASS");
    else             $display("tb_core: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_core: FAIL, time-out");
    $finish;
  end

endmodule
