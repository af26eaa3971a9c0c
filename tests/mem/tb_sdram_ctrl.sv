// ------------------------------------------------------------------
// tb_sdram_ctrl.sv - SDRAM controller and pins against the model
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_sdram_ctrl;

  parameter int BURSTS     = 400;
  parameter bit ECP5_CELLS = 1'b1;

  localparam int HALF_PERIOD = 4630;
  localparam int BOARD_DELAY = 800;
  localparam int INIT_CYCLES = 300;
  localparam int T_WR        = 2;

  // The longest burst holds its row 259 cycles (2.40 us) and the power-up
  // wait alone lasts 2.78 us, so a tRAS(max) between the two flags a row
  // that a reset leaves open through the wait.
  localparam longint T_RAS_MAX = 2_600_000;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  logic mem_clk = 1'b0;
  logic sdram_pll_clk = 1'b0;
  int   phase = 6656;
  int   fault = 0;
  int   seed  = 1;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (fault == 2) phase = 8800;
    #(phase);
    forever #(HALF_PERIOD) sdram_pll_clk = ~sdram_pll_clk;
  end

  always #(HALF_PERIOD) mem_clk = ~mem_clk;

  logic rst_source_n = 1'b0;
  logic rst_n;

  selt_reset_sync reset_sync (.clk (mem_clk), .rst_in_n (rst_source_n), .rst_out_n (rst_n));

  // ----------------------------------------------------------------
  // Controller, pins and memory
  // ----------------------------------------------------------------
  logic        cmd_valid = 1'b0, cmd_ready, cmd_write = 1'b0;
  logic [23:0] cmd_addr = '0;
  logic [8:0]  cmd_len = 9'd1;
  logic [1:0]  cmd_tag = '0;
  logic        wr_take, rd_valid, rd_last, init_done, burst_active;
  logic [1:0]  wr_tag, rd_tag;
  logic [15:0] wr_data, rd_data;
  logic        wr_mask = 1'b0;

  logic        c_cke, c_cs_n, c_ras_n, c_cas_n, c_we_n, c_drive;
  logic [1:0]  c_ba, c_dqm;
  logic [12:0] c_a;
  logic [15:0] c_dq_out, c_dq_in;

  selt_sdram_ctrl #(.INIT_CYCLES (INIT_CYCLES), .T_WR (T_WR)) dut (
    .clk (mem_clk), .rst_n (rst_n),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .cmd_tag,
    .wr_take, .wr_tag, .wr_data, .wr_mask,
    .rd_valid, .rd_tag, .rd_last, .rd_data,
    .init_done, .burst_active,
    .sdram_cke (c_cke), .sdram_cs_n (c_cs_n), .sdram_ras_n (c_ras_n), .sdram_cas_n (c_cas_n),
    .sdram_we_n (c_we_n), .sdram_ba (c_ba), .sdram_a (c_a), .sdram_dqm (c_dqm),
    .sdram_dq_out (c_dq_out), .sdram_dq_drive (c_drive), .sdram_dq_in (c_dq_in)
  );

  logic        p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n;
  logic [1:0]  p_ba, p_dqm;
  logic [12:0] p_a;
  wire  [15:0] dq_bus;

  selt_sdram_phy #(.ECP5_CELLS (ECP5_CELLS)) phy (
    .mem_clk (mem_clk), .sdram_pll_clk (sdram_pll_clk),
    .cke (c_cke), .cs_n (c_cs_n), .ras_n (c_ras_n), .cas_n (c_cas_n), .we_n (c_we_n),
    .ba (c_ba), .a (c_a), .dqm (c_dqm), .dq_out (c_dq_out), .dq_drive (c_drive), .dq_in (c_dq_in),
    .sdram_clk (p_clk), .sdram_cke (p_cke), .sdram_cs_n (p_cs_n), .sdram_ras_n (p_ras_n),
    .sdram_cas_n (p_cas_n), .sdram_we_n (p_we_n), .sdram_ba (p_ba), .sdram_a (p_a),
    .sdram_dqm (p_dqm), .sdram_dq (dq_bus)
  );

  // Board traces delay the clock and commands here, and the model adds
  // the same delay to its read data, so the data bus is one shared net.
  logic        m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n;
  logic [1:0]  m_ba, m_dqm;
  logic [12:0] m_a;

  assign #(BOARD_DELAY) {m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} =
                        {p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n, p_ba, p_a, p_dqm};

  selt_sdram_model #(.T_POWER_UP (2_000_000), .T_RAS_MAX (T_RAS_MAX), .T_BOARD (BOARD_DELAY)) sdram (
    .clk (m_clk), .cke (m_cke), .cs_n (m_cs_n), .ras_n (m_ras_n), .cas_n (m_cas_n), .we_n (m_we_n),
    .ba (m_ba), .a (m_a), .dqm (m_dqm), .dq (dq_bus)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  typedef enum int {DATA, TIMING, REFRESH, COMPLETE, THROUGHPUT, RESET, RESET_READ, POWER_UP, CLOSE, INIT_MASK,
                    CHECKS} check_t;
  string check_name [CHECKS] = '{"read data", "model timing", "refresh under load", "burst completion", "throughput",
                                 "reset in a write", "reset in a read", "power-up quiet", "warm reset close",
                                 "DQM high to mode load"};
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
  // Commands across each initialization
  // ----------------------------------------------------------------
  // Edges are counted from the first mem_clk edge at which the controller
  // is out of reset, and a command is dated by the edge that registers it
  // on the controller outputs. The first initialization after
  // configuration must stay quiet for the whole wait. Every later one
  // must close the banks once, at edge 1 + T_WR + 6, and nothing else.
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] LOAD_MODE = 3'b000;
  localparam int         CLOSE_EDGE = 1 + T_WR + 6;

  int edges_out_of_reset = 0;
  bit initialized        = 1'b0;
  bit in_init            = 1'b0;
  bit init_warm;
  int wait_commands;

  always @(posedge mem_clk)
    if (!rst_n) edges_out_of_reset <= 0;
    else        edges_out_of_reset <= edges_out_of_reset + 1;

  always @(negedge mem_clk) begin
    automatic logic [2:0] command = {c_ras_n, c_cas_n, c_we_n};
    automatic bit         issued  = !c_cs_n && c_cke;
    automatic int         edge_k  = edges_out_of_reset;

    if (!rst_n) begin
      if (!in_init) begin
        in_init       = 1'b1;
        init_warm     = initialized;
        wait_commands = 0;
      end
      note(INIT_MASK, !c_cke && c_dqm == 2'b11, $sformatf("CKE %b DQM %b in reset", c_cke, c_dqm));
    end else if (in_init) begin
      note(INIT_MASK, c_dqm == 2'b11, $sformatf("DQM %b at edge %0d of the initialization", c_dqm, edge_k));

      if (issued && edge_k <= INIT_CYCLES) begin
        wait_commands++;
        if (!init_warm)
          note(POWER_UP, 1'b0, $sformatf("command %b at edge %0d of the first power-up wait", command, edge_k));
        else
          note(CLOSE, wait_commands == 1 && command == PRECHARGE && c_a[10] && c_dqm == 2'b11 && edge_k == CLOSE_EDGE,
               $sformatf("command %b A10 %b DQM %b at edge %0d, expected PRECHARGE ALL with DQM high at edge %0d",
                         command, c_a[10], c_dqm, edge_k, CLOSE_EDGE));
      end

      if (edge_k == INIT_CYCLES) begin
        if (!init_warm) note(POWER_UP, wait_commands == 0, $sformatf("%0d commands in the wait", wait_commands));
        else            note(CLOSE, wait_commands == 1, $sformatf("%0d commands in the wait, expected 1", wait_commands));
      end

      if (issued && command == LOAD_MODE) in_init = 1'b0;
    end

    if (init_done) initialized = 1'b1;
  end

  // ----------------------------------------------------------------
  // Reference memory and traffic
  // ----------------------------------------------------------------
  logic [15:0] reference [int];
  bit          rd_last_expected [$];
  logic [15:0] write_queue [$];
  int          read_expected_address [$];
  logic [15:0] read_expected_data [$];
  int          words_read = 0;
  int          read_bursts_done = 0;
  int          read_bursts_issued = 0;
  int          dropped = 0;

  assign wr_data = (write_queue.size() != 0) ? write_queue[0] : 16'hxxxx;

  // The bench samples and drives on the falling edge, away from the
  // edges where the design registers.
  always @(negedge mem_clk) if (wr_take) @(posedge mem_clk) #1 void'(write_queue.pop_front());

  always @(negedge mem_clk) begin

    if (rd_valid) begin
      if (fault == 4 && words_read == 1000 && dropped == 0) begin
        dropped = 1;
      end else begin
        automatic int          address  = read_expected_address.pop_front();
        automatic logic [15:0] expected = read_expected_data.pop_front();
        automatic bit          last     = rd_last_expected.pop_front();
        automatic logic [15:0] observed = rd_data ^ ((fault == 1 && words_read == 700) ? 16'h0100 : 16'h0000);
        note(DATA, observed === expected,
             $sformatf("word %h read %h, expected %h", address, observed, expected));
        note(COMPLETE, rd_last == last, "rd_last misplaced");
      end
      words_read++;
      if (rd_last) read_bursts_done++;
    end
  end

  task automatic issue(bit write, int address, int length);
    @(negedge mem_clk);
    cmd_write = write;
    cmd_addr  = 24'(address);
    cmd_len   = 9'(length);
    cmd_valid = 1'b1;

    for (int i = 0; i < length; i++) begin
      automatic int a = (address + i) & 24'hFFFFFF;
      if (write) begin
        automatic logic [15:0] word = 16'($urandom);
        reference[a] = word;
        write_queue.push_back(word);
      end else begin
        read_expected_address.push_back(a);
        read_expected_data.push_back(reference[a]);
        rd_last_expected.push_back(i == length - 1);
      end
    end
    if (!write) read_bursts_issued++;

    while (!cmd_ready) @(negedge mem_clk);
    @(posedge mem_clk);
    #1 cmd_valid = 1'b0;
  endtask

  int written_addresses [$];

  task automatic random_burst(bit write);
    int length = ($urandom_range(3) == 0) ? 256 : $urandom_range(256, 1);
    int address;
    if (write || written_addresses.size() == 0) begin
      address = $urandom_range(24'hFFFFFF - 256);
      if ($urandom_range(3) == 0) address = (address & ~511) + 512 - $urandom_range(40, 1);
      written_addresses.push_back(address);
      issue(1'b1, address, length);
    end else begin
      address = written_addresses[$urandom_range(written_addresses.size() - 1)];
      issue(1'b0, address, length);
    end
  endtask

  function automatic bit covered(int address, int length);
    for (int i = 0; i < length; i++) if (!reference.exists(address + i)) return 1'b0;
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------
  longint busy_start, busy_cycles;
  int     refreshes_before;

  // Fault 8 marks the controller initialized from configuration, fault 7
  // keeps it cold through the later resets, as before the early close.
  initial begin
    if (fault == 8) force dut.warm = 1'b1;
    repeat (4) @(posedge mem_clk);
    rst_source_n = 1'b1;
    wait (init_done);
    if (fault == 3) force dut.refresh_owed = '0;

    // directed start: one short burst each way
    issue(1'b1, 24'h000100, 8);
    issue(1'b0, 24'h000100, 8);
    repeat (20) @(posedge mem_clk);

    // writes then reads of random bursts, some across a row end
    for (int i = 0; i < BURSTS / 4; i++) random_burst(1'b1);
    for (int i = 0; i < BURSTS / 4; i++) begin
      automatic int pick = written_addresses[$urandom_range(written_addresses.size() - 1)];
      automatic int length = $urandom_range(256, 1);
      while (!covered(pick, length)) length = length / 2 + 1;
      if (covered(pick, length)) issue(1'b0, pick, length);
    end

    // mixed traffic with refresh under load
    refreshes_before = sdram.refresh_count;
    busy_start = $time;
    for (int i = 0; i < BURSTS / 2; i++) begin
      if ($urandom_range(1)) random_burst(1'b1);
      else begin
        automatic int pick = written_addresses[$urandom_range(written_addresses.size() - 1)];
        automatic int length = $urandom_range(256, 1);
        while (!covered(pick, length)) length = length / 2 + 1;
        if (covered(pick, length)) issue(1'b0, pick, length);
      end
    end
    busy_cycles = ($time - busy_start) / (2 * HALF_PERIOD);
    repeat (40) @(posedge mem_clk);

    note(REFRESH, sdram.refresh_count - refreshes_before >= busy_cycles / 768 - 1,
         $sformatf("%0d refreshes in %0d busy cycles", sdram.refresh_count - refreshes_before, busy_cycles));
    note(REFRESH, sdram.errors[13] == 0, "model refresh interval rule");
    note(COMPLETE, read_bursts_done == read_bursts_issued && read_expected_address.size() == 0,
         $sformatf("%0d of %0d read bursts returned, %0d words missing", read_bursts_done, read_bursts_issued,
                   read_expected_address.size()));

    if (fault == 7) force dut.warm = 1'b0;
    reset_in_write();
    reset_in_read();
    measure_throughput();

    note(TIMING, sdram.error_total() == 0, $sformatf("%0d model violations", sdram.error_total()));
    sdram.report();
    report();
    $finish;
  end

  // ----------------------------------------------------------------
  // Reset in the middle of a write burst
  // ----------------------------------------------------------------
  // A row is filled, then rewritten from column 0 by a 256-word burst that
  // a reset cuts after 40 words. The burst must hold the new words up to
  // the cut and the old ones after it, the rest of the row its old data,
  // and the initialization must keep tWR after the last word written.
  localparam int CUT_ROW = 24'h0A5000;

  task automatic reset_in_write();
    logic [15:0] old_word [512];
    logic [15:0] new_word [256];
    int          taken     = 0;
    int          new_words = 0;
    int          changed   = 0;
    int          twr_before;
    int          errors_before;

    issue(1'b1, CUT_ROW, 256);
    issue(1'b1, CUT_ROW + 256, 256);
    @(negedge mem_clk iff (!burst_active && write_queue.size() == 0));
    for (int i = 0; i < 512; i++) old_word[i] = reference[CUT_ROW + i];
    twr_before    = sdram.errors[9];
    errors_before = sdram.error_total();

    for (int i = 0; i < 256; i++) begin
      new_word[i] = 16'($urandom);
      write_queue.push_back(new_word[i]);
    end
    cmd_write = 1'b1;
    cmd_addr  = 24'(CUT_ROW);
    cmd_len   = 9'd256;
    cmd_valid = 1'b1;
    while (!cmd_ready) @(negedge mem_clk);
    @(posedge mem_clk);
    #1 cmd_valid = 1'b0;
    while (taken < 40) begin
      @(negedge mem_clk);
      if (wr_take) taken++;
    end

    // Fault 6 keeps DQM low through the initialization, as the
    // controller did before.
    #2000 rst_source_n = 1'b0;
    if (fault == 6) force dut.mask = 2'b00;
    note(RESET, sdram.bank_open[CUT_ROW[10:9]], "row not open at the reset");
    repeat (3) @(posedge mem_clk);
    #1000 rst_source_n = 1'b1;
    @(negedge mem_clk);
    write_queue.delete();
    wait (init_done);
    release dut.mask;
    repeat (4) @(negedge mem_clk);

    for (int i = 0; i < 512; i++) begin
      automatic logic [15:0] seen = sdram.peek(CUT_ROW + i);
      if (i < 256 && new_words == i && seen === new_word[i]) new_words++;
      else if (seen !== old_word[i]) changed++;
      reference[CUT_ROW + i] = seen;
    end
    $display("reset in a write: %0d words taken, %0d new words in the row, %0d changed otherwise",
             taken, new_words, changed);
    note(RESET, changed == 0, $sformatf("%0d words changed beyond the cut", changed));
    note(RESET, new_words > 0 && new_words < 256, $sformatf("%0d new words, expected part of the burst", new_words));
    note(RESET, sdram.errors[9] == twr_before,
         $sformatf("%0d tWR violations across the reset", sdram.errors[9] - twr_before));
    note(RESET, sdram.error_total() == errors_before,
         $sformatf("%0d model violations across the reset", sdram.error_total() - errors_before));

    // the first bursts after the reset read the row back
    issue(1'b0, CUT_ROW, 256);
    issue(1'b0, CUT_ROW + 256, 256);
    @(negedge mem_clk iff (!burst_active && read_expected_address.size() == 0));
  endtask

  // ----------------------------------------------------------------
  // Reset in the middle of a read burst
  // ----------------------------------------------------------------
  // A 256-word read of the same row is cut after a random number of
  // words. The row must keep its data, and the row left open must be
  // closed before tRAS(max).
  task automatic reset_in_read();
    int cut = $urandom_range(200, 20);
    int start_words;
    int errors_before;
    int changed = 0;

    errors_before = sdram.error_total();
    start_words   = words_read;
    issue(1'b0, CUT_ROW + 256, 256);
    @(negedge mem_clk iff (words_read - start_words >= cut));

    #2000 rst_source_n = 1'b0;
    note(RESET_READ, sdram.bank_open[CUT_ROW[10:9]], "row not open at the reset");
    repeat ($urandom_range(12, 1)) @(posedge mem_clk);
    #1000 rst_source_n = 1'b1;
    @(negedge mem_clk);
    read_expected_address.delete();
    read_expected_data.delete();
    rd_last_expected.delete();
    wait (init_done);
    repeat (4) @(negedge mem_clk);

    for (int i = 0; i < 512; i++) if (sdram.peek(CUT_ROW + i) !== reference[CUT_ROW + i]) changed++;
    $display("reset in a read: cut after %0d of 256 words, %0d words changed in the row",
             words_read - start_words, changed);
    note(RESET_READ, changed == 0, $sformatf("%0d words changed by a cut read", changed));
    note(RESET_READ, sdram.error_total() == errors_before,
         $sformatf("%0d model violations across the reset", sdram.error_total() - errors_before));

    issue(1'b0, CUT_ROW + 256, 256);
    @(negedge mem_clk iff (!burst_active && read_expected_address.size() == 0));
  endtask

  // back-to-back 256-word bursts, which the bandwidth budget assumes
  longint start = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic measure_throughput();
    longint cycles;
    int refreshes;
    @(negedge mem_clk iff !burst_active);
    repeat (20) @(posedge mem_clk);
    refreshes = sdram.refresh_count;
    start = $time;
    for (int i = 0; i < 64; i++) begin
      issue(1'b1, 24'h100000 + 256 * i, 256);
      if (fault == 5) repeat (300) @(posedge mem_clk);
    end
    @(negedge mem_clk iff !burst_active);
    cycles = ($time - start) / (2 * HALF_PERIOD);
    $display("throughput: 64 bursts of 256 words in %0d cycles, %0d refreshes, %.1f%% of peak",
             cycles, sdram.refresh_count - refreshes, 100.0 * 64 * 256 / cycles);
    note(THROUGHPUT, cycles <= 64 * 261 + (sdram.refresh_count - refreshes) * 10 + 4,
         $sformatf("%0d cycles for 64 bursts", cycles));
  endtask

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int c = 0; c < CHECKS; c++) begin
      if (evaluated[c] == 0) begin
        $display("FAIL %-20s never evaluated", check_name[c]);
        failed++;
      end else if (violations[c] != 0) begin
        $display("FAIL %-20s %0d of %0d", check_name[c], violations[c], evaluated[c]);
        failed++;
      end else begin
        $display("PASS %-20s %0d evaluations", check_name[c], evaluated[c]);
        passed++;
      end
    end
    $display("sdram controller seed %0d fault %0d: %0d words read", seed, fault, words_read);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  initial begin
    #(64'd3_000_000_000);
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
