// ------------------------------------------------------------------
// tb_fifo_async.sv - dual-clock FIFO testbench, resets and clocks
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_fifo_async;

  parameter int DEPTH  = 16;
  parameter int ROUNDS = 48;
  parameter int SEED   = 1;

  localparam int WIDTH   = 16;
  localparam int COUNT_W = $clog2(DEPTH) + 1;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  int   wr_half = 4630;
  int   rd_half = 9259;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  logic wr_source_n = 1'b0;
  logic rd_source_n = 1'b0;
  logic wr_rst_n, rd_rst_n;

  selt_reset_sync wr_reset (.clk (wr_clk), .rst_in_n (wr_source_n), .rst_out_n (wr_rst_n));
  selt_reset_sync rd_reset (.clk (rd_clk), .rst_in_n (rd_source_n), .rst_out_n (rd_rst_n));

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------
  logic               wr_valid, wr_ready, wr_in_flight, wr_active, wr_abort;
  logic               rd_valid, rd_ready, rd_in_flight, rd_active, rd_abort;
  logic [WIDTH-1:0]   wr_data, rd_data;
  logic [COUNT_W-1:0] wr_count, rd_count;
  logic               wr_ready_next, wr_active_next, rd_active_next;

  selt_fifo_async #(.WIDTH (WIDTH), .DEPTH (DEPTH)) dut (.*);

  // ----------------------------------------------------------------
  // Fault selection
  // ----------------------------------------------------------------
  int fault = 0;
  int seed  = SEED;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (fault == 2) force dut.rd_zero = 1'b0;
    if (fault == 3) force dut.rd_abort = 1'b0;
    if (fault == 9) force dut.wr_ready_next = dut.wr_ready;
  end

  logic inject = 1'b0;
  logic observed_wr_ready, observed_rd_valid, observed_wr_abort;
  logic [WIDTH-1:0] observed_rd_data;

  assign observed_wr_ready = wr_ready | (inject && fault == 5);
  assign observed_rd_valid = rd_valid | (inject && fault == 6);
  assign observed_wr_abort = wr_abort | (inject && fault == 4);
  assign observed_rd_data  = rd_data ^ ((fault == 1 && words_checked == 500) ? 16'h0001 : 16'h0000);

  // ----------------------------------------------------------------
  // Check bookkeeping
  // ----------------------------------------------------------------
  typedef enum int {ORDER, LOSS, SPURIOUS, RESET_READY, FIRST_CYCLE, DRAIN, LIVENESS, COPY, CHECKS} check_t;
  string check_name [CHECKS] = '{"order and staleness", "abort on lost transfer", "no spurious abort",
                                 "not ready in reset", "first cycle after reset", "drain", "liveness",
                                 "registered flag copies"};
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
  // Writer
  // ----------------------------------------------------------------
  // Word format: epoch[2:0], last of burst, sequence[11:0].
  bit traffic = 1'b0;
  int write_rate = 70;
  int writer_epoch = 0;
  int writer_sequence = 0;
  int burst_left = 0;
  bit burst_started = 1'b0;
  bit new_epoch = 1'b1;
  int written [int];
  int taken [int];
  bit wr_was_reset = 1'b0;

  // A new epoch starts when the write side leaves its active state, so
  // the word it presents in its first active cycle already carries it.
  bit writer_idle = 1'b0;

  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      if (!writer_idle) writer_epoch++;
      writer_idle     = 1'b1;
      writer_sequence = 0;
      burst_left      = 0;
      burst_started   = 1'b0;
      wr_valid       <= 1'b1;
      wr_data        <= {writer_epoch[2:0], 1'b1, 12'd0};
      wr_in_flight   <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        written[writer_epoch]++;
        writer_sequence++;
        burst_left--;
        burst_started = (burst_left != 0);
      end

      if (!wr_active) begin
        if (!writer_idle) begin
          writer_epoch++;
          writer_sequence = 0;
        end
        writer_idle   = 1'b1;
        burst_left    = 0;
        burst_started = 1'b0;
      end else begin
        writer_idle = 1'b0;
      end

      if (burst_left == 0 && traffic && $urandom_range(99) < 30) burst_left = $urandom_range(40, 1);

      wr_valid     <= (burst_left != 0) && ($urandom_range(99) < write_rate);
      wr_data      <= {writer_epoch[2:0], burst_left == 1, writer_sequence[11:0]};
      wr_in_flight <= burst_started;
    end

  // ----------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------
  int read_rate = 70;
  int reader_epoch = 0;
  int reader_sequence = 0;
  bit reader_cleared = 1'b1;
  bit reader_mid_burst = 1'b0;
  int words_checked = 0;
  bit rd_was_reset = 1'b0;

  always @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      reader_cleared   = 1'b1;
      reader_mid_burst = 1'b0;
      rd_was_reset     = 1'b1;
      rd_ready        <= 1'b1;
      rd_in_flight    <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        automatic int epoch    = observed_rd_data[15:13];
        automatic bit last     = observed_rd_data[12];
        automatic int word_sequence = observed_rd_data[11:0];
        automatic int full     = (epoch == writer_epoch[2:0]) ? writer_epoch : writer_epoch - 1;
        automatic bit ok;

        if (reader_cleared) ok = (word_sequence == 0) && (epoch == writer_epoch[2:0]);
        else                ok = (epoch == reader_epoch) && (word_sequence == ((reader_sequence + 1) & 12'hFFF));
        note(ORDER, ok, $sformatf("word epoch %0d sequence %0d after epoch %0d sequence %0d (cleared %0b), writer epoch %0d",
                                  epoch, word_sequence, reader_epoch, reader_sequence, reader_cleared, writer_epoch[2:0]));
        reader_epoch     = epoch;
        reader_sequence  = word_sequence;
        reader_cleared   = 1'b0;
        reader_mid_burst = !last;
        taken[full]++;
        words_checked++;
      end

      if (!rd_active) begin
        reader_cleared   = 1'b1;
        reader_mid_burst = 1'b0;
      end

      rd_ready     <= ($urandom_range(99) < read_rate);
      rd_in_flight <= reader_mid_burst;
    end

  // ----------------------------------------------------------------
  // Abort checks
  // ----------------------------------------------------------------
  // Each clear window of one side is judged when that side comes back.
  // An abort is due exactly when its user was in the middle of a burst
  // or words of the cleared epoch were written and never taken.
  bit wr_window = 1'b0, wr_window_abort, wr_window_flight;
  bit rd_window = 1'b0, rd_window_abort, rd_window_flight;
  int wr_window_epoch, rd_window_epoch;
  int quiet_wr = 0, quiet_rd = 0;

  always @(posedge wr_clk) begin
    if (wr_active && wr_rst_n && !wr_window) begin
      wr_window_flight = wr_in_flight;
      wr_window_epoch  = writer_idle ? writer_epoch - 1 : writer_epoch;
    end
    if (!wr_active && !wr_window) begin
      wr_window       = 1'b1;
      wr_window_abort = 1'b0;
      wr_was_reset    = !wr_rst_n;
    end
    if (wr_window && observed_wr_abort) wr_window_abort = 1'b1;
    if (wr_window && wr_active) begin
      automatic bit due = wr_window_flight || (written[wr_window_epoch] != taken[wr_window_epoch]);
      wr_window = 1'b0;
      if (!wr_was_reset) begin
        if (due) note(LOSS, wr_window_abort, "write side lost a transfer without abort");
        else     note(SPURIOUS, !wr_window_abort, "write side aborted with nothing lost");
      end
    end
  end

  always @(posedge rd_clk) begin
    if (rd_active && rd_rst_n && !rd_window) begin
      rd_window_flight = rd_in_flight;
      rd_window_epoch  = writer_idle ? writer_epoch - 1 : writer_epoch;
    end
    if (!rd_active && !rd_window) begin
      rd_window       = 1'b1;
      rd_window_abort = 1'b0;
      rd_was_reset    = !rd_rst_n;
    end
    if (rd_window && rd_abort) rd_window_abort = 1'b1;
    if (rd_window && rd_active) begin
      automatic bit due = rd_window_flight || (written[rd_window_epoch] != taken[rd_window_epoch]);
      rd_window = 1'b0;
      if (!rd_was_reset) begin
        if (due) note(LOSS, rd_window_abort, "read side lost a transfer without abort");
        else     note(SPURIOUS, !rd_window_abort, "read side aborted with nothing lost");
      end
    end
  end

  // an abort outside any clear window is always wrong
  always @(posedge wr_clk) if (wr_rst_n && !wr_window && wr_active && observed_wr_abort)
    note(SPURIOUS, 1'b0, "write side abort while active");
  always @(posedge rd_clk) if (rd_rst_n && !rd_window && rd_active && rd_abort)
    note(SPURIOUS, 1'b0, "read side abort while active");

  // ----------------------------------------------------------------
  // Ready checks
  // ----------------------------------------------------------------
  // The other side's reset is seen after its synchronizer, so it is
  // judged once it has been low for three edges of the checking clock.
  logic [2:0] rd_reset_seen_in_wr, wr_reset_seen_in_rd;
  logic       wr_rst_previous = 1'b0, rd_rst_previous = 1'b0;

  always @(posedge wr_clk) begin
    rd_reset_seen_in_wr = {rd_reset_seen_in_wr[1:0], !rd_rst_n};
    if (!wr_rst_n || &rd_reset_seen_in_wr)
      note(RESET_READY, !observed_wr_ready, "write ready while a side is in reset");
    if (wr_rst_n && !wr_rst_previous)
      note(FIRST_CYCLE, !observed_wr_ready && wr_valid, "write accepted in the first cycle after reset");
    wr_rst_previous = wr_rst_n;
  end

  always @(posedge rd_clk) begin
    wr_reset_seen_in_rd = {wr_reset_seen_in_rd[1:0], !wr_rst_n};
    if (!rd_rst_n || &wr_reset_seen_in_rd)
      note(RESET_READY, !observed_rd_valid, "read valid while a side is in reset");
    if (rd_rst_n && !rd_rst_previous)
      note(FIRST_CYCLE, !observed_rd_valid && rd_ready, "read valid in the first cycle after reset");
    rd_rst_previous = rd_rst_n;
  end

  // ----------------------------------------------------------------
  // Registered copies of the flags
  // ----------------------------------------------------------------
  // Each copy is loaded from the next value and reset with its side, as
  // a client does, and is compared with its flag in the middle of every
  // cycle of its clock.
  logic wr_ready_copy, wr_active_copy, rd_active_copy;

  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_ready_copy  <= 1'b0;
      wr_active_copy <= 1'b0;
    end else begin
      wr_ready_copy  <= wr_ready_next;
      wr_active_copy <= wr_active_next;
    end

  always @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) rd_active_copy <= 1'b0;
    else           rd_active_copy <= rd_active_next;

  always @(negedge wr_clk)
    note(COPY, wr_ready_copy === wr_ready && wr_active_copy === wr_active,
         $sformatf("write side copies ready %b active %b, flags %b %b (reset %b)",
                   wr_ready_copy, wr_active_copy, wr_ready, wr_active, wr_rst_n));

  always @(negedge rd_clk)
    note(COPY, rd_active_copy === rd_active,
         $sformatf("read side copy active %b, flag %b (reset %b)", rd_active_copy, rd_active, rd_rst_n));

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge wr_clk) if (trace)
    $display("%0t W rst %b busy %b pend %b req %b ack %b pack %b pbusy %b act %b zero %b ptr %0d v%b r%b abort %b",
             $time, wr_rst_n, dut.wr_busy, dut.wr_pending, dut.wr_request, dut.wr_acknowledge, dut.wr_peer_acknowledge,
             dut.wr_peer_busy, wr_active, dut.wr_zero, dut.wr_pointer, wr_valid, wr_ready, wr_abort);
  always @(posedge rd_clk) if (trace)
    $display("%0t R rst %b busy %b pend %b req %b ack %b pack %b pbusy %b act %b zero %b ptr %0d peer %0d hold %b v%b r%b data %h abort %b",
             $time, rd_rst_n, dut.rd_busy, dut.rd_pending, dut.rd_request, dut.rd_acknowledge, dut.rd_peer_acknowledge,
             dut.rd_peer_busy, rd_active, dut.rd_zero, dut.rd_pointer, dut.rd_peer_pointer, dut.rd_holding, rd_valid, rd_ready, rd_data, rd_abort);

  // ----------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------
  task automatic randomize_clocks();
    wr_half = $urandom_range(12000, 1800);
    rd_half = $urandom_range(12000, 1800);
    write_rate = $urandom_range(100, 20);
    read_rate  = $urandom_range(100, 20);
  endtask

  task automatic wait_cycles(int cycles);
    #(2 * cycles * (wr_half > rd_half ? wr_half : rd_half));
  endtask

  task automatic pulse_reset(bit write_side, bit read_side, int cycles);
    if (write_side) wr_source_n = 1'b0;
    if (read_side)  rd_source_n = 1'b0;
    if (cycles == 0) #1;
    else wait_cycles(cycles);
    wr_source_n = 1'b1;
    rd_source_n = 1'b1;
  endtask

  task automatic expect_live();
    int limit = 0;
    while (!(wr_active && rd_active) && limit < 400) begin
      wait_cycles(1);
      limit++;
    end
    note(LIVENESS, wr_active && rd_active, "a side stayed inactive after reset");
  endtask

  task automatic drain();
    traffic = 1'b0;
    read_rate = 100;
    wait_cycles(DEPTH + 120);
  endtask

  initial begin
    if (fault == 8) #5_000_000 force dut.rd_settle = '0;
  end

  initial begin
    randomize_clocks();
    wait_cycles(4);
    wr_source_n = 1'b1;
    rd_source_n = 1'b1;
    expect_live();

    for (int round = 0; round < ROUNDS; round++) begin
      randomize_clocks();
      traffic = 1'b1;
      wait_cycles($urandom_range(80, 20));

      case (round % 6)
        0: pulse_reset(1'b1, 1'b0, $urandom_range(12, 1));
        1: pulse_reset(1'b0, 1'b1, $urandom_range(12, 1));
        2: pulse_reset(1'b1, 1'b1, $urandom_range(12, 1));
        3: begin
          drain();
          if (fault == 4) begin inject = 1'b1; wait_cycles(1); inject = 1'b0; end
          pulse_reset(1'b1, 1'b0, $urandom_range(12, 1));
        end
        4: begin
          drain();
          pulse_reset(1'b0, 1'b1, $urandom_range(12, 1));
        end
        default: pulse_reset(round % 2 == 0, round % 2 == 1, 0);
      endcase

      if (round == 7 && fault == 5) begin
        rd_source_n = 1'b0;
        wait_cycles(6);
        inject = 1'b1;
        wait_cycles(1);
        inject = 1'b0;
        rd_source_n = 1'b1;
      end

      if (round == 7 && fault == 6) begin
        rd_source_n = 1'b0;
        wait_cycles(4);
        rd_source_n = 1'b1;
        @(posedge rd_rst_n);
        inject = 1'b1;
        @(posedge rd_clk);
        #1 inject = 1'b0;
      end

      expect_live();
    end

    drain();
    if (fault == 7) written[writer_epoch]++;
    note(DRAIN, written[writer_epoch] == taken[writer_epoch] && burst_left == 0,
         $sformatf("epoch %0d wrote %0d words, %0d taken", writer_epoch, written[writer_epoch], taken[writer_epoch]));
    note(DRAIN, words_checked > 200 * ROUNDS / 8, $sformatf("only %0d words checked", words_checked));

    report();
    $finish;
  end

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
    $display("fifo depth %0d seed %0d fault %0d: %0d words checked", DEPTH, seed, fault, words_checked);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
