// ------------------------------------------------------------------
// tb_postproc_noise.sv - noise record store and its refusal
// ------------------------------------------------------------------
module tb_postproc_noise;

  localparam int PORT       = 5;
  localparam int OTHER_PORT = 11;

  localparam logic [1:0] STORE_REF   = 2'd0;
  localparam logic [1:0] STORE_MEAS  = 2'd1;
  localparam logic [1:0] CALIBRATE   = 2'd2;
  localparam logic [1:0] STORE_NOISE = 2'd3;

  localparam int MEAS_BASE         = 'h048000;
  localparam int GAMMA_BASE        = 'h060000;
  localparam int REFLECTOGRAM_BASE = 'h06C000;
  localparam int RECORD_WORDS      = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #9.259 clk = !clk;

  logic        cmd_valid, cmd_ready, cmd_done, cmd_error;
  logic [1:0]  cmd_op, cmd_standard;
  logic [3:0]  cmd_port;
  logic [11:0] avg_rd_en;
  logic [9:0]  avg_rd_tone;
  logic [11:0] avg_rd_valid;
  logic [71:0] avg_rd_data [12];
  logic [4:0]  avg_log2_used [12];
  logic [11:0] avg_overflow;
  logic [11:0] avg_lane_overflow = 12'h000;
  logic        req_valid, req_ready, req_write;
  logic [23:0] req_addr;
  logic [8:0]  req_len;
  logic        wr_valid, wr_ready;
  logic [15:0] wr_data;
  logic        rd_valid, rd_ready;
  logic [15:0] rd_data;
  logic        mem_abort;
  logic [10:0] cfg_round_trip;
  logic [1:0]  cfg_noise_shift;
  logic [6:0]  cfg_den_floor;
  logic [10:0] cfg_search_start, cfg_search_stop;
  logic [7:0]  cfg_merge_distance;
  logic        table_rd_en;
  logic [6:0]  table_rd_addr;
  logic [31:0] table_rd_data;
  logic        result_wr_en;
  logic [3:0]  result_wr_port;
  logic [4:0]  result_wr_index;
  logic [31:0] result_wr_data;

  selt_postproc dut (.*);

  // ----------------------------------------------------------------
  // Averager read ports
  // ----------------------------------------------------------------
  // Every port reads the same words, and about one read in eight comes
  // back invalid as if it had met a tone.
  logic [71:0] sums [1024];
  logic [1:0]  read_valid [12];
  logic [9:0]  read_tone  [12];
  logic [31:0] chance;

  always @(negedge clk) chance <= $urandom;

  always @(posedge clk)
    for (int p = 0; p < 12; p++) begin
      read_valid[p]   <= {read_valid[p][0], avg_rd_en[p] && (chance[2:0] != 0)};
      read_tone[p]    <= avg_rd_tone;
      avg_rd_valid[p] <= read_valid[p][0];
      if (read_valid[p][0]) avg_rd_data[p] <= sums[read_tone[p]];
    end

  // ----------------------------------------------------------------
  // Tables and results
  // ----------------------------------------------------------------
  logic [31:0] results [12][20];

  always @(posedge clk) begin
    if (table_rd_en) table_rd_data <= table_rd_addr < 7'd64 ? 32'd4096 : 32'd0;
    if (result_wr_en) results[result_wr_port][result_wr_index] <= result_wr_data;
  end

  // ----------------------------------------------------------------
  // Behavioural memory behind the client port
  // ----------------------------------------------------------------
  localparam int MEMORY_WORDS = 'h80000;

  logic [15:0] memory  [MEMORY_WORDS];
  logic        written [MEMORY_WORDS];
  logic        in_burst;
  logic        burst_write;
  int          burst_addr, burst_left, read_delay, bursts;
  logic        abort_armed;
  int          abort_burst, abort_after;
  int          words_written;

  always @(posedge clk) begin
    mem_abort <= 1'b0;
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (!in_burst) begin
      if (req_valid && req_ready) begin
        in_burst    <= 1'b1;
        burst_write <= req_write;
        burst_addr  <= int'(req_addr);
        burst_left  <= req_len == 0 ? 512 : int'(req_len);
        read_delay  <= 3 + int'(chance[10:8]);
        bursts      <= bursts + 1;
      end
    end else if (burst_write) begin
      if (wr_valid && wr_ready) begin
        memory[burst_addr]  <= wr_data;
        written[burst_addr] <= 1'b1;
        words_written       <= words_written + 1;
        burst_addr <= burst_addr + 1;
        burst_left <= burst_left - 1;
        if (burst_left == 1) in_burst <= 1'b0;
      end
    end else begin
      if (read_delay != 0) read_delay <= read_delay - 1;
      if (rd_valid && rd_ready) begin
        burst_addr <= burst_addr + 1;
        burst_left <= burst_left - 1;
        if (burst_left == 1) in_burst <= 1'b0;
      end
    end

    if (abort_armed && in_burst && bursts >= abort_burst) begin
      if (abort_after == 0) begin
        mem_abort   <= 1'b1;
        in_burst    <= 1'b0;
        abort_armed <= 1'b0;
      end else begin
        abort_after <= abort_after - 1;
      end
    end
  end

  always_comb begin
    req_ready = !in_burst && chance[13:12] != 0;
    wr_ready  = in_burst && burst_write && chance[17:15] != 0;
    rd_valid  = in_burst && !burst_write && read_delay == 0 && chance[21:20] != 0;
    rd_data   = written[burst_addr] ? memory[burst_addr] : 16'hDEAD;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  int passed, failed;

  task automatic check(input string what, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic command(input logic [1:0] op, input int port_number, input int standard,
                         output logic error);
    int cycles;
    @(negedge clk);
    cmd_valid    = 1'b1;
    cmd_op       = op;
    cmd_port     = 4'(port_number);
    cmd_standard = 2'(standard);
    while (!cmd_ready) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
    cycles = 0;
    while (!cmd_done) begin
      @(negedge clk);
      if (++cycles > 400000) $fatal(1, "command %0d does not finish", op);
    end
    error = cmd_error;
    $display("command %0d port %0d standard %0d: %0d cycles, error %0d", op, port_number,
             standard, cycles, cmd_error);
  endtask

  function automatic int reference_base(input int port_number, input int standard);
    return (3 * port_number + standard) * RECORD_WORDS;
  endfunction

  // Power sums with the extremes of every field. The bits above the sum
  // carry junk, so a record that takes more than bits 50 to 0 shows it.
  logic [50:0] power [1024];

  task automatic make_power();
    for (int t = 0; t < 1024; t++) begin
      power[t] = {$urandom, $urandom} >> (13 + t % 40);
      case (t % 7)
        0:       power[t] = '1;
        1:       power[t] = '0;
        2:       power[t] = 51'h7_0000_0000_0000;
        3:       power[t] = 51'h0_FFFF_FFFF_FFFF;
        default: ;
      endcase
      sums[t] = {21'($urandom), power[t]};
    end
  endtask

  // signed 33-bit sums of a sum record
  function automatic logic [35:0] coherent_sum();
    logic [32:0] value = 33'({$urandom, $urandom});
    return 36'($signed(value));
  endfunction

  task automatic make_coherent();
    for (int t = 0; t < 1024; t++) sums[t] = {coherent_sum(), coherent_sum()};
  endtask

  // the noise record words of a tone, from the record table
  function automatic logic [15:0] noise_word(input int t, input int w, input int log2,
                                             input int round_trip, input logic overflow,
                                             input int shift);
    case (w)
      0:       return power[t][15:0];
      1:       return power[t][31:16];
      2:       return power[t][47:32];
      3:       return {13'd0, power[t][50:48]};
      6:       return {11'(round_trip), 5'(log2)};
      7:       return {12'd0, 2'(shift), 1'b1, overflow};
      default: return 16'd0;
    endcase
  endfunction

  int errors;

  task automatic check_noise_record(input string name, input int base, input int log2,
                                    input int round_trip, input logic overflow, input int shift);
    errors = 0;
    for (int t = 0; t < 1024; t++)
      for (int w = 0; w < 8; w++)
        if (!written[base + 8 * t + w]
            || memory[base + 8 * t + w] != noise_word(t, w, log2, round_trip, overflow, shift)) begin
          if (errors < 4)
            $display("  %s tone %0d word %0d: %h expected %h", name, t, w, memory[base + 8 * t + w],
                     noise_word(t, w, log2, round_trip, overflow, shift));
          errors++;
        end
    check($sformatf("%s, %0d wrong words", name, errors), errors == 0);
  endtask

  // a copy of a record in the behavioural memory, as a host would see it
  task automatic copy_record(input int from, input int to);
    for (int i = 0; i < RECORD_WORDS; i++) begin
      memory[to + i]  = memory[from + i];
      written[to + i] = written[from + i];
    end
  endtask

  logic [15:0] saved_reference [RECORD_WORDS];
  logic [15:0] saved_gamma [4096];
  logic [15:0] saved_reflectogram [4096];

  task automatic save_outputs();
    for (int i = 0; i < 4096; i++) begin
      saved_gamma[i]        = memory[GAMMA_BASE + PORT * 4096 + i];
      saved_reflectogram[i] = memory[REFLECTOGRAM_BASE + PORT * 4096 + i];
    end
  endtask

  function automatic int outputs_changed();
    int changed = 0;
    for (int i = 0; i < 4096; i++) begin
      if (memory[GAMMA_BASE + PORT * 4096 + i] != saved_gamma[i]) changed++;
      if (memory[REFLECTOGRAM_BASE + PORT * 4096 + i] != saved_reflectogram[i]) changed++;
    end
    return changed;
  endfunction

  // a calibration refused for the noise mark: error, nothing written,
  // zero results and the flag alone in word 19
  task automatic check_refused(input string name);
    logic error;
    int   writes_before;
    for (int i = 0; i < 20; i++) results[PORT][i] = 32'hFFFF_FFFF;
    writes_before = words_written;
    save_outputs();
    command(CALIBRATE, PORT, 0, error);
    check({name, " reports an error"}, error);
    check($sformatf("%s writes no memory word, %0d written", name, words_written - writes_before),
          words_written == writes_before && outputs_changed() == 0);
    errors = 0;
    for (int i = 0; i < 19; i++) if (results[PORT][i] !== 32'd0) errors++;
    check($sformatf("%s result words 0 to 18 zero, %0d not", name, errors), errors == 0);
    check($sformatf("%s word 19 %h, noise reference flag alone", name, results[PORT][19]),
          results[PORT][19] === 32'h0040_0000);
  endtask

  logic error;

  initial begin
    cmd_valid          = 1'b0;
    in_burst           = 1'b0;
    bursts             = 0;
    abort_armed        = 1'b0;
    words_written      = 0;
    passed             = 0;
    failed             = 0;
    cfg_round_trip     = 11'd1234;
    cfg_noise_shift    = 2'd2;
    cfg_den_floor      = 7'd48;
    cfg_search_start   = 11'd1;
    cfg_search_stop    = 11'd2046;
    cfg_merge_distance = 8'd48;
    avg_overflow       = '0;
    for (int p = 0; p < 12; p++) avg_log2_used[p] = 5'd16;
    for (int i = 0; i < MEMORY_WORDS; i++) written[i] = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // noise records at two shifts, overflow and n
    make_power();
    avg_log2_used[PORT] = 5'd12;
    avg_overflow[PORT]  = 1'b1;
    command(STORE_NOISE, PORT, 3, error);
    check("store noise without error", !error);
    check_noise_record("noise record, shift 2 with overflow", MEAS_BASE + PORT * RECORD_WORDS,
                       12, 1234, 1'b1, 2);

    cfg_noise_shift           = 2'd3;
    cfg_round_trip            = 11'd2047;
    avg_log2_used[OTHER_PORT] = 5'd0;
    command(STORE_NOISE, OTHER_PORT, 0, error);
    check("store noise on another port without error", !error);
    check_noise_record("noise record, shift 3", MEAS_BASE + OTHER_PORT * RECORD_WORDS, 0, 2047,
                       1'b0, 3);
    check("store noise leaves the first port's record",
          memory[MEAS_BASE + PORT * RECORD_WORDS + 7] == 16'h000B);

    // a memory abort in a noise store ends it with an error
    cfg_noise_shift = 2'd1;
    abort_burst = bursts + 5;
    abort_after = 60;
    abort_armed = 1'b1;
    command(STORE_NOISE, OTHER_PORT, 0, error);
    check("aborted noise store reports an error", error);
    command(STORE_NOISE, OTHER_PORT, 0, error);
    check("noise store again without error", !error);
    check_noise_record("noise record after the abort", MEAS_BASE + OTHER_PORT * RECORD_WORDS, 0,
                       2047, 1'b0, 1);

    // a sum record carries no mark
    make_coherent();
    avg_log2_used[PORT] = 5'd16;
    avg_overflow[PORT]  = 1'b0;
    cfg_round_trip      = 11'd1234;
    command(STORE_MEAS, PORT, 0, error);
    check("store measurement without error", !error);
    check($sformatf("sum record word 7 %h without the noise mark",
                    memory[MEAS_BASE + PORT * RECORD_WORDS + 7]),
          memory[MEAS_BASE + PORT * RECORD_WORDS + 7] == 16'h0000);

    // three references and a first calibration
    for (int s = 0; s < 3; s++) begin
      make_coherent();
      command(STORE_REF, PORT, s, error);
      check($sformatf("store reference %0d without error", s), !error);
    end
    make_coherent();
    command(CALIBRATE, PORT, 0, error);
    check("calibration without error", !error);
    check($sformatf("word 19 %h without refusal flags", results[PORT][19]),
          results[PORT][19][22:21] == 2'b00);

    // a noise record in each reference slot in turn
    make_power();
    cfg_noise_shift     = 2'd2;
    avg_log2_used[PORT] = 5'd16;
    command(STORE_NOISE, PORT, 0, error);
    check("store noise for the refusal without error", !error);
    make_coherent();
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < RECORD_WORDS; i++) saved_reference[i] = memory[reference_base(PORT, s) + i];
      copy_record(MEAS_BASE + PORT * RECORD_WORDS, reference_base(PORT, s));
      check_refused($sformatf("calibration with a noise record as reference %0d", s));
      for (int i = 0; i < RECORD_WORDS; i++) memory[reference_base(PORT, s) + i] = saved_reference[i];
    end

    // the noise mark outranks a round-trip difference
    copy_record(MEAS_BASE + PORT * RECORD_WORDS, reference_base(PORT, 1));
    cfg_round_trip = 11'd99;
    check_refused("calibration with a noise reference at another round trip");

    // recovery once the reference is a sum record again
    cfg_round_trip = 11'd1234;
    make_coherent();
    command(STORE_REF, PORT, 1, error);
    check("store reference 1 again without error", !error);
    make_coherent();
    command(CALIBRATE, PORT, 0, error);
    check("calibration after the store again without error", !error);
    check($sformatf("word 19 %h without refusal flags after the store again", results[PORT][19]),
          results[PORT][19][22:21] == 2'b00);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "postproc noise bench failed");
    $finish;
  end

endmodule
