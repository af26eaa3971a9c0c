// ------------------------------------------------------------------
// lane_noise_tb.sv - echo lane input shift and tone power bench
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_noise_tb;

  localparam int POINTS        = 2048;
  localparam int TONES         = 1024;
  localparam int PORTS         = 3;
  localparam int LANE          = 0;
  localparam int SHIFTS        = 4;
  localparam int MAX_NOISE     = 8;
  localparam int MAX_COHERENT  = 8;
  localparam int LANE_LATENCY  = 2084;
  localparam int TRANSFORM_SET = 4131;
  localparam int SHIFT_SET     = 4;
  localparam int SAMPLE_MAX    = 8191;
  localparam int PHASE_CYCLES  = 80000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Vectors and case list
  // ------------------------------------------------------------------
  logic [15:0] noise_in      [SHIFTS * MAX_NOISE * POINTS];
  logic [80:0] noise_out     [SHIFTS * MAX_NOISE * TONES];
  logic [15:0] coherent_in   [PORTS * MAX_COHERENT * POINTS];
  logic [45:0] coherent_out  [PORTS * MAX_COHERENT * TONES];

  int  noise_count    [SHIFTS];
  bit  noise_input    [SHIFTS][MAX_NOISE];
  bit  noise_overflow [SHIFTS][MAX_NOISE];
  int  coherent_count [PORTS];
  bit  coherent_overflow [PORTS];
  bit  coherent_symbol_overflow [PORTS][MAX_COHERENT];
  bit  coherent_symbol_known    [PORTS][MAX_COHERENT];

  string folder;
  string bad;

  function automatic void need(string path);
    int found = $fopen(path, "r");
    if (found == 0) $fatal(1, "missing %s", path);
    $fclose(found);
  endfunction

  task automatic load_vectors();
    int    list;
    string kind;
    int    a, b, c, d;

    for (int s = 0; s < SHIFTS; s++) noise_count[s] = 0;
    for (int f = 0; f < PORTS; f++) begin
      coherent_count[f] = 0;
      for (int j = 0; j < MAX_COHERENT; j++) coherent_symbol_known[f][j] = 1'b0;
    end

    list = $fopen({folder, "/lane_noise_cases.txt"}, "r");
    if (list == 0) $fatal(1, "no lane_noise_cases.txt in %s", folder);
    while ($fscanf(list, "%s %d %d %d %d", kind, a, b, c, d) == 5) begin
      if (kind == "C") begin
        if (a % 4 == LANE) begin
          if (b > MAX_COHERENT) $fatal(1, "port %0d has too many symbols", a);
          coherent_count[a / 4]    = b;
          coherent_overflow[a / 4] = c != 0;
        end
      end else if (kind == "S") begin
        if (a % 4 == LANE) begin
          if (b >= MAX_COHERENT) $fatal(1, "bad symbol line %0d %0d", a, b);
          coherent_symbol_overflow[a / 4][b] = c != 0;
          coherent_symbol_known[a / 4][b]    = 1'b1;
        end
      end else if (kind == "N") begin
        if (a >= SHIFTS || b >= MAX_NOISE) $fatal(1, "bad noise line %0d %0d", a, b);
        noise_input[a][b]    = c != 0;
        noise_overflow[a][b] = d != 0;
        if (b + 1 > noise_count[a]) noise_count[a] = b + 1;
      end else $fatal(1, "unknown case line %s", kind);
    end
    $fclose(list);

    // A missing file would leave the memory as it was and a short one its
    // tail, so the expected tones start as ones and every file must exist.
    foreach (noise_out[i]) noise_out[i] = '1;
    foreach (coherent_out[i]) coherent_out[i] = '1;
    for (int s = 0; s < SHIFTS; s++) begin
      if (noise_count[s] < 3) $fatal(1, "shift %0d has %0d noise symbols, at least 3 needed", s, noise_count[s]);
      need($sformatf("%s/lane_noise_in_s%0d.hex", folder, s));
      $readmemh($sformatf("%s/lane_noise_in_s%0d.hex", folder, s), noise_in, s * MAX_NOISE * POINTS);
      need($sformatf("%s/lane_noise_out_s%0d.hex", folder, s));
      $readmemh($sformatf("%s/lane_noise_out_s%0d.hex", folder, s), noise_out, s * MAX_NOISE * TONES);
    end
    for (int f = 0; f < PORTS; f++) begin
      if (coherent_count[f] == 0) $fatal(1, "no coherent symbols for port %0d", f * 4 + LANE);
      for (int j = 0; j < coherent_count[f]; j++)
        if (!coherent_symbol_known[f][j]) $fatal(1, "no symbol flag for port %0d symbol %0d", f * 4 + LANE, j);
      need($sformatf("%s/lane_in_p%02d.hex", folder, f * 4 + LANE));
      $readmemh($sformatf("%s/lane_in_p%02d.hex", folder, f * 4 + LANE), coherent_in, f * MAX_COHERENT * POINTS);
      need($sformatf("%s/lane_out_p%02d.hex", folder, f * 4 + LANE));
      $readmemh($sformatf("%s/lane_out_p%02d.hex", folder, f * 4 + LANE), coherent_out, f * MAX_COHERENT * TONES);
    end

    // planted expected-value errors
    if (bad == "tones")    noise_out[(2 * MAX_NOISE + 1) * TONES + 77][35] ^= 1'b1;
    if (bad == "power")    noise_out[(1 * MAX_NOISE + 0) * TONES + 500][0] ^= 1'b1;
    if (bad == "coherent") coherent_out[(1 * MAX_COHERENT + 0) * TONES + 9][18] ^= 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Reads of a phase, in the order the lane must take them
  // ------------------------------------------------------------------
  typedef struct {
    int port;
    bit noise;
    int set;
    int index;
  } slot_t;

  typedef struct {
    int read;
    int address;
    int value;
  } change_t;

  slot_t   plan    [$];
  change_t changes [$];
  string   phase;
  int      phase_shift;

  function automatic int input_base(slot_t slot);
    return slot.noise ? (slot.set * MAX_NOISE + slot.index) * POINTS
                      : (slot.set * MAX_COHERENT + slot.index) * POINTS;
  endfunction

  function automatic int output_base(slot_t slot);
    return slot.noise ? (slot.set * MAX_NOISE + slot.index) * TONES
                      : (slot.set * MAX_COHERENT + slot.index) * TONES;
  endfunction

  function automatic int expected_shift(slot_t slot);
    return slot.noise ? slot.set : 0;
  endfunction

  function automatic logic signed [15:0] sample_of(slot_t slot, int i);
    return slot.noise ? noise_in[input_base(slot) + i] : coherent_in[input_base(slot) + i];
  endfunction

  // First sample that the shift saturates, -1 when none. An unshifted
  // sample passes as it is, -8192 included.
  function automatic int first_saturated(slot_t slot);
    int shift = expected_shift(slot);
    if (shift == 0) return -1;
    for (int i = 0; i < POINTS; i++) begin
      int value = int'(sample_of(slot, i)) * (1 << shift);
      if (value > SAMPLE_MAX || value < -SAMPLE_MAX) return i;
    end
    return -1;
  endfunction

  function automatic bit overflow_of(slot_t slot);
    return slot.noise ? noise_overflow[slot.set][slot.index] : coherent_overflow[slot.set];
  endfunction

  // the model's flag of this one symbol, input shift included
  function automatic bit symbol_overflow(slot_t slot);
    return slot.noise ? noise_overflow[slot.set][slot.index] : coherent_symbol_overflow[slot.set][slot.index];
  endfunction

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  int passed, failed;

  task automatic check(input string what, input bit condition, input string detail = "");
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s %s: %s", phase, what, detail);
    end
  endtask

  // ------------------------------------------------------------------
  // Bridge model
  // ------------------------------------------------------------------
  logic [2:0]       slot_ready;
  logic [2:0][15:0] slot_stamp;
  logic [2:0]       rd_en;
  logic [10:0]      rd_addr;
  logic [2:0][15:0] rd_data;
  logic [2:0]       slot_release;
  logic [2:0]       port_flagged = '0;
  logic [1:0]       noise_shift;

  localparam int DEPTH = 64;

  int          cycle = 0;
  int          slots [PORTS][DEPTH];
  int          head  [PORTS];
  int          tail  [PORTS];
  logic [15:0] read_stage [PORTS];
  bit          load_phase = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      for (int k = 0; k < PORTS; k++) begin
        head[k] = 0;
        tail[k] = 0;
      end
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        if (rd_en[k]) begin
          if (head[k] == tail[k]) check("order", 0, $sformatf("port %0d read with no slot ready", k));
          else read_stage[k] <= sample_of(plan[slots[k][head[k]]], int'(rd_addr));
        end
        rd_data[k] <= read_stage[k];
        if (slot_release[k]) begin
          if (head[k] == tail[k]) check("order", 0, $sformatf("port %0d released with no slot ready", k));
          else head[k]++;
        end
      end
      if (load_phase) begin
        for (int r = 0; r < plan.size(); r++) begin
          slots[plan[r].port][tail[plan[r].port]] = r;
          tail[plan[r].port]++;
        end
        load_phase = 1'b0;
      end
    end

    for (int k = 0; k < PORTS; k++) begin
      slot_ready[k] <= head[k] != tail[k];
      slot_stamp[k] <= head[k] != tail[k] ? 16'(slots[k][head[k]]) : 16'hffff;
    end
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic               tone_valid, tone_first, tone_last, tone_overflow;
  logic [3:0]         tone_port;
  logic [9:0]         tone_index;
  logic signed [17:0] tone_i, tone_q;
  logic [34:0]        tone_power;
  logic [2:0]         lane_overflow;

  selt_echo_lane #(.LANE(LANE)) dut (.*);

  // ------------------------------------------------------------------
  // Read monitor and shift driver
  // ------------------------------------------------------------------
  typedef struct {
    int read;
    int start;
    int saturated;
  } started_t;

  started_t    pending [$];
  started_t    reads [DEPTH];
  int          reads_started;
  int          read_port;
  int          next_address;
  logic [1:0]  shift_before;
  bit          set_phase_shift = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_started = 0;
      read_port     = -1;
      pending.delete();
    end else begin
      if (rd_en != '0) begin
        automatic int k = rd_en[0] ? 0 : rd_en[1] ? 1 : 2;
        if ($countones(rd_en) != 1) check("order", 0, $sformatf("rd_en %b", rd_en));

        if (rd_addr == '0) begin
          started_t entry;
          if (reads_started >= plan.size()) check("order", 0, $sformatf("extra read of port %0d", k));
          else begin
            automatic slot_t slot = plan[reads_started];
            check("order", (slot.port + (bad == "order" && reads_started == 0)) % PORTS == k,
                  $sformatf("read %0d on port %0d, expected port %0d", reads_started, k, slot.port));
            // The shift in force in the cycle before the first read is the
            // one the whole symbol must carry.
            check("shift at slot start", int'(shift_before) == expected_shift(slot),
                  $sformatf("read %0d chosen at shift %0d, its symbol is for shift %0d",
                            reads_started, shift_before, expected_shift(slot)));
            entry.read      = reads_started;
            entry.start     = cycle;
            entry.saturated = first_saturated(slot);
            pending.push_back(entry);
            reads[reads_started] = entry;
          end
          reads_started++;
          read_port = k;
        end else if (k != read_port || int'(rd_addr) != next_address)
          check("order", 0, $sformatf("port %0d address %0d out of sequence", k, rd_addr));
        next_address = int'(rd_addr) + 1;

        foreach (changes[c])
          if (changes[c].read == reads_started - 1 && changes[c].address == int'(rd_addr))
            noise_shift <= 2'(changes[c].value);
      end
    end

    if (set_phase_shift) begin
      noise_shift <= 2'(phase_shift);
      set_phase_shift = 1'b0;
    end
    shift_before = noise_shift;
  end

  // ------------------------------------------------------------------
  // Tone monitor
  // ------------------------------------------------------------------
  int                 tone_count;
  started_t           current;
  slot_t              current_slot;
  int                 symbol_bad [string];
  int                 reports;
  int                 symbols_out;
  logic signed [17:0] last_i, last_q;

  // symbol flag owed after a last tone
  int                 flag_wait;
  bit                 flag_want;
  int                 flag_port;
  int                 flag_read;

  function automatic logic [35:0] square_sum(logic signed [17:0] i, logic signed [17:0] q);
    return 36'(longint'(i) * longint'(i) + longint'(q) * longint'(q));
  endfunction

  task automatic mismatch(input string what, input string detail);
    symbol_bad[what]++;
    if (reports < 8) begin
      $display("%s read %0d %s: %s", phase, current.read, what, detail);
      reports++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      tone_count = 0;
      flag_wait  = 0;
    end else begin
      // tone_overflow may be high only in the cycle after a last tone
      if (flag_wait == 1) begin
        check("tone_overflow", tone_overflow == flag_want,
              $sformatf("read %0d: flag %0d, the model's symbol flag %0d", flag_read, tone_overflow, flag_want));
        if (tone_overflow)
          check("tone_overflow timing", int'(tone_port) == flag_port,
                $sformatf("read %0d flagged with port %0d, expected %0d", flag_read, tone_port, flag_port));
      end else if (tone_overflow)
        check("tone_overflow timing", 0, $sformatf("high at cycle %0d, not one cycle after a last tone", cycle));
      if (flag_wait > 0) flag_wait--;
    end

    if (rst_n && tone_valid) begin
      logic [80:0]        want;
      logic [9:0]         want_index;
      logic signed [17:0] want_i, want_q;
      logic [35:0]        want_power;
      logic signed [17:0] align_i, align_q;

      if (tone_count == 0) begin
        symbol_bad.delete();
        if (pending.size() == 0) begin
          check("order", 0, "tones of a symbol that was never read");
          current.read  = -1;
          current.start = cycle;
        end else current = pending.pop_front();
      end

      if (current.read >= 0) begin
        current_slot = plan[current.read];
        if (current_slot.noise) begin
          want       = noise_out[output_base(current_slot) + tone_count];
          want_index = want[80:71];
          want_i     = want[70:53];
          want_q     = want[52:35];
          want_power = {1'b0, want[34:0]};
        end else begin
          want       = 81'(coherent_out[output_base(current_slot) + tone_count]);
          want_index = want[45:36];
          want_i     = want[35:18];
          want_q     = want[17:0];
          want_power = square_sum(want_i, want_q);
        end

        if (cycle - current.start != LANE_LATENCY + 2 * tone_count + (bad == "latency"))
          mismatch("timing", $sformatf("tone %0d at cycle %0d of the read", tone_count, cycle - current.start));
        if (tone_first != (tone_count == 0) || tone_last != (tone_count == TONES - 1) ||
            int'(tone_port) != current_slot.port * 4 + LANE)
          mismatch("timing", $sformatf("tone %0d: first %0d last %0d port %0d", tone_count, tone_first,
                                       tone_last, tone_port));
        if (tone_index != want_index || tone_i != want_i || tone_q != want_q)
          mismatch("tones", $sformatf("tone %0d: got %0d %0d %0d, expected %0d %0d %0d", tone_count,
                                      tone_index, tone_i, tone_q, want_index, want_i, want_q));
        if ({1'b0, tone_power} != want_power)
          mismatch("power", $sformatf("tone %0d (%0d): got %0d, expected %0d", tone_count, tone_index,
                                      tone_power, want_power));

        // the power must belong to the I and Q of its own cycle
        align_i = bad == "align" ? last_i : tone_i;
        align_q = bad == "align" ? last_q : tone_q;
        if ({1'b0, tone_power} != square_sum(align_i, align_q))
          mismatch("align", $sformatf("tone %0d: power %0d beside I %0d Q %0d", tone_count, tone_power,
                                      align_i, align_q));
      end

      if (tone_count == TONES - 1 && current.read >= 0) begin
        flag_wait = bad == "flag_cycle" ? 2 : 1;
        flag_want = symbol_overflow(current_slot) ^ (bad == "symbol_flag" && phase == "same port flags" &&
                                                     current.read == 0);
        flag_port = current_slot.port * 4 + LANE + (bad == "flag_port");
        flag_read = current.read;
      end

      if (tone_count == TONES - 1) begin
        foreach (symbol_bad[what])
          check(what, 0, $sformatf("read %0d, %0d tones wrong", current.read, symbol_bad[what]));
        if (current.read >= 0) passed += 4 - symbol_bad.size();
        symbols_out++;
        tone_count = 0;
      end else tone_count++;
    end
    last_i = tone_i;
    last_q = tone_q;
  end

  // ------------------------------------------------------------------
  // Overflow monitor
  // ------------------------------------------------------------------
  logic [2:0] overflow_seen;

  always @(posedge clk) begin
    if (!rst_n) overflow_seen = '0;
    else begin
      for (int k = 0; k < PORTS; k++)
        if (lane_overflow[k] && !overflow_seen[k]) begin
          automatic bit    explained = 1'b0;
          automatic string why       = "no read explains it";
          for (int r = 0; r < reads_started && r < plan.size(); r++) begin
            automatic started_t entry = reads[r];
            automatic int       age   = cycle - entry.start;
            if (plan[r].port != k) continue;
            if (entry.saturated >= 0) begin
              if (age == entry.saturated + SHIFT_SET + (bad == "overflow_time")) explained = 1'b1;
              else why = $sformatf("%0d cycles after read %0d, whose sample %0d saturates", age, entry.read,
                                   entry.saturated);
            end else if (overflow_of(plan[entry.read]) && age == TRANSFORM_SET) explained = 1'b1;
          end
          check("overflow rise", explained, $sformatf("port %0d at cycle %0d: %s", k * 4 + LANE, cycle, why));
        end
      overflow_seen = lane_overflow;
    end
  end

  // ------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------
  function automatic slot_t noise_slot(int port, int shift, int index);
    slot_t slot;
    slot.port  = port;
    slot.noise = 1'b1;
    slot.set   = shift;
    slot.index = index;
    return slot;
  endfunction

  function automatic change_t change(int read, int address, int value);
    change_t entry;
    entry.read    = read;
    entry.address = address;
    entry.value   = value;
    return entry;
  endfunction

  task automatic run_phase(input string name, input int shift);
    bit expected [PORTS];
    int begin_cycle;

    phase = name;
    if (plan.size() > DEPTH) $fatal(1, "%s: %0d slots, the bench holds %0d", name, plan.size(), DEPTH);
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check("reset", (lane_overflow == '0 && !tone_valid) != (bad == "reset"),
          $sformatf("overflow %b after reset", lane_overflow));
    phase_shift     = shift;
    set_phase_shift = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    symbols_out = 0;
    @(negedge clk);
    load_phase  = 1'b1;
    begin_cycle = cycle;

    while ((symbols_out < plan.size() || reads_started < plan.size()) && cycle - begin_cycle < PHASE_CYCLES)
      @(negedge clk);
    repeat (10) @(negedge clk);

    check("order", reads_started == plan.size() && symbols_out == plan.size(),
          $sformatf("%0d reads and %0d symbols out of %0d", reads_started, symbols_out, plan.size()));

    for (int k = 0; k < PORTS; k++) expected[k] = 1'b0;
    foreach (plan[r]) expected[plan[r].port] |= overflow_of(plan[r]);
    if (bad == "overflow" && name == "shift 1") expected[2] = !expected[2];
    for (int k = 0; k < PORTS; k++)
      check("overflow", lane_overflow[k] == expected[k],
            $sformatf("port %0d flag %0d, expected %0d", k * 4 + LANE, lane_overflow[k], expected[k]));
    $display("%s: %0d reads, lane_overflow %b", name, plan.size(), lane_overflow);
  endtask

  int flag_shift, input_symbol, transform_symbol, clean_symbol;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "build/lane/noise";
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    passed = 0;
    failed = 0;
    reports = 0;
    load_vectors();

    // the model's input saturation agrees with the shift rule
    phase = "vectors";
    for (int s = 0; s < SHIFTS; s++)
      for (int j = 0; j < noise_count[s]; j++)
        check("saturation rule", (first_saturated(noise_slot(0, s, j)) >= 0) ==
                                 (noise_input[s][j] != (bad == "saturation" && s == 1 && j == 2)),
              $sformatf("shift %0d symbol %0d", s, j));

    // the echo symbols' own flags make up their port's flag
    for (int f = 0; f < PORTS; f++) begin
      automatic bit any = 1'b0;
      for (int j = 0; j < coherent_count[f]; j++) any |= coherent_symbol_overflow[f][j];
      check("symbol flags", any == (coherent_overflow[f] ^ (bad == "symbol_flags" && f == PORTS - 1)),
            $sformatf("port %0d: symbols %0d, file %0d", f * 4 + LANE, any, coherent_overflow[f]));
    end

    // echo symbols at shift 0 against the coherent files
    plan.delete();
    changes.delete();
    for (int j = 0; j < MAX_COHERENT; j++)
      for (int f = 0; f < PORTS; f++)
        if (j < coherent_count[f]) begin
          slot_t slot;
          slot.port  = f;
          slot.noise = 1'b0;
          slot.set   = f;
          slot.index = j;
          plan.push_back(slot);
        end
    run_phase("coherent", 0);

    // every shift at a constant setting, the edge symbol alone on port 2
    for (int s = 0; s < SHIFTS; s++) begin
      plan.delete();
      for (int j = 0; j < noise_count[s] - 1; j++) plan.push_back(noise_slot(j % 2, s, j));
      plan.push_back(noise_slot(2, s, noise_count[s] - 1));
      run_phase($sformatf("shift %0d", s), s);
    end

    // Shift changes between back-to-back slots: just in time for the next
    // slot, one cycle late, and in the middle of a read.
    plan.delete();
    plan.push_back(noise_slot(0, 0, 1));
    plan.push_back(noise_slot(1, 2, 1));
    plan.push_back(noise_slot(2, 2, 0));
    plan.push_back(noise_slot(0, 1, 1));
    plan.push_back(noise_slot(1, 3, 1));
    plan.push_back(noise_slot(2, 0, 0));
    plan.push_back(noise_slot(0, 1, noise_count[1] - 1));
    changes.push_back(change(0, POINTS - 2, 2));
    changes.push_back(change(1, bad == "shift" ? POINTS - 2 : POINTS - 1, 1));
    changes.push_back(change(3, 1000, 3));
    changes.push_back(change(4, POINTS - 2, 0));
    changes.push_back(change(5, POINTS - 2, 1));
    run_phase("shift change", 0);
    changes.delete();

    // A saturated symbol of each kind followed by a clean one, so that two
    // flags wait in the lane at once. The shift set must hold an input
    // saturation, a transform saturation alone and a clean symbol.
    flag_shift = -1;
    for (int s = SHIFTS - 1; s >= 0 && flag_shift < 0; s--) begin
      input_symbol     = -1;
      transform_symbol = -1;
      clean_symbol     = -1;
      for (int j = 0; j < noise_count[s]; j++) begin
        if (noise_input[s][j] && input_symbol < 0) input_symbol = j;
        if (noise_overflow[s][j] && !noise_input[s][j] && transform_symbol < 0) transform_symbol = j;
        if (!noise_overflow[s][j] && clean_symbol < 0) clean_symbol = j;
      end
      if (input_symbol >= 0 && transform_symbol >= 0 && clean_symbol >= 0) flag_shift = s;
    end
    if (flag_shift < 0) $fatal(1, "no shift set holds both saturations and a clean symbol");

    // One port alone, so each symbol follows its own port's previous one.
    plan.delete();
    plan.push_back(noise_slot(0, flag_shift, input_symbol));
    plan.push_back(noise_slot(0, flag_shift, clean_symbol));
    plan.push_back(noise_slot(0, flag_shift, transform_symbol));
    plan.push_back(noise_slot(0, flag_shift, clean_symbol));
    run_phase("same port flags", flag_shift);

    // Back to back on the three ports, each following another port.
    plan.delete();
    plan.push_back(noise_slot(0, flag_shift, input_symbol));
    plan.push_back(noise_slot(1, flag_shift, clean_symbol));
    plan.push_back(noise_slot(2, flag_shift, transform_symbol));
    plan.push_back(noise_slot(0, flag_shift, clean_symbol));
    plan.push_back(noise_slot(1, flag_shift, input_symbol));
    plan.push_back(noise_slot(2, flag_shift, clean_symbol));
    run_phase("other port flags", flag_shift);

    $display("lane noise: planted %s", bad == "" ? "nothing" : bad);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
