// ------------------------------------------------------------------
// tb_mem_system.sv - SDRAM subsystem: trace load, throttling, resets
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_mem_system;

  parameter int LOAD_TIME_NS = 60_000;

  localparam int MEM_HALF    = 4630;
  localparam int CORE_HALF   = 9259;
  localparam int HOST_HALF   = 4000;
  localparam int PHASE       = 6656;
  localparam int BOARD_DELAY = 800;
  localparam int ENGINE      = 0;
  localparam int HOST        = 1;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  logic mem_clk = 1'b0, sdram_pll_clk = 1'b0, core_clk = 1'b0, host_clk = 1'b0;
  int   fault = 0;
  int   seed  = 1;
  bit   trace_steps;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace_steps = $test$plusargs("steps");
  end

  always #(MEM_HALF) mem_clk = ~mem_clk;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HOST_HALF) host_clk = ~host_clk;
  initial begin
    #(PHASE);
    forever #(MEM_HALF) sdram_pll_clk = ~sdram_pll_clk;
  end

  logic mem_source_n = 1'b0, core_source_n = 1'b0, host_source_n = 1'b0;
  logic mem_rst_n, core_rst_n, host_rst_n;

  selt_reset_sync mem_sync  (.clk (mem_clk),  .rst_in_n (mem_source_n),  .rst_out_n (mem_rst_n));
  selt_reset_sync core_sync (.clk (core_clk), .rst_in_n (core_source_n), .rst_out_n (core_rst_n));
  selt_reset_sync host_sync (.clk (host_clk), .rst_in_n (host_source_n), .rst_out_n (host_rst_n));

  // ----------------------------------------------------------------
  // Device under test and memory
  // ----------------------------------------------------------------
  logic        req_valid [2], req_ready [2], req_write [2];
  logic [23:0] req_addr [2];
  logic [8:0]  req_len [2];
  logic        wr_valid [2], wr_ready [2], rd_valid [2], rd_ready [2], abort [2];
  logic [15:0] wr_data [2], rd_data [2];
  logic        trace_valid = 1'b0, trace_ready;
  logic [15:0] trace_data = '0;

  logic        p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n;
  logic [1:0]  p_ba, p_dqm;
  logic [12:0] p_a;
  wire  [15:0] dq_bus;

  selt_mem_system #(.INIT_CYCLES (300)) dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_rst_n),
    .sdram_pll_clk    (sdram_pll_clk),
    .engine_req_valid (req_valid[ENGINE]),
    .engine_req_ready (req_ready[ENGINE]),
    .engine_req_write (req_write[ENGINE]),
    .engine_req_addr  (req_addr[ENGINE]),
    .engine_req_len   (req_len[ENGINE]),
    .engine_wr_valid  (wr_valid[ENGINE]),
    .engine_wr_ready  (wr_ready[ENGINE]),
    .engine_wr_data   (wr_data[ENGINE]),
    .engine_rd_valid  (rd_valid[ENGINE]),
    .engine_rd_ready  (rd_ready[ENGINE]),
    .engine_rd_data   (rd_data[ENGINE]),
    .engine_abort     (abort[ENGINE]),
    .host_req_valid   (req_valid[HOST]),
    .host_req_ready   (req_ready[HOST]),
    .host_req_write   (req_write[HOST]),
    .host_req_addr    (req_addr[HOST]),
    .host_req_len     (req_len[HOST]),
    .host_wr_valid    (wr_valid[HOST]),
    .host_wr_ready    (wr_ready[HOST]),
    .host_wr_data     (wr_data[HOST]),
    .host_rd_valid    (rd_valid[HOST]),
    .host_rd_ready    (rd_ready[HOST]),
    .host_rd_data     (rd_data[HOST]),
    .host_abort       (abort[HOST]),
    .trace_valid      (trace_valid),
    .trace_data       (trace_data),
    .trace_ready      (trace_ready),
    .sdram_clk        (p_clk),
    .sdram_cke        (p_cke),
    .sdram_cs_n       (p_cs_n),
    .sdram_ras_n      (p_ras_n),
    .sdram_cas_n      (p_cas_n),
    .sdram_we_n       (p_we_n),
    .sdram_ba         (p_ba),
    .sdram_a          (p_a),
    .sdram_dqm        (p_dqm),
    .sdram_dq         (dq_bus)
  );

  logic        m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n;
  logic [1:0]  m_ba, m_dqm;
  logic [12:0] m_a;

  assign #(BOARD_DELAY) {m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} =
                        {p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n, p_ba, p_a, p_dqm};

  selt_sdram_model #(.T_POWER_UP (2_000_000), .T_BOARD (BOARD_DELAY)) sdram (
    .clk (m_clk), .cke (m_cke), .cs_n (m_cs_n), .ras_n (m_ras_n), .cas_n (m_cas_n), .we_n (m_we_n),
    .ba (m_ba), .a (m_a), .dqm (m_dqm), .dq (dq_bus)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  typedef enum int {
    TRACE_LOST, TRACE_RING, ENGINE_DATA, HOST_DATA, THROTTLE, ABORT_READ, ABORT_WRITE, NO_STALE,
    ISOLATION, FIRST_CYCLE, RECOVERY, TIMING, LATE_PUSH, WINDOW, STALLED, CHECKS
  } check_t;

  string check_name [CHECKS] = '{"trace words lost", "trace ring content", "engine read data",
                                 "host read data", "host throttled by trace", "abort on read",
                                 "abort on write", "no stale data after abort", "reset isolation",
                                 "first cycle after reset", "recovery after reset", "model timing",
                                 "request across a mem reset", "pushed-only window hit",
                                 "stalled client reads"};
  int    evaluated  [CHECKS];
  int    violations [CHECKS];

  function automatic void note(check_t check, bit ok, string message);
    evaluated[check]++;
    if (!ok) begin
      violations[check]++;
      if (violations[check] <= 3) $display("FAIL %s: %s at %0t", check_name[check], message, $time);
    end
  endfunction

  // ----------------------------------------------------------------
  // Client agents
  // ----------------------------------------------------------------
  // The image holds what the SDRAM must contain; words of an aborted
  // write are unknown until written again.
  logic [15:0] image [int];
  int          expected_address [2][$];
  int          words_read [2];
  int          words_written [2];
  int          words_unexpected [2];
  int          aborts_seen [2];
  longint      abort_time [2];
  int          words_at_abort [2];
  bit          corrupt [2];
  task automatic fall(int c);
    if (c == HOST) @(negedge host_clk);
    else           @(negedge core_clk);
  endtask

  task automatic rise(int c);
    if (c == HOST) @(posedge host_clk);
    else           @(posedge core_clk);
  endtask

  initial for (int c = 0; c < 2; c++) begin
    req_valid[c] = 1'b0; req_write[c] = 1'b0; req_addr[c] = '0; req_len[c] = 9'd1;
    wr_valid[c] = 1'b0; wr_data[c] = '0; rd_ready[c] = 1'b1;
  end

  // read data and aborts, sampled on the falling edge
  for (genvar c = 0; c < 2; c++) begin : g_monitor
    wire client_clk = (c == ENGINE) ? core_clk : host_clk;

    always @(negedge client_clk) begin
      if (c == ENGINE ? !core_rst_n : !host_rst_n) expected_address[c].delete();
      if (abort[c]) begin
        aborts_seen[c]++;
        abort_time[c]     = $time;
        words_at_abort[c] = words_read[c];
        expected_address[c].delete();
      end
      if (rd_valid[c] && rd_ready[c]) begin
        words_read[c]++;
        if (expected_address[c].size() == 0) begin
          words_unexpected[c]++;
          note(NO_STALE, 1'b0, $sformatf("client %0d word %h with no read outstanding", c, rd_data[c]));
        end else begin
          automatic int          address  = expected_address[c].pop_front();
          automatic logic [15:0] observed = rd_data[c] ^ {15'd0, corrupt[c]};
          corrupt[c] = 1'b0;
          if (image.exists(address))
            note(c == ENGINE ? ENGINE_DATA : HOST_DATA, observed === image[address],
                 $sformatf("client %0d word %h read %h, expected %h", c, address, observed, image[address]));
        end
      end
    end
  end

  function automatic logic [15:0] pattern(int address, int generation);
    return 16'((address * 40503) ^ (generation * 977) ^ (address >> 7));
  endfunction

  // One request; a write pushes its words. Returns 0 when an abort cut it.
  task automatic request(int c, bit write, int address, int length, int generation);
    int aborts = aborts_seen[c];
    bit accepted;
    fall(c);
    req_valid[c] = 1'b1;
    req_write[c] = write;
    req_addr[c]  = 24'(address);
    req_len[c]   = 9'(length);
    for (int t = 0; t < 20000 && !req_ready[c]; t++) begin
      fall(c);
      if (aborts_seen[c] != aborts) break;
    end
    accepted = req_ready[c] && aborts_seen[c] == aborts;
    if (!req_ready[c] && aborts_seen[c] == aborts) note(RECOVERY, 1'b0, $sformatf("client %0d request never accepted", c));
    if (accepted) begin
      if (!write) for (int i = 0; i < length; i++) expected_address[c].push_back(address + i);
      rise(c);
      #1;
    end
    req_valid[c] = 1'b0;

    if (write && accepted)
      for (int i = 0; i < length; i++) begin
        automatic logic [15:0] word = pattern(address + i, generation);
        image.delete(address + i);
        fall(c);
        wr_valid[c] = 1'b1;
        wr_data[c]  = word;
        while (!wr_ready[c] && aborts_seen[c] == aborts) fall(c);
        if (aborts_seen[c] != aborts) break;
        rise(c);
        #1 wr_valid[c] = 1'b0;
        image[address + i] = word;
        words_written[c]++;
      end
    wr_valid[c] = 1'b0;

    // an aborted write leaves its whole range unknown
    if (write && aborts_seen[c] != aborts)
      for (int i = 0; i < length; i++) image.delete(address + i);
  endtask

  task automatic wait_reads(int c, int limit_ns = 200_000);
    for (int t = 0; t < limit_ns / 100 && expected_address[c].size() != 0; t++) #100_000;
  endtask

  // a reference is 8192 words, 32 bursts of 256
  task automatic write_reference(int c, int slot, int generation);
    for (int b = 0; b < 32; b++) request(c, 1'b1, slot * 8192 + b * 256, 256, generation);
  endtask

  task automatic read_reference(int c, int slot);
    for (int b = 0; b < 32; b++) begin
      for (int t = 0; t < 2000 && expected_address[c].size() > 512; t++) fall(c);
      request(c, 1'b0, slot * 8192 + b * 256, 256, 0);
    end
  endtask

  // ----------------------------------------------------------------
  // Trace source
  // ----------------------------------------------------------------
  // One 16-bit word per core cycle when enabled, a running count.
  bit trace_on = 1'b0;
  int trace_sent = 0;

  always @(negedge core_clk) begin
    trace_valid = trace_on && core_rst_n;
    trace_data  = 16'(trace_sent);
  end

  always @(posedge core_clk) if (trace_valid) trace_sent++;

  // ----------------------------------------------------------------
  // Background traffic
  // ----------------------------------------------------------------
  bit engine_busy = 1'b0, host_busy = 1'b0;

  task automatic engine_loop();
    int generation = 1;
    while (engine_busy) begin
      for (int b = 0; b < 8 && engine_busy; b++) request(ENGINE, 1'b1, (2 + generation % 2) * 8192 + b * 256, 256, generation);
      for (int b = 0; b < 8 && engine_busy; b++) begin
        while (expected_address[ENGINE].size() > 512) @(negedge core_clk);
        request(ENGINE, 1'b0, (2 + generation % 2) * 8192 + b * 256, 256, 0);
      end
      generation++;
    end
  endtask

  task automatic host_loop();
    int block = 0;
    while (host_busy) begin
      while (expected_address[HOST].size() > 256) fall(HOST);
      request(HOST, 1'b0, (block % 32) * 256, 256, 0);
      block++;
    end
  endtask

  // ----------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------
  int host_words_quiet, host_words_traced, engine_words_quiet, engine_words_traced;

  task automatic measure(output int host_words, output int engine_words);
    int host_start   = words_read[HOST];
    int engine_start = words_read[ENGINE] + words_written[ENGINE];
    engine_busy = 1'b1;
    host_busy   = 1'b1;
    fork
      engine_loop();
      host_loop();
      begin
        #(longint'(LOAD_TIME_NS) * 1000);
        host_words   = words_read[HOST] - host_start;
        engine_words = words_read[ENGINE] + words_written[ENGINE] - engine_start;
        engine_busy  = 1'b0;
        host_busy    = 1'b0;
      end
    join
    wait_reads(ENGINE);
    wait_reads(HOST);
  endtask

  function automatic real megabits(int words, longint time_ns);
    return 16.0 * words * 1000.0 / time_ns;
  endfunction

  initial begin
    repeat (4) @(posedge mem_clk);
    mem_source_n  = 1'b1;
    core_source_n = 1'b1;
    host_source_n = 1'b1;
    wait (dut.controller.init_done);
    if (fault == 9) force dut.controller.recovery = '0;

    // prefill the host's blocks and one reference
    write_reference(ENGINE, 0, 0);
    read_reference(ENGINE, 0);
    wait_reads(ENGINE);
    $display("%0t ns: prefill done", $time / 1000);

    // ================================================================
    // R7: host and engine alone, then with the trace at full rate
    // ================================================================
    measure(host_words_quiet, engine_words_quiet);

    trace_on = (fault != 4);
    if (fault == 1) begin
      force dut.arbiter.trace_request = 1'b0;
      #40_000_000;
      release dut.arbiter.trace_request;
    end
    measure(host_words_traced, engine_words_traced);
    trace_on = 1'b0;
    #20_000_000;

    $display("load %0d us: quiet host %.0f Mb/s engine %.0f Mb/s; traced host %.0f Mb/s engine %.0f Mb/s trace %.0f Mb/s",
             LOAD_TIME_NS / 1000,
             megabits(host_words_quiet, LOAD_TIME_NS), megabits(engine_words_quiet, LOAD_TIME_NS),
             megabits(host_words_traced, LOAD_TIME_NS), megabits(engine_words_traced, LOAD_TIME_NS),
             fault == 4 ? 0.0 : 864.0);
    $display("trace: %0d words sent, %0d lost, gap %0b, host deferred %0d times",
             trace_sent, dut.arbiter.trace_lost, dut.arbiter.trace_gap, dut.arbiter.host_deferred);

    note(TRACE_LOST, dut.arbiter.trace_lost == 0 && !dut.arbiter.trace_gap,
         $sformatf("%0d trace words lost", dut.arbiter.trace_lost));
    note(THROTTLE, host_words_traced < host_words_quiet * 9 / 10 && host_words_traced > 0,
         $sformatf("host %0d words with trace, %0d without", host_words_traced, host_words_quiet));
    check_ring();
    stalled_reads();

    // ================================================================
    // R2: each domain reset alone in mid-traffic
    // ================================================================
    $display("%0t ns: load phases done", $time / 1000);
    mem_reset_during_read();
    mem_reset_during_write();
    core_reset_during_traffic();
    host_reset_during_read();
    late_push_sweep();

    note(TIMING, sdram.error_total() == 0, $sformatf("%0d model violations", sdram.error_total()));
    sdram.report();
    report();
    $finish;
  end

  // every trace word is in the ring, in order, from its base
  task automatic check_ring();
    int bad = 0;
    for (int i = 0; i < trace_sent; i++)
      if (sdram.peek(24'h080000 + i) !== 16'(i)) begin
        if (bad < 3) $display("ring word %0d holds %h", i, sdram.peek(24'h080000 + i));
        bad++;
      end
    note(TRACE_RING, bad == 0 && trace_sent > 0, $sformatf("%0d of %0d ring words wrong", bad, trace_sent));
  endtask

  // host reads taken by a client that is ready only one cycle in three
  task automatic stalled_reads();
    int words    = words_read[HOST];
    bit stalling = 1'b1;
    if (trace_steps) $display("%0t ns: stalled reads", $time / 1000);
    fork
      while (stalling) begin
        @(posedge host_clk);
        #1 rd_ready[HOST] = ($urandom_range(0, 2) == 0);
      end
      begin
        for (int b = 0; b < 4; b++) request(HOST, 1'b0, b * 256, 256, 0);
        wait_reads(HOST);
        stalling = 1'b0;
      end
    join
    rd_ready[HOST] = 1'b1;
    note(STALLED, words_read[HOST] - words == 4 * 256 && expected_address[HOST].size() == 0,
         $sformatf("%0d of 1024 words reached a stalling client", words_read[HOST] - words));
  endtask

  // mem_clk reset while the engine reads a reference
  task automatic mem_reset_during_read();
    int aborts = aborts_seen[ENGINE];
    int words  = words_read[ENGINE];
    if (trace_steps) $display("%0t ns: mem reset during read", $time / 1000);
    if (fault == 5) force dut.engine_port.abort = 1'b0;
    if (fault == 6) force dut.engine_port.read_fifo.rd_zero = 1'b0;
    fork
      read_reference(ENGINE, 0);
      begin
        @(negedge core_clk iff words_read[ENGINE] > words + 300);
        pulse(0, 20);
      end
    join
    wait_reads(ENGINE, 50_000);
    note(ABORT_READ, aborts_seen[ENGINE] == aborts + 1, "engine read not aborted by a mem_clk reset");
    note(NO_STALE, words_read[ENGINE] - words < 32 * 256, "the whole reference arrived across a reset");
    release dut.engine_port.abort;
    release dut.engine_port.read_fifo.rd_zero;
    expected_address[ENGINE].delete();
    recover();
  endtask

  // mem_clk reset while the engine writes a reference
  task automatic mem_reset_during_write();
    int aborts = aborts_seen[ENGINE];
    if (trace_steps) $display("%0t ns: mem reset during write", $time / 1000);
    fork
      write_reference(ENGINE, 3, 77);
      begin
        #3_000_000;
        pulse(0, 20);
      end
    join
    note(ABORT_WRITE, aborts_seen[ENGINE] == aborts + 1, "engine write not aborted by a mem_clk reset");
    recover();
  endtask

  // core reset with engine reads, host reads and the trace running
  task automatic core_reset_during_traffic();
    int host_aborts = aborts_seen[HOST];
    if (trace_steps) $display("%0t ns: core reset during traffic", $time / 1000);
    trace_on = 1'b1;
    fork
      read_reference(ENGINE, 0);
      begin
        for (int b = 0; b < 6; b++) request(HOST, 1'b0, b * 256, 256, 0);
      end
      begin
        #4_000_000;
        pulse(1, 10);
        if (fault == 7) pulse(0, 10);
      end
    join
    wait_reads(HOST, 50_000);
    wait_reads(ENGINE, 50_000);
    trace_on = 1'b0;
    note(ISOLATION, aborts_seen[HOST] == host_aborts && expected_address[HOST].size() == 0,
         "host port disturbed by a core reset");
    recover();
  endtask

  // host reset with host block reads and engine reads running
  task automatic host_reset_during_read();
    int engine_aborts = aborts_seen[ENGINE];
    int engine_words  = words_read[ENGINE];
    if (trace_steps) $display("%0t ns: host reset during read", $time / 1000);
    fork
      read_reference(ENGINE, 0);
      begin
        for (int b = 0; b < 6; b++) request(HOST, 1'b0, b * 256, 256, 0);
      end
      begin
        #3_000_000;
        pulse(2, 10);
      end
    join
    wait_reads(ENGINE, 50_000);
    expected_address[HOST].delete();
    note(ISOLATION, aborts_seen[ENGINE] == engine_aborts && words_read[ENGINE] - engine_words == 32 * 256,
         "engine disturbed by a host reset");
    recover();
  endtask

  // ----------------------------------------------------------------
  // Request accepted around a mem_clk reset
  // ----------------------------------------------------------------
  // The probe reads the port's own flags only to count the draws in which
  // the clear is first sampled while the accepted request sits in the
  // push register alone. Every verdict is taken on the ports.
  bit window_armed [2];
  bit window_seen [2];

  always @(posedge core_clk)
    if (window_armed[ENGINE] && dut.engine_port.request_fifo.wr_active && dut.engine_port.request_fifo.wr_clear
        && dut.engine_port.pushed && dut.engine_port.read_expected == '0 && dut.engine_port.write_owed == '0
        && dut.engine_port.writes_open == '0)
      window_seen[ENGINE] = 1'b1;

  always @(posedge host_clk)
    if (window_armed[HOST] && dut.host_port.request_fifo.wr_active && dut.host_port.request_fifo.wr_clear
        && dut.host_port.pushed && dut.host_port.read_expected == '0 && dut.host_port.write_owed == '0
        && dut.host_port.writes_open == '0)
      window_seen[HOST] = 1'b1;

  // Fault 10 takes the push register out of the in-flight flag and the
  // stored request out of the request crossing's abort, the two things
  // that report a request caught in the window. The flag is forced on the
  // falling edge, for the rising edge that samples it, because Verilator
  // applies a forced expression a cycle late.
  bit drop_pushed = 1'b0;

  always @(negedge core_clk)
    if (drop_pushed && dut.engine_port.pushed && dut.engine_port.read_expected == '0
        && dut.engine_port.write_owed == '0 && dut.engine_port.writes_open == '0)
      force dut.engine_port.client_in_flight = 1'b0;
    else if (drop_pushed)
      release dut.engine_port.client_in_flight;

  always @(negedge host_clk)
    if (drop_pushed && dut.host_port.pushed && dut.host_port.read_expected == '0
        && dut.host_port.write_owed == '0 && dut.host_port.writes_open == '0)
      force dut.host_port.client_in_flight = 1'b0;
    else if (drop_pushed)
      release dut.host_port.client_in_flight;

  // One request is offered to an idle port and the mem_clk reset is
  // asserted offset ps from the rising edge that accepts it, before it when
  // negative. A request accepted before its abort must get that one abort,
  // and a read no word after it. A request that is not aborted must move
  // all its words.
  task automatic late_push_draw(int c, bit write, int offset, int address, int length,
                                inout int hits, inout int aborted);
    int     period = (c == HOST) ? 2 * HOST_HALF : 2 * CORE_HALF;
    int     aborts, words, moved;
    bit     accepted = 1'b0;
    longint accept_time = 0;
    string  what;

    wait (dut.controller.init_done);
    do fall(c); while (!req_ready[c] || expected_address[c].size() != 0);
    aborts          = aborts_seen[c];
    words           = write ? words_written[c] : words_read[c];
    window_seen[c]  = 1'b0;
    window_armed[c] = 1'b1;

    fork
      begin
        #(7 * period / 2 + offset);
        pulse(0, 20);
      end
      begin
        repeat (3) fall(c);
        req_valid[c] = 1'b1;
        req_write[c] = write;
        req_addr[c]  = 24'(address);
        req_len[c]   = 9'(length);
        for (int t = 0; t < 20000 && !req_ready[c]; t++) fall(c);
        if (req_ready[c]) begin
          accepted = 1'b1;
          if (!write) for (int i = 0; i < length; i++) expected_address[c].push_back(address + i);
          rise(c);
          accept_time = $time;
          #1;
        end
        req_valid[c] = 1'b0;

        // write words until done or aborted, the range unknown after an abort
        for (int i = 0; write && accepted && i < length && aborts_seen[c] == aborts; i++) begin
          automatic logic [15:0] word = pattern(address + i, 1);
          image.delete(address + i);
          fall(c);
          wr_valid[c] = 1'b1;
          wr_data[c]  = word;
          for (int t = 0; t < 500 && !wr_ready[c] && aborts_seen[c] == aborts; t++) fall(c);
          if (!wr_ready[c] || aborts_seen[c] != aborts) break;
          rise(c);
          #1 wr_valid[c] = 1'b0;
          image[address + i] = word;
          words_written[c]++;
        end
        wr_valid[c] = 1'b0;
        if (write && aborts_seen[c] != aborts) for (int i = 0; i < length; i++) image.delete(address + i);
      end
    join

    wait_reads(c, 20_000);

    // A finished write stays in flight until its burst has run, which may
    // wait for the controller's initialization. The next draw would abort it.
    if (write && accepted && aborts_seen[c] == aborts) begin
      wait (dut.controller.init_done);
      #1_000_000;
    end
    window_armed[c] = 1'b0;
    hits    += window_seen[c];
    aborted += (aborts_seen[c] != aborts);

    moved = (write ? words_written[c] : words_read[c]) - words;
    what = $sformatf("client %0d %0s reset at %0d ps from the push, %0s, %0d aborts, %0d of %0d words",
                     c, write ? "write" : "read", offset,
                     !accepted                    ? "never accepted" :
                     aborts_seen[c] == aborts     ? "accepted" :
                     accept_time < abort_time[c]  ? "accepted before the abort" : "accepted after the abort",
                     aborts_seen[c] - aborts, moved, length);
    if (trace_steps) $display("%0t ns: late push %s", $time / 1000, what);
    case (aborts_seen[c] - aborts)
      0:       note(LATE_PUSH, accepted && moved == length, what);
      1:       note(LATE_PUSH, accepted && accept_time < abort_time[c] && (write || words_read[c] == words_at_abort[c]),
                    what);
      default: note(LATE_PUSH, 1'b0, what);
    endcase
    expected_address[c].delete();
  endtask

  // The reset is swept in sixteenths of a client cycle from 3.4 cycles
  // before the push to 4.4 after it, over four mem_clk phases for the
  // engine. The clear reaches the client two edges after the reset, so
  // the window lies one to two cycles before the push. Odd sixteenths keep
  // the reset off the client clock edges.
  task automatic late_push_sweep();
    int period [2] = '{2 * CORE_HALF, 2 * HOST_HALF};

    if (trace_steps) $display("%0t ns: late push sweep", $time / 1000);
    if (fault == 10) begin
      drop_pushed = 1'b1;
      force dut.engine_port.request_fifo.wr_stored_any = 1'b0;
      force dut.host_port.request_fifo.wr_stored_any   = 1'b0;
    end

    // engine reads, engine writes, host reads
    for (int set = 0; set < 3; set++) begin
      int c       = (set == 2) ? HOST : ENGINE;
      bit write   = (set == 1);
      int address = write ? 4 * 8192 : c * 256;
      int hits    = 0;
      int aborted = 0;

      for (int k = 0; k < 64; k++)
        late_push_draw(c, write, (2 * k + 1) * period[c] / 16 - 7 * period[c] / 2, address, 16, hits, aborted);
      $display("late push client %0d %0s: 64 draws, %0d aborted, %0d in the pushed-only window",
               c, write ? "write" : "read", aborted, hits);
      note(WINDOW, hits > 0, $sformatf("client %0d %0s: no draw in the pushed-only window", c, write ? "write" : "read"));
    end
    drop_pushed = 1'b0;
    release dut.engine_port.client_in_flight;
    release dut.engine_port.request_fifo.wr_stored_any;
    release dut.host_port.client_in_flight;
    release dut.host_port.request_fifo.wr_stored_any;
    recover();
  endtask

  // Reset one domain alone. The client of that domain, or both clients
  // after a mem_clk reset, present a request in the first cycle after it.
  task automatic pulse(int domain, int cycles);
    if (trace_steps) $display("%0t ns: reset domain %0d", $time / 1000, domain);
    case (domain)
      0: mem_source_n  = 1'b0;
      1: core_source_n = 1'b0;
      2: host_source_n = 1'b0;
    endcase
    repeat (cycles) @(posedge mem_clk);
    mem_source_n  = 1'b1;
    core_source_n = 1'b1;
    host_source_n = 1'b1;
    first_cycle_probe(domain);
  endtask

  task automatic first_cycle_probe(int domain);
    int c = (domain == 2) ? HOST : ENGINE;
    case (domain)
      0: @(posedge mem_rst_n);
      1: @(posedge core_rst_n);
      2: @(posedge host_rst_n);
    endcase
    fall(c);
    note(FIRST_CYCLE, !(req_ready[c] || fault == 8), $sformatf("client %0d ready in the first cycle after reset", c));
  endtask

  // after a reset the client reads back a known block in full
  task automatic recover();
    int words = words_read[ENGINE];
    if (trace_steps) $display("%0t ns: recover", $time / 1000);
    #2_000_000;
    wait_reads(ENGINE, 50_000);
    words = words_read[ENGINE];
    request(ENGINE, 1'b0, 24'h000000, 256, 0);
    wait_reads(ENGINE, 50_000);
    note(RECOVERY, words_read[ENGINE] - words == 256 && expected_address[ENGINE].size() == 0,
         $sformatf("%0d of 256 words after recovery", words_read[ENGINE] - words));
  endtask

  initial begin
    #(64'd4_000_000_000);
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

  initial if (fault == 2) begin #40_000_000; corrupt[ENGINE] = 1'b1; end
  initial if (fault == 3) begin #40_000_000; corrupt[HOST] = 1'b1; end

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int c = 0; c < CHECKS; c++) begin
      if (evaluated[c] == 0) begin
        $display("FAIL %-26s never evaluated", check_name[c]);
        failed++;
      end else if (violations[c] != 0) begin
        $display("FAIL %-26s %0d of %0d", check_name[c], violations[c], evaluated[c]);
        failed++;
      end else begin
        $display("PASS %-26s %0d evaluations", check_name[c], evaluated[c]);
        passed++;
      end
    end
    $display("memory system seed %0d fault %0d: engine %0d words, host %0d words, %0d aborts",
             seed, fault, words_read[ENGINE], words_read[HOST], aborts_seen[ENGINE] + aborts_seen[HOST]);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
