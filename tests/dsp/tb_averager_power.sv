// ------------------------------------------------------------------
// tb_averager_power.sv - averager power mode and mode changes
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_averager_power;

  localparam int PORT           = 5;
  localparam int TONES          = 1024;
  localparam int WIDE_SUM_W     = 36;
  localparam int WIDE_POWER_W   = 51;
  localparam int NARROW_SUM_W   = 22;
  localparam int NARROW_POWER_W = 40;
  localparam int MAX_SYMBOLS    = 320;
  localparam int MAX_CASES      = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Two averagers, full width and the narrow copy
  // ------------------------------------------------------------------
  logic               tone_valid;
  logic [3:0]         tone_port;
  logic [9:0]         tone_index;
  logic signed [17:0] tone_i, tone_q;
  logic [34:0]        tone_power;
  logic               tone_first, tone_last, tone_overflow;
  logic               avg_start, avg_mode, avg_abort;
  logic [7:0]         avg_settle;
  logic [4:0]         avg_log2;
  logic               rd_en;
  logic [9:0]         rd_tone;

  logic        wide_busy, wide_done, wide_overflow, wide_rd_valid;
  logic        narrow_busy, narrow_done, narrow_overflow, narrow_rd_valid;
  logic        wide_lane_overflow, narrow_lane_overflow;
  logic [4:0]  wide_log2_used, narrow_log2_used;
  logic [2*WIDE_SUM_W-1:0]   wide_rd_data;
  logic [2*NARROW_SUM_W-1:0] narrow_rd_data;

  selt_averager #(.PORT(PORT)) wide (
    .clk, .rst_n, .tone_valid, .tone_port, .tone_index, .tone_i, .tone_q, .tone_power,
    .tone_first, .tone_last, .tone_overflow, .avg_start, .avg_mode, .avg_settle, .avg_log2, .avg_abort,
    .avg_busy      (wide_busy),
    .avg_done      (wide_done),
    .avg_overflow  (wide_overflow),
    .avg_lane_overflow (wide_lane_overflow),
    .avg_log2_used (wide_log2_used),
    .rd_en, .rd_tone,
    .rd_valid      (wide_rd_valid),
    .rd_data       (wide_rd_data)
  );

  selt_averager #(.PORT(PORT), .SUM_W(NARROW_SUM_W), .POWER_W(NARROW_POWER_W)) narrow (
    .clk, .rst_n, .tone_valid, .tone_port, .tone_index, .tone_i, .tone_q, .tone_power,
    .tone_first, .tone_last, .tone_overflow, .avg_start, .avg_mode, .avg_settle, .avg_log2, .avg_abort,
    .avg_busy      (narrow_busy),
    .avg_done      (narrow_done),
    .avg_overflow  (narrow_overflow),
    .avg_lane_overflow (narrow_lane_overflow),
    .avg_log2_used (narrow_log2_used),
    .rd_en, .rd_tone,
    .rd_valid      (narrow_rd_valid),
    .rd_data       (narrow_rd_data)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  string step;
  string bad;
  int    passed, failed;

  task automatic check(input string what, input bit condition, input string detail = "");
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s %s: %s", step, what, detail);
    end
  endtask

  // ------------------------------------------------------------------
  // Cases from the model
  // ------------------------------------------------------------------
  string vector_dir;
  int    case_count;
  string case_name     [MAX_CASES];
  bit    case_power    [MAX_CASES];
  int    case_log2     [MAX_CASES];
  int    case_settle   [MAX_CASES];
  int    case_symbols  [MAX_CASES];
  int    case_power_w  [MAX_CASES];
  bit    case_overflow [MAX_CASES];

  logic [80:0] stream [MAX_SYMBOLS * TONES];
  logic [71:0] model_sums [TONES];

  task automatic load_cases();
    int    list;
    string name;
    int    power, log2, settle, symbols, power_w, overflow;

    list = $fopen({vector_dir, "/averager_power_cases.txt"}, "r");
    if (list == 0) $fatal(1, "no averager_power_cases.txt in %s", vector_dir);
    case_count = 0;
    while ($fscanf(list, "%s %d %d %d %d %d %d", name, power, log2, settle, symbols, power_w, overflow) == 7) begin
      if (case_count == MAX_CASES || symbols > MAX_SYMBOLS) $fatal(1, "case %s does not fit the bench", name);
      case_name[case_count]     = name;
      case_power[case_count]    = power != 0;
      case_log2[case_count]     = log2;
      case_settle[case_count]   = settle;
      case_symbols[case_count]  = symbols;
      case_power_w[case_count]  = power_w;
      case_overflow[case_count] = overflow != 0;
      case_count++;
    end
    $fclose(list);
  endtask

  function automatic int find_case(string name);
    for (int c = 0; c < case_count; c++) if (case_name[c] == name) return c;
    $fatal(1, "no case %s in the vectors", name);
    return -1;
  endfunction

  // A missing file leaves the memory as it was and a short one keeps the
  // old tail, so both are filled with ones first and must exist.
  function automatic void need(string path);
    int found = $fopen(path, "r");
    if (found == 0) $fatal(1, "missing %s", path);
    $fclose(found);
  endfunction

  task automatic load_stream(int c);
    for (int line = 0; line < case_symbols[c] * TONES; line++) stream[line] = '1;
    for (int k = 0; k < TONES; k++) model_sums[k] = '1;
    need({vector_dir, "/", case_name[c], "_in.hex"});
    need({vector_dir, "/", case_name[c], "_sum.hex"});
    $readmemh({vector_dir, "/", case_name[c], "_in.hex"}, stream);
    $readmemh({vector_dir, "/", case_name[c], "_sum.hex"}, model_sums);
  endtask

  // ------------------------------------------------------------------
  // Expected memory contents
  // ------------------------------------------------------------------
  // Each tone keeps the word of its last update and the one before, as
  // the RAM of each copy must hold them, so a read in mid-accumulation
  // can be judged. Exact sums come from the model's tone values. A
  // coherent sum of the narrow copy is known only while every partial sum
  // of the run fits its 22 bits.
  typedef struct packed {
    logic [71:0] wide;
    logic [71:0] narrow;
  } words_t;

  words_t  word_now    [TONES];
  words_t  word_before [TONES];
  bit      known_now    [TONES];
  bit      known_before [TONES];
  bit      narrow_now    [TONES];
  bit      narrow_before [TONES];
  longint  exact_i [TONES];
  longint  exact_q [TONES];
  longint  exact_p [TONES];
  bit      narrow_fits;
  bit      mode_now;

  function automatic longint limit(int width);
    return (longint'(1) <<< width) - 1;
  endfunction

  function automatic logic [71:0] power_word(longint sum, int width);
    return 72'(sum > limit(width) ? limit(width) : sum);
  endfunction

  function automatic words_t coherent_words(longint sum_i, longint sum_q);
    words_t words;
    words.wide   = {36'(sum_i), 36'(sum_q)};
    words.narrow = 72'({22'(sum_i), 22'(sum_q)});
    return words;
  endfunction

  function automatic words_t power_words(longint sum);
    words_t words;
    words.wide   = power_word(sum, WIDE_POWER_W);
    words.narrow = power_word(sum, NARROW_POWER_W);
    return words;
  endfunction

  // rd_data as the latched mode shows a stored word
  function automatic words_t view(words_t words, bit power);
    words_t shown = words;
    if (power) begin
      shown.wide   = 72'(words.wide[WIDE_POWER_W-1:0]);
      shown.narrow = 72'(words.narrow[NARROW_POWER_W-1:0]);
    end
    shown.narrow[71:2*NARROW_SUM_W] = '0;
    return shown;
  endfunction

  task automatic forget_all();
    for (int k = 0; k < TONES; k++) begin
      known_now[k]     = 1'b0;
      known_before[k]  = 1'b0;
      narrow_now[k]    = 1'b0;
      narrow_before[k] = 1'b0;
    end
  endtask

  task automatic take(int k, bit first_symbol, bit power, logic signed [17:0] i, logic signed [17:0] q,
                      logic [34:0] p);
    word_before[k]   = word_now[k];
    known_before[k]  = known_now[k];
    narrow_before[k] = narrow_now[k];
    if (first_symbol) narrow_now[k] = 1'b1;
    if (first_symbol) begin
      exact_i[k] = 0;
      exact_q[k] = 0;
      exact_p[k] = 0;
    end
    exact_i[k] += longint'(i);
    exact_q[k] += longint'(q);
    exact_p[k] += longint'(p);
    if (power) word_now[k] = power_words(exact_p[k]);
    else begin
      word_now[k] = coherent_words(exact_i[k], exact_q[k]);
      if (exact_i[k] > limit(NARROW_SUM_W - 1) || exact_i[k] < -limit(NARROW_SUM_W - 1) ||
          exact_q[k] > limit(NARROW_SUM_W - 1) || exact_q[k] < -limit(NARROW_SUM_W - 1)) begin
        narrow_fits   = 1'b0;
        narrow_now[k] = 1'b0;
      end
    end
    known_now[k] = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Reads during accumulation
  // ------------------------------------------------------------------
  typedef struct {
    bit         issued;
    int         tone;
    bit         port_tone;
  } read_t;

  read_t read_pipe [3];
  bit    tone_before;
  int    refused, judged, read_reports;
  int    judged_in  [string];
  int    wrong_in   [string];
  int    refused_in [string];
  int    unexplained_in [string];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) read_pipe[s].issued = 1'b0;
      tone_before = 1'b0;
    end else begin
      automatic bit port_tone = tone_valid && tone_port == 4'(PORT);

      read_pipe[2] = read_pipe[1];
      read_pipe[1] = read_pipe[0];
      read_pipe[0].issued    = rd_en;
      read_pipe[0].tone      = int'(rd_tone);
      read_pipe[0].port_tone = port_tone || tone_before;
      tone_before = port_tone;

      // rd_valid of the read issued two cycles ago, in this cycle
      check_return(read_pipe[bad == "read_port" ? 1 : 2]);
    end
  end

  task automatic check_return(read_t read);
    if (!read.issued) begin
      if (wide_rd_valid || narrow_rd_valid) check("read port", 0, "rd_valid with no read two cycles previous");
      return;
    end
    if (wide_rd_valid != narrow_rd_valid) check("read port", 0, "the copies disagree on rd_valid");
    if (!wide_rd_valid) begin
      refused++;
      refused_in[step]++;
      if (!read.port_tone || bad == "refusal") unexplained_in[step]++;
      return;
    end
    // A tone whose word before the current symbol is unknown, after
    // reset or an abort, cannot be judged.
    if (known_now[read.tone] && known_before[read.tone]) begin
      automatic words_t got;
      automatic words_t latest    = view(word_now[read.tone], mode_now);
      automatic words_t previous = view(word_before[read.tone], mode_now);
      automatic bit     ok_wide, ok_narrow;

      got.wide   = wide_rd_data;
      got.narrow = 72'(narrow_rd_data);
      if (bad == "read_data") begin
        latest.wide    += 1;
        previous.wide += 1;
      end
      ok_wide   = got.wide == latest.wide || got.wide == previous.wide;
      ok_narrow = !(narrow_now[read.tone] && narrow_before[read.tone]) ||
                  got.narrow == latest.narrow || got.narrow == previous.narrow;
      judged++;
      judged_in[step]++;
      if (!(ok_wide && ok_narrow)) begin
        if (read_reports < 4)
          $display("%s tone %0d: read %h / %h, expected %h or %h / %h or %h", step, read.tone, got.wide,
                   got.narrow, latest.wide, previous.wide, latest.narrow, previous.narrow);
        read_reports++;
        wrong_in[step]++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Lane overflow of the counted symbols
  // ------------------------------------------------------------------
  // Both copies must show the flag two cycles after the lane flag of a
  // counted symbol and clear it in the cycle after avg_start. A flag in
  // the cycle of avg_start or the one before belongs to the previous run.
  logic flag_counts = 1'b0;
  bit   lane_pending, lane_want;
  int   lane_wrong [string];
  int   lane_set   [string];
  int   lane_reports;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_pending = 1'b0;
      lane_want    = 1'b0;
    end else begin
      if (wide_lane_overflow !== lane_want || narrow_lane_overflow !== lane_want) begin
        if (lane_reports < 6)
          $display("%s: avg_lane_overflow %b/%b, expected %0d", step, wide_lane_overflow, narrow_lane_overflow,
                   lane_want);
        lane_reports++;
        lane_wrong[step]++;
      end
      if (lane_want && !avg_start) lane_set[step]++;

      if (avg_start && bad != "lane_clear") begin
        lane_want    = 1'b0;
        lane_pending = 1'b0;
      end else begin
        if (lane_pending) lane_want = 1'b1;
        lane_pending = tone_overflow && tone_port == 4'(PORT) && (flag_counts || bad == "lane_settle");
      end
    end
  end

  // ------------------------------------------------------------------
  // Stream player
  // ------------------------------------------------------------------
  int tone_order [TONES];
  int recent     [4];

  task automatic idle_inputs();
    tone_valid    = 1'b0;
    tone_first    = 1'b0;
    tone_last     = 1'b0;
    tone_overflow = 1'b0;
    flag_counts   = 1'b0;
    avg_start     = 1'b0;
    avg_abort     = 1'b0;
  endtask

  // The lane flags a symbol in the cycle after its last tone, with the
  // symbol's port and no tone. Counts tells the bench's own flag model
  // that the symbol was counted in the current run.
  task automatic flag_cycle(int port, bit value, bit counts);
    tone_port     = 4'(port);
    tone_overflow = value;
    flag_counts   = value && counts;
  endtask

  // One read in four, half of them at a tone of the port that has just
  // entered the loop.
  task automatic random_read();
    rd_en   = ($urandom % 4) == 0;
    rd_tone = ($urandom % 2) == 0 ? 10'(recent[$urandom % 4]) : 10'($urandom);
  endtask

  task automatic start(bit power, int settle, int log2, int flag_port = -1);
    @(negedge clk);
    idle_inputs();
    random_read();
    if (flag_port >= 0) flag_cycle(flag_port, 1'b1, 1'b1);
    avg_start  = 1'b1;
    avg_mode   = power;
    avg_settle = 8'(settle);
    avg_log2   = 5'(log2);
    mode_now   = power;
  endtask

  // One symbol of a port. Line gives the stream line of its first tone,
  // or -1 for random values. With take_it set the symbol is counted.
  task automatic symbol(int port, int line, bit dense, bit take_it, bit first_symbol, bit power,
                        int start_at = -1, int stop_at = TONES, int flag = -1);
    for (int n = 0; n < stop_at; n++) begin
      automatic logic [80:0] value;
      automatic int          k = tone_order[n];

      if (line >= 0) value = stream[line + n];
      else value = {10'(k), 18'($urandom), 18'($urandom), 35'({$urandom, $urandom} % 64'h7_FFF0_0002)};
      if (line >= 0 && int'(value[80:71]) != k) $fatal(1, "%s line %0d holds tone %0d", step, line + n, value[80:71]);

      @(negedge clk);
      idle_inputs();
      random_read();
      if (n == start_at) begin
        avg_start  = 1'b1;
        avg_mode   = power;
        mode_now   = power;
      end
      tone_valid = 1'b1;
      tone_port  = 4'(port);
      tone_index = 10'(k);
      tone_i     = value[70:53];
      tone_q     = value[52:35];
      tone_power = value[34:0];
      tone_first = n == 0;
      tone_last  = n == TONES - 1;
      if (take_it) begin
        take(k, first_symbol, power, value[70:53], value[52:35], value[34:0]);
        recent[n % 4] = k;
      end
      if (!dense) begin
        @(negedge clk);
        idle_inputs();
        random_read();
        if (n == TONES - 1 && flag >= 0) flag_cycle(port, flag != 0, take_it);
      end
    end
    if (dense && flag >= 0 && stop_at == TONES) begin
      @(negedge clk);
      idle_inputs();
      random_read();
      flag_cycle(port, flag != 0, take_it);
    end
  endtask

  // Coherent lines hold {tone, I, Q}; they are widened to the power
  // layout with the power of their own tone, which the averager ignores
  // in coherent mode.
  task automatic widen_stream(int c);
    if (case_power[c]) return;
    for (int line = 0; line < case_symbols[c] * TONES; line++) begin
      automatic logic signed [17:0] i = stream[line][35:18];
      automatic logic signed [17:0] q = stream[line][17:0];
      stream[line] = {stream[line][45:36], i, q, 35'(longint'(i) * i + longint'(q) * q)};
    end
  endtask

  // The case's symbols with ports 1 and 9 between them. With
  // start_inside set, avg_start falls in a symbol of the port, which must
  // not count. With extra clear, the stream stops after the last counted
  // tone and the caller may start the next run in the next cycle.
  task automatic play(int c, bit start_inside, bit extra);
    automatic int counted = 1 << case_log2[c];
    automatic int last    = case_settle[c] + counted + (extra ? 1 : 0);

    narrow_fits = 1'b1;
    if (start_inside) begin
      avg_settle = 8'(case_settle[c]);
      avg_log2   = 5'(case_log2[c]);
      symbol(PORT, -1, 1'b1, 1'b0, 1'b0, case_power[c], 300);
    end
    for (int j = 0; j < last; j++) begin
      automatic bit dense = j % 2 == 0 || (!extra && j == last - 1);
      automatic bit take_it = j >= case_settle[c] && j < case_settle[c] + counted;
      symbol(1, -1, dense, 1'b0, 1'b0, case_power[c]);
      symbol(PORT, j * TONES, dense, take_it, j == case_settle[c], case_power[c]);
      if (j != last - 1 || extra) symbol(9, -1, dense, 1'b0, 1'b0, case_power[c]);
    end
  endtask

  // ------------------------------------------------------------------
  // Read-back of every tone
  // ------------------------------------------------------------------
  task automatic read_all(input string what, input bit planted = 1'b0);
    int wrong_wide, wrong_narrow, unknown_narrow;

    wrong_wide     = 0;
    wrong_narrow   = 0;
    unknown_narrow = 0;
    for (int k = 0; k < TONES; k++) begin
      automatic words_t want = view(word_now[k], mode_now);
      if (planted) want.wide = word_now[k].wide;
      @(negedge clk);
      idle_inputs();
      rd_en   = 1'b1;
      rd_tone = 10'(k);
      @(negedge clk);
      rd_en = 1'b0;
      @(negedge clk);
      if (!known_now[k]) $fatal(1, "%s: tone %0d has no expected value", step, k);
      if (!wide_rd_valid || wide_rd_data != want.wide) begin
        if (wrong_wide < 3)
          $display("%s tone %0d: wide %h, expected %h", step, k, wide_rd_data, want.wide);
        wrong_wide++;
      end
      if (!narrow_now[k]) unknown_narrow++;
      else if (!narrow_rd_valid || 72'(narrow_rd_data) != want.narrow) begin
        if (wrong_narrow < 3)
          $display("%s tone %0d: narrow %h, expected %h", step, k, narrow_rd_data, want.narrow);
        wrong_narrow++;
      end
    end
    check(what, wrong_wide == 0, $sformatf("%0d of 1024 tones wrong in the full copy", wrong_wide));
    if (unknown_narrow != 0)
      $display("%s: %0d tones leave the narrow copy's 22 bits and are not checked there", step, unknown_narrow);
    if (unknown_narrow < TONES)
      check({"narrow ", what}, wrong_narrow == 0,
            $sformatf("%0d of %0d tones wrong in the narrow copy", wrong_narrow, TONES - unknown_narrow));
  endtask

  // ------------------------------------------------------------------
  // One whole run against the model
  // ------------------------------------------------------------------
  task automatic model_agreement(int c);
    automatic int wrong = 0;
    automatic bit over  = 1'b0;

    for (int k = 0; k < TONES; k++) begin
      automatic logic [71:0] want;
      if (case_power[c]) begin
        want = power_word(exact_p[k], case_power_w[c]);
        over |= exact_p[k] > limit(case_power_w[c]);
      end else want = {36'(exact_i[k]), 36'(exact_q[k])};
      if (bad == "model" && k == 0) want[0] ^= 1'b1;
      if (model_sums[k] != want) wrong++;
    end
    check("bench agrees with the model", wrong == 0 && over == case_overflow[c],
          $sformatf("%0d tones differ, overflow %0d against %0d", wrong, over, case_overflow[c]));
  endtask

  task automatic check_run(int c);
    automatic bit wide_over = 1'b0, narrow_over = 1'b0;

    repeat (6) @(negedge clk);
    idle_inputs();
    rd_en = 1'b0;
    check("done", (wide_done && narrow_done && !wide_busy && !narrow_busy) != (bad == "done"),
          $sformatf("done %0d/%0d busy %0d/%0d", wide_done, narrow_done, wide_busy, narrow_busy));
    check("avg_log2_used", int'(wide_log2_used) == case_log2[c] + (bad == "log2") &&
                           int'(narrow_log2_used) == case_log2[c] + (bad == "log2"));
    model_agreement(c);

    if (bad == "power_sum" && case_power[c]) word_now[3].wide[0] ^= 1'b1;
    read_all("sums");
    if (bad == "power_sum" && case_power[c]) word_now[3].wide[0] ^= 1'b1;

    for (int k = 0; k < TONES; k++) begin
      if (case_power[c]) begin
        wide_over   |= exact_p[k] > limit(WIDE_POWER_W);
        narrow_over |= exact_p[k] > limit(NARROW_POWER_W);
      end
    end
    if (bad == "narrow_overflow" && case_overflow[c]) narrow_over = !narrow_over;
    check("overflow", wide_overflow == wide_over && (!narrow_fits || narrow_overflow == narrow_over),
          $sformatf("flags %0d/%0d, expected %0d/%0d", wide_overflow, narrow_overflow, wide_over, narrow_over));
    $display("%s: n %0d, settle %0d, %0d symbols, overflow %0d/%0d", step, case_log2[c], case_settle[c],
             case_symbols[c], wide_overflow, narrow_overflow);
  endtask

  task automatic full_run(string name);
    automatic int c = find_case(name);
    step = name;
    load_stream(c);
    widen_stream(c);
    play(c, 1'b1, 1'b1);
    check_run(c);
  endtask

  // ------------------------------------------------------------------
  // Lane flags through a run
  // ------------------------------------------------------------------
  task automatic finish_lane_step(bit want_set);
    repeat (4) begin
      @(negedge clk);
      idle_inputs();
      rd_en = 1'b0;
    end
    check("lane flag", wide_done && narrow_done, "run not done");
    check("lane flag", !lane_wrong.exists(step),
          $sformatf("%0d cycles wrong", lane_wrong.exists(step) ? lane_wrong[step] : 0));
    check("lane flag", lane_set.exists(step) == want_set,
          $sformatf("flag expected high in %0d cycles", lane_set.exists(step) ? lane_set[step] : 0));
  endtask

  task automatic lane_flags(bit power);
    automatic string mode = power ? "power" : "coherent";

    // Flags before the start, in the symbol open at the start, in the
    // settle symbols and on other ports must not set it. The last
    // counted symbol sets it and it holds after done.
    step = {"lane flags, ", mode};
    forget_all();
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 1);
    avg_settle = 8'd2;
    avg_log2   = 5'd1;
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, power, 300, TONES, 1);
    symbol(1, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 1);
    symbol(PORT, -1, 1'b0, 1'b0, 1'b0, power, -1, TONES, 1);
    symbol(9, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 1);
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 1);
    symbol(PORT, -1, 1'b1, 1'b1, 1'b1, power, -1, TONES, 0);
    symbol(1, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 1);
    check("lane flag", !wide_lane_overflow && !narrow_lane_overflow && wide_busy,
          "set before the last counted symbol");
    symbol(PORT, -1, 1'b0, 1'b1, 1'b0, power, -1, TONES, 1);
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 0);
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, power, -1, TONES, 1);
    finish_lane_step(1'b1);

    // The start clears it, the first counted symbol sets it again and
    // clean symbols leave it set.
    start(power, 0, 2);
    step = {"lane flags, first counted, ", mode};
    forget_all();
    symbol(PORT, -1, 1'b1, 1'b1, 1'b1, power, -1, TONES, 1);
    for (int j = 0; j < 3; j++) symbol(PORT, -1, j % 2 == 0, 1'b1, 1'b0, power, -1, TONES, 0);
    finish_lane_step(1'b1);

    // A last counted symbol whose flag meets the next start, then one
    // whose flag comes in the cycle before it. Neither may show in the
    // new run.
    start(power, 0, 0);
    step = {"lane flags, start on the flag, ", mode};
    forget_all();
    symbol(PORT, -1, 1'b1, 1'b1, 1'b1, power);
    start(power, 0, 0, PORT);
    forget_all();
    symbol(PORT, -1, 1'b1, 1'b1, 1'b1, power);
    @(negedge clk);
    idle_inputs();
    random_read();
    flag_cycle(PORT, 1'b1, 1'b1);
    start(power, 0, 0);
    forget_all();
    symbol(PORT, -1, 1'b1, 1'b1, 1'b1, power, -1, TONES, 0);
    finish_lane_step(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    automatic int coherent_a, coherent_b, power_a, power_b;

    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/dsp/vectors";
    vector_dir = {vector_dir, "/model"};
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    for (int n = 0; n < TONES; n++) begin
      automatic logic [10:0] position = 11'(2 * n);
      automatic logic [9:0]  bin;
      for (int b = 0; b < 10; b++) bin[b] = position[10-b];
      tone_order[n] = int'(bin);
    end
    for (int r = 0; r < 4; r++) recent[r] = 0;
    passed = 0;
    failed = 0;
    refused = 0;
    judged = 0;
    read_reports = 0;
    lane_reports = 0;
    mode_now = 1'b0;
    idle_inputs();
    avg_mode = 1'b0;
    rd_en    = 1'b0;
    rd_tone  = '0;
    forget_all();
    load_cases();
    coherent_a = find_case("avg_a");
    coherent_b = find_case("avg_b");
    power_a    = find_case("pwr_a");
    power_b    = find_case("pwr_b");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // coherent, power and coherent again, then every other case
    full_run("avg_a");
    full_run("pwr_a");
    full_run("avg_b");
    for (int c = 0; c < case_count; c++)
      if (c != coherent_a && c != coherent_b && c != power_a) full_run(case_name[c]);

    // A power run ends and a coherent start follows in the next cycle.
    // The tones still in the loop are written as power sums, and the
    // coherent read shows the power words as stored.
    step = "power then coherent";
    load_stream(power_a);
    play(power_a, 1'b1, 1'b0);
    start(1'b0, case_settle[coherent_a], case_log2[coherent_a]);
    @(negedge clk);
    idle_inputs();
    check("start", (wide_busy && !wide_done && !wide_overflow && narrow_busy && !narrow_done &&
                    !narrow_overflow) != (bad == "start"), "busy, done and overflow after the start");
    read_all("mode change");

    // The coherent run then ends with a power start in the next cycle,
    // and the power read shows the low bits of the coherent words.
    step = "coherent then power";
    load_stream(coherent_a);
    widen_stream(coherent_a);
    play(coherent_a, 1'b0, 1'b0);
    start(1'b1, case_settle[power_b], case_log2[power_b]);
    @(negedge clk);
    idle_inputs();
    read_all("mode change", bad == "mode_change");
    load_stream(power_b);
    step = "power after the change";
    play(power_b, 1'b0, 1'b1);
    check_run(power_b);

    // abort in the middle of a power symbol
    step = "abort";
    start(1'b1, 0, 3);
    forget_all();
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, 1'b1);
    symbol(PORT, -1, 1'b1, 1'b0, 1'b0, 1'b1, -1, 500);
    @(negedge clk);
    idle_inputs();
    avg_abort = 1'b1;
    @(negedge clk);
    idle_inputs();
    check("abort", (!wide_busy && !wide_done && !narrow_busy && !narrow_done) != (bad == "abort"),
          $sformatf("busy %0d done %0d after the abort", wide_busy, wide_done));
    for (int j = 0; j < 9; j++) symbol(PORT, -1, 1'b1, 1'b0, 1'b0, 1'b1);
    repeat (6) @(negedge clk);
    check("abort", !wide_busy && !wide_done && !narrow_busy && !narrow_done,
          "symbols after the abort started or finished a run");
    full_run("pwr_a");

    lane_flags(1'b1);
    lane_flags(1'b0);

    // reads during accumulation, judged per step
    foreach (judged_in[name]) begin
      step = name;
      check("reads during accumulation", !wrong_in.exists(name),
            $sformatf("%0d of %0d reads wrong", wrong_in.exists(name) ? wrong_in[name] : 0, judged_in[name]));
    end
    foreach (refused_in[name]) begin
      step = name;
      check("refusal", !unexplained_in.exists(name),
            $sformatf("%0d of %0d refused reads met no tone of the port",
                      unexplained_in.exists(name) ? unexplained_in[name] : 0, refused_in[name]));
    end
    step = "read port";
    check("refusal", refused > 0, "no read met a tone of the port");
    check("reads during accumulation", judged > 1000, $sformatf("only %0d reads judged", judged));
    $display("reads during accumulation: %0d judged, %0d refused", judged, refused);
    $display("averager power: planted %s", bad == "" ? "nothing" : bad);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
