// ------------------------------------------------------------------
// top_noise.svh - noise runs, receive enables and link diagnostics
// ------------------------------------------------------------------

  localparam logic [31:0] RESET_REGISTER  = 32'h0008;
  localparam logic [31:0] SCRATCH         = 32'h0010;
  localparam logic [31:0] RX_ENABLE       = 32'h0028;
  localparam logic [31:0] LINK_STATUS     = 32'h0030;
  localparam logic [31:0] NOISE_SHIFT     = 32'h0078;
  localparam logic [31:0] LANE_TRAIN      = 32'h00A0;
  localparam logic [31:0] LINK_LOSS_CAUSE = 32'h00B8;
  localparam int          MEAS_AREA       = 24'h048000;
  localparam int          GAMMA_AREA      = 24'h060000;
  localparam int          REFLECTOGRAM_AREA = 24'h06C000;

  // SEQ_ERROR bits
  localparam logic [11:0] NO_PORT        = 12'h008;
  localparam logic [11:0] FRONT_END_LOST = 12'h020;
  localparam logic [11:0] POST_ERROR     = 12'h040;
  localparam logic [11:0] ABORTED        = 12'h080;
  localparam logic [11:0] RX_DISABLED    = 12'h800;

  // FLAGS bits
  localparam logic [31:0] FLAG_LOST            = 32'h0000_0001;
  localparam logic [31:0] FLAG_ABORTED         = 32'h0000_0002;
  localparam logic [31:0] FLAG_AVG_OVERFLOW    = 32'h0000_0004;
  localparam logic [31:0] FLAG_POST_ERROR      = 32'h0000_0010;
  localparam logic [31:0] FLAG_LANE_OVERFLOW   = 32'h0000_0100;
  localparam logic [31:0] FLAG_RX_DISABLED     = 32'h0000_0200;
  localparam logic [31:0] FLAG_NOISE_RECORD    = 32'h0000_0400;
  localparam logic [31:0] FLAG_NOISE_REFERENCE = 32'h0040_0000;
  localparam logic [31:0] RUN_FLAGS            = 32'h0000_07FF;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_BLOCK = 8'h03;

  // ================================================================
  // Noise expectations
  // ================================================================
  int          noise_avg_log2;
  int          noise_settle;
  int          noise_shift_value;
  int          noise_symbols;
  int          noise_reference_port;
  bit          noise_lane_overflow [12];
  bit          noise_avg_overflow  [12];
  logic [13:0] quiet_now [12][$];
  bit          bad_noise = 1'b0;
  bit          noise_full = 1'b0;

  initial begin
    bad_noise  = $test$plusargs("plant_noise");
    noise_full = $test$plusargs("noise_full");
  end

  task automatic read_noise_settings();
    int          fd;
    string       line;
    string       key;
    int          values [4];
    string       file;
    fd = $fopen({folder, "/top_noise.txt"}, "r");
    if (fd == 0) begin
      check(1'b0, {"no noise expectations in ", folder});
      finish();
    end
    void'($fgets(line, fd));
    while ($fscanf(fd, "%s", key) == 1) begin
      if (key == "port") begin
        void'($fscanf(fd, "%d %d %d %d", values[0], values[1], values[2], values[3]));
        noise_lane_overflow[values[0]] = values[1] != 0;
        noise_avg_overflow[values[0]]  = values[2] != 0;
      end else begin
        void'($fscanf(fd, "%d", values[0]));
        case (key)
          "noise_avg_log2":       noise_avg_log2       = values[0];
          "noise_settle":         noise_settle         = values[0];
          "noise_shift":          noise_shift_value    = values[0];
          "noise_symbols":        noise_symbols        = values[0];
          "noise_reference_port": noise_reference_port = values[0];
          default: check(1'b0, {"unknown noise setting ", key});
        endcase
      end
    end
    $fclose(fd);

    if (noise_symbols < 1 || noise_symbols > 8) begin
      check(1'b0, $sformatf("%0d quiet symbols per port, 1 to 8 expected", noise_symbols));
      finish();
    end
    for (int p = 0; p < 12; p++) begin
      file = $sformatf("%s/eng_p%02d_noise_in.hex", folder, p);
      case (p / 4)
        0: begin fe0.load_quiet(p % 4, file, noise_symbols); quiet_now[p] = fe0.quiet_samples[p % 4]; end
        1: begin fe1.load_quiet(p % 4, file, noise_symbols); quiet_now[p] = fe1.quiet_samples[p % 4]; end
        2: begin fe2.load_quiet(p % 4, file, noise_symbols); quiet_now[p] = fe2.quiet_samples[p % 4]; end
      endcase
      check(quiet_now[p].size() == 2048 * noise_symbols && !$isunknown(quiet_now[p][2048 * noise_symbols - 1]),
            $sformatf("port %0d: %0d quiet-line samples read from %s", p, quiet_now[p].size(), file));
    end
  endtask

  // The front ends learn the window grid from the symbol they play.
  task automatic follow_symbol(input logic [13:0] samples [2048]);
    fe0.follow_symbol(samples);
    fe1.follow_symbol(samples);
    fe2.follow_symbol(samples);
  endtask

  task automatic forget_grid(input int f);
    case (f)
      0: fe0.grid_slot = -1;
      1: fe1.grid_slot = -1;
      2: fe2.grid_slot = -1;
    endcase
  endtask

  function automatic real fe_bit_ps(input int f);
    return f == 0 ? fe0.bit_ps : f == 1 ? fe1.bit_ps : fe2.bit_ps;
  endfunction

  function automatic int fe_sent_slots(input int f);
    return f == 0 ? fe0.sent_slots : f == 1 ? fe1.sent_slots : fe2.sent_slots;
  endfunction

  // ================================================================
  // Quiet windows at the bridge write ports
  // ================================================================
  // Every window of a noise run written while the sequencer averages must
  // be one of the port's quiet symbols from its first sample on.
  bit          quiet_reference = 1'b0;
  logic [13:0] quiet_window [12][2048];
  int          quiet_offset [12];
  int          quiet_windows [12];
  bit          quiet_whole [12];

  function automatic int find_quiet_offset(input int p);
    for (int step = 0; step <= 32; step++) begin
      int d = (step % 2 == 0) ? step / 2 : -(step + 1) / 2;
      for (int j = 0; j < noise_symbols; j++) begin
        bit same = 1'b1;
        for (int i = 0; i < 2048 && same; i++)
          same = quiet_window[p][i] == quiet_now[p][2048 * j + ((i + d) & 2047)];
        if (same) return d;
      end
    end
    return 100;
  endfunction

  function automatic void show_quiet(input int p);
    for (int j = 0; j < noise_symbols; j++) begin
      int first = -1;
      int count = 0;
      for (int i = 0; i < 2048; i++)
        if (quiet_window[p][i] != quiet_now[p][2048 * j + i]) begin
          count++;
          if (first < 0) first = i;
        end
      $display("port %0d window against quiet symbol %0d: %0d samples differ, first at %0d (%04x, %04x expected)", p, j,
               count, first, first < 0 ? 14'h0 : quiet_window[p][first], first < 0 ? 14'h0 : quiet_now[p][2048 * j + first]);
    end
  endfunction

  for (genvar f = 0; f < 3; f++) begin : g_quiet_window
    always @(posedge dut.fe_sclk[f])
      if (quiet_reference)
        for (int k = 0; k < 4; k++)
          if (dut.window_valid[f][k] && dut.window_kept[f] && dut.seq_state == 4'd2) begin
            if (dut.window_index[f] == 0) quiet_whole[4 * f + k] = 1'b1;
            quiet_window[4 * f + k][dut.window_index[f]] = dut.window_sample[f][k];
            if (dut.window_index[f] == 2047 && quiet_whole[4 * f + k]) begin
              automatic int offset = find_quiet_offset(4 * f + k);
              if (offset != 0 && quiet_offset[4 * f + k] == 99) show_quiet(4 * f + k);
              if (quiet_offset[4 * f + k] == 99 || offset != 0) quiet_offset[4 * f + k] = offset;
              quiet_windows[4 * f + k]++;
            end
          end
  end

  task automatic check_quiet_windows(input logic [11:0] mask, input string what);
    for (int p = 0; p < 12; p++)
      if (mask[p]) begin
        int want = (bad_noise && p == 0) ? 1 : 0;
        check(quiet_offset[p] == want && quiet_windows[p] > 0,
              $sformatf("%s: port %0d quiet windows against the quiet line, offset %0d (99 none seen, 100 no match), %0d windows",
                        what, p, quiet_offset[p], quiet_windows[p]));
      end
  endtask

  // ================================================================
  // Fresh windows
  // ================================================================
  // The monitors below read the top level's internal signals, which a
  // synthesized netlist does not keep, so the netlist bench leaves them
  // out together with the full form's cases.
`ifndef SELT_GATE_NETLIST
  // Each window is followed from its capture start at the bridge write
  // port, through its slot and the lane read, to its first tone. A symbol
  // that an averager counts must have begun at least one symbol after the
  // last transmit change of any link (specification 21.2).
  real         capture_start [12][2];
  real         change_times [$];
  logic [3:0]  tx_in_force [3];
  int          read_port  [4][$];
  real         read_start [4][$];
  int          skip_left  [12];
  int          count_left [12];
  int          counted_run [12];
  int          counted_total = 0;
  int          stale_windows = 0;
  int          unpaired_tones = 0;
  real         fresh_symbols = 1.0;

  initial if ($test$plusargs("plant_noise")) fresh_symbols = 30.0;

  for (genvar f = 0; f < 3; f++) begin : g_fresh
    always @(posedge dut.fe_sclk[f])
      if (dut.g_link[f].link.datapath.tx_send !== tx_in_force[f]) begin
        tx_in_force[f] = dut.g_link[f].link.datapath.tx_send;
        change_times.push_back($realtime);
      end
  end

  for (genvar p = 0; p < 12; p++) begin : g_capture
    always @(posedge dut.fe_sclk[p / 4])
      if (dut.g_bridge[p].bridge.take && dut.window_index[p / 4] == 11'd0)
        capture_start[p][dut.g_bridge[p].bridge.write_slot] = $realtime;
  end

  function automatic real read_slot_start(input int p);
    case (p)
      0:  return capture_start[0][dut.g_bridge[0].bridge.read_slot];
      1:  return capture_start[1][dut.g_bridge[1].bridge.read_slot];
      2:  return capture_start[2][dut.g_bridge[2].bridge.read_slot];
      3:  return capture_start[3][dut.g_bridge[3].bridge.read_slot];
      4:  return capture_start[4][dut.g_bridge[4].bridge.read_slot];
      5:  return capture_start[5][dut.g_bridge[5].bridge.read_slot];
      6:  return capture_start[6][dut.g_bridge[6].bridge.read_slot];
      7:  return capture_start[7][dut.g_bridge[7].bridge.read_slot];
      8:  return capture_start[8][dut.g_bridge[8].bridge.read_slot];
      9:  return capture_start[9][dut.g_bridge[9].bridge.read_slot];
      10: return capture_start[10][dut.g_bridge[10].bridge.read_slot];
      default: return capture_start[11][dut.g_bridge[11].bridge.read_slot];
    endcase
  endfunction

  task automatic count_symbol(input int p, input real start);
    real symbol_ps = 2048.0 * 14.0 * fe_bit_ps(p / 4);
    real last      = -1.0e30;
    foreach (change_times[i]) if (change_times[i] > last) last = change_times[i];
    counted_run[p]++;
    counted_total++;
    if (start < last + fresh_symbols * symbol_ps) begin
      stale_windows++;
      if (stale_windows <= 4)
        $display("%0t ns: port %0d counts a window captured at %0.0f ns, %0.1f symbols after the last transmit change",
                 $time / 1000, p, start / 1000.0, (start - last) / symbol_ps);
    end
  endtask

  always @(posedge dut.core_clk) begin
    if (!dut.core_rst_n) begin
      for (int l = 0; l < 4; l++) begin
        read_port[l]  = {};
        read_start[l] = {};
      end
      for (int p = 0; p < 12; p++) count_left[p] = 0;
    end else begin
      for (int l = 0; l < 4; l++)
        for (int s = 0; s < 3; s++)
          if (dut.lane_rd_en[l][s] && dut.lane_rd_addr[l] == 11'd0) begin
            read_port[l].push_back(l + 4 * s);
            read_start[l].push_back(read_slot_start(l + 4 * s));
          end
      for (int p = 0; p < 12; p++) begin
        if (dut.avg_start[p]) begin
          skip_left[p]  = int'(dut.avg_settle);
          count_left[p] = 1 << dut.avg_log2;
        end
        if (dut.avg_abort[p]) count_left[p] = 0;
      end
      for (int l = 0; l < 4; l++)
        if (dut.tone_valid[l] && dut.tone_first[l]) begin
          automatic int  p = int'(dut.tone_port[l]);
          automatic real start;
          while (read_port[l].size() != 0 && read_port[l][0] != p) begin
            void'(read_port[l].pop_front());
            void'(read_start[l].pop_front());
            unpaired_tones++;
          end
          if (read_port[l].size() == 0) begin
            unpaired_tones++;
          end else begin
            void'(read_port[l].pop_front());
            start = read_start[l].pop_front();
            if (count_left[p] > 0) begin
              if (skip_left[p] > 0) begin
                skip_left[p]--;
              end else begin
                count_left[p]--;
                count_symbol(p, start);
              end
            end
          end
        end
    end
  end

  task automatic check_fresh(input string what);
    check(stale_windows == 0 && counted_total > 0,
          $sformatf("%s: %0d symbols counted, %0d captured within %0.0f symbols of a transmit change",
                    what, counted_total, stale_windows, fresh_symbols));
    check(unpaired_tones == 0, $sformatf("%s: %0d first tones without a lane read of their port", what, unpaired_tones));
  endtask

  task automatic check_counted(input int p, input string what);
    check(counted_run[p] == (1 << noise_avg_log2) + int'(bad_noise && p == 10),
          $sformatf("%s: port %0d averaged %0d windows, %0d expected", what, p, counted_run[p], 1 << noise_avg_log2));
  endtask
`else
  int counted_run [12];

  task automatic check_fresh(input string what);
    $display("%s: fresh windows not checked on the netlist", what);
  endtask

  task automatic check_counted(input int p, input string what);
  endtask
`endif

  // ================================================================
  // Run helpers
  // ================================================================
  task automatic noise_settings(input int settle);
    reg_write(AVG_LOG2, 32'(noise_avg_log2));
    reg_write(SETTLE, 32'(settle));
    reg_write(NOISE_SHIFT, 32'(noise_shift_value));
  endtask

  task automatic echo_settings();
    reg_write(AVG_LOG2, 32'(avg_log2_value));
    reg_write(SETTLE, 32'(settle_value));
  endtask

  task automatic start_noise(input logic [11:0] mask);
    for (int p = 0; p < 12; p++) begin
      counted_run[p]   = 0;
      quiet_offset[p]  = 99;
      quiet_windows[p] = 0;
      quiet_whole[p]   = 1'b0;
    end
    quiet_reference = 1'b1;
    reg_write(PORT_MASK, 32'(mask));
    reg_write(SEQ_CONTROL, 32'h21);
  endtask

  task automatic start_echo(input int operation, input int standard, input logic [11:0] mask);
    string names [4] = '{"open", "short", "load", "line"};
    quiet_reference = 1'b0;
    for (int p = 0; p < 12; p++) counted_run[p] = 0;
    select_echo(names[operation == 1 ? standard : 3]);
    load_echoes(names[operation == 1 ? standard : 3]);
    reg_write(PORT_MASK, 32'(mask));
    reg_write(SEQ_CONTROL, 32'(1 | operation << 4 | standard << 8));
  endtask

  // Waits for DONE, checks SEQ_ERROR under `care` and clears both.
  task automatic end_run(input string what, input logic [11:0] want, input logic [11:0] care = 12'hFFF);
    logic [31:0] errors;
    wait_register(SEQ_STATUS, 32'h2, 32'h2, 200_000, {what, ": run ends with DONE"});
    reg_read(SEQ_ERROR, errors);
    progress($sformatf("%s, run ended, SEQ_ERROR 0x%03x", what, errors));
    check((errors[11:0] & care) == (want & care),
          $sformatf("%s: SEQ_ERROR 0x%03x, expected 0x%03x under 0x%03x", what, errors[11:0], want, care));
    reg_write(SEQ_STATUS, 32'h2);
    reg_write(SEQ_ERROR, 32'hFFF);
    quiet_reference = 1'b0;
  endtask

  task automatic read_flags(input int p, output logic [31:0] value);
    reg_read(RESULTS + 32'(128 * p + 76), value);
  endtask

  task automatic check_flags(input int p, input logic [31:0] want, input logic [31:0] care, input string what);
    logic [31:0] value;
    read_flags(p, value);
    check((value & care) == (want & care),
          $sformatf("%s: port %0d FLAGS 0x%08x, expected 0x%08x under 0x%08x", what, p, value, want, care));
  endtask

  function automatic logic [31:0] noise_flags(input int p);
    return FLAG_NOISE_RECORD | (noise_lane_overflow[p] ? FLAG_LANE_OVERFLOW : 0) |
           (noise_avg_overflow[p] ? FLAG_AVG_OVERFLOW : 0);
  endfunction

  task automatic compare_noise(input int p, input bit over_ethernet, input string what);
    compare_record($sformatf("%s: port %0d noise record", what, p), $sformatf("eng_p%02d_noise_rec.hex", p),
                   MEAS_AREA + p * 8192, 8192, over_ethernet, (bad_noise && p == 5) ? 8 * 77 + 1 : -1);
  endtask

  // A port that gets no record keeps its measurement slot.
  logic [15:0] slot_copy [12][8192];

  task automatic keep_slot(input int p);
    for (int i = 0; i < 8192; i++) slot_copy[p][i] = sdram.peek(MEAS_AREA + p * 8192 + i);
    if (bad_noise && p == 3) slot_copy[p][100] = ~slot_copy[p][100];
  endtask

  task automatic check_slot_kept(input int p, input string what);
    int misses = 0;
    for (int i = 0; i < 8192; i++) misses += sdram.peek(MEAS_AREA + p * 8192 + i) !== slot_copy[p][i];
    check(misses == 0, $sformatf("%s: port %0d measurement slot kept, %0d of 8192 words changed", what, p, misses));
  endtask

  // ================================================================
  // Short form
  // ================================================================
  // The short form's ports 0, 5 and 10 are measured, and port 3, masked
  // with its receive enable clear, is dropped.
  task automatic noise_smoke();
    logic [31:0] value;
    logic [31:0] flags_3;
    logic [11:0] mask = 12'h429;
    logic [11:0] ports [3] = '{12'h001, 12'h020, 12'h400};

    reg_read(NOISE_SHIFT, value);
    check(value == 32'd2, $sformatf("NOISE_SHIFT reads %0d after reset, 2 expected", value));

    // N4 alone: the only masked port does not capture
    reg_write(RX_ENABLE, 32'hFF7);
    reg_read(REF_OPEN, value);
    start_echo(1, 0, 12'h008);
    end_run("receive-disabled port 3 alone", RX_DISABLED | NO_PORT ^ (bad_noise ? NO_PORT : 12'h0));
    check_flags(3, FLAG_RX_DISABLED, RUN_FLAGS, "receive-disabled port 3 alone");
    wait_register(REF_OPEN, 32'hFFF, value, 100, "receive-disabled port 3 alone: reference marks kept");

    // noise run with port 3 dropped
    noise_settings(noise_settle);
    keep_slot(3);
    start_noise(mask);
    wait_register(SEQ_STATUS, 32'hF1, 32'h81, 5000, "noise run: transient guard");
    end_run("noise run on ports 0, 5 and 10 with port 3", RX_DISABLED);
    check_quiet_windows(12'h421, "noise run");
    foreach (ports[i]) begin
      int p = $clog2(ports[i]);
      check_counted(p, "noise run");
      check_flags(p, noise_flags(p), RUN_FLAGS, "noise run");
      compare_noise(p, 1'b1, "noise run");
    end
    flags_3 = FLAG_RX_DISABLED ^ (bad_noise ? FLAG_RX_DISABLED : 32'h0);
    check_flags(3, flags_3, RUN_FLAGS, "noise run, port 3");
    check_slot_kept(3, "noise run");
    check_fresh("short form");

    reg_write(RX_ENABLE, 32'hFFF);
    echo_settings();
  endtask

`ifndef SELT_GATE_NETLIST
  // ================================================================
  // Accesses around the end of a domain reset
  // ================================================================
  // Core cycles are counted with the reset's release sampled like the
  // register bus handshake, so distance 0 is a request taken in the first
  // cycle after the reset.
  int          core_cycle = 0;
  bit          watch_bus = 1'b0;
  int          watch_domain = 0;
  bit          domain_low = 1'b0;
  int          reset_end_cycle = -1;
  int          accepted_cycle   [$];

  function automatic bit domain_released(input int domain);
    case (domain)
      0:       return dut.core_rst_n;
      3:       return dut.link_rst_n[0];
      4:       return dut.link_rst_n[1];
      default: return dut.link_rst_n[2];
    endcase
  endfunction

  always @(posedge dut.core_clk) begin
    core_cycle++;
    if (watch_bus) begin
      if (!domain_released(watch_domain)) begin
        domain_low = 1'b1;
      end else if (domain_low) begin
        domain_low      = 1'b0;
        reset_end_cycle = core_cycle;
      end
      if (dut.reg_req_valid && dut.reg_req_ready) accepted_cycle.push_back(core_cycle);
    end
  end

  // A RESET write and `reads` reads of `target` in one request. Returns
  // the item index of the first request taken after the reset and its
  // distance in cycles, -1 when none was seen.
  task automatic reset_with_access(input int domain, input int reads,
                                   input logic [31:0] target, output int item, output int distance,
                                   output logic [7:0] statuses [$], output logic [31:0] values [$]);
    logic [7:0]  opcodes [$];
    logic [15:0] lengths [$];
    logic [31:0] addresses [$];
    logic [31:0] data [$];
    logic [15:0] words [$];
    bit          ok;
    opcodes.push_back(OP_WRITE);
    lengths.push_back(16'd0);
    addresses.push_back(RESET_REGISTER);
    data.push_back(32'(1) << domain);
    for (int i = 0; i < reads; i++) begin
      opcodes.push_back(OP_READ);
      lengths.push_back(16'd0);
      addresses.push_back(target);
      data.push_back(32'd0);
    end
    accepted_cycle   = {};
    reset_end_cycle  = -1;
    domain_low       = 1'b0;
    watch_domain     = domain;
    watch_bus        = 1'b1;
    host_run_items(opcodes, lengths, addresses, data, statuses, values, words, ok);
    watch_bus = 1'b0;
    check(ok, $sformatf("reset of domain %0d with accesses: reply received", domain));
    item     = -1;
    distance = -1;
    if (reset_end_cycle < 0) return;
    foreach (accepted_cycle[i])
      if (accepted_cycle[i] >= reset_end_cycle) begin
        item     = i;
        distance = accepted_cycle[i] - reset_end_cycle;
        break;
      end
  endtask

  // ================================================================
  // Full form
  // ================================================================
  int sent_at_start [3];

  // A front end that has lost its window grid learns it again from an
  // open reference store on one port of each front end, which stores the
  // same reference again.
  task automatic ensure_grids();
    if (fe0.grid_slot >= 0 && fe1.grid_slot >= 0 && fe2.grid_slot >= 0) return;
    start_echo(1, 0, 12'h421);
    end_run("store open to show the front ends the window grid", 12'h000);
    check(fe0.grid_slot >= 0 && fe1.grid_slot >= 0 && fe2.grid_slot >= 0, "every front end has found its window grid");
  endtask

  task automatic note_transmitters();
    for (int f = 0; f < 3; f++) sent_at_start[f] = fe_sent_slots(f);
  endtask

  task automatic check_silent(input string what);
    for (int f = 0; f < 3; f++)
      check(fe_sent_slots(f) == sent_at_start[f] + int'(bad_noise && f == 2),
            $sformatf("%s: front end %0d sent %0d test-symbol samples during the noise run", what, f,
                      fe_sent_slots(f) - sent_at_start[f]));
  endtask

  task automatic wait_state(input int state, input string what);
    wait_register(SEQ_STATUS, 32'hF0, 32'(state) << 4, 20_000, what);
  endtask

  // Measured ports must hold the model's record, and every other masked
  // port its old slot.
  task automatic check_noise_ports(input logic [11:0] measured, input logic [11:0] kept, input string what,
                                   input bit over_ethernet = 1'b0);
    for (int p = 0; p < 12; p++) begin
      if (measured[p]) begin
        check_counted(p, what);
        check_flags(p, noise_flags(p), RUN_FLAGS, what);
        compare_noise(p, over_ethernet, what);
      end
      if (kept[p]) check_slot_kept(p, what);
    end
    check_quiet_windows(measured, what);
  endtask

  // The measured ports 0, 5, 10 and the noise reference port get their
  // references again with the test symbol, so that measurements match
  // the model.
  localparam logic [11:0] REFERENCE_PORTS = 12'h461;

  task automatic prepare_references();
    string names [3] = '{"open", "short", "load"};
    load_symbol(symbol, "test symbol again");
    for (int s = 0; s < (noise_full ? 3 : 1); s++) begin
      start_echo(1, s, REFERENCE_PORTS);
      end_run({"store ", names[s], " before the noise cases"}, 12'h000);
    end
    wait_register(REF_OPEN, 32'(REFERENCE_PORTS), 32'(REFERENCE_PORTS), 100, "open references marked");
  endtask

  task automatic noise_every_port();
    ensure_grids();
    noise_settings(noise_settle);
    note_transmitters();
    start_noise(12'hFFF);
    end_run("noise run on every port", 12'h000);
    check_silent("noise run on every port");
    check_noise_ports(12'hFFF, 12'h000, "noise run on every port", 1'b1);
  endtask

  // ABORT, settings and START in one request, so the next run starts as
  // soon as the host port allows.
  task automatic abort_and_start(input int operation, input int settle, input int avg_log2,
                                 input logic [11:0] mask, input string what);
    logic [7:0]  opcodes [$] = '{OP_WRITE, OP_READ, OP_READ, OP_WRITE, OP_WRITE, OP_WRITE, OP_WRITE, OP_WRITE};
    logic [15:0] lengths [$] = '{0, 0, 0, 0, 0, 0, 0, 0};
    logic [31:0] addresses [$] = '{SEQ_CONTROL, SEQ_STATUS, SEQ_STATUS, SETTLE, AVG_LOG2, PORT_MASK,
                                   SEQ_STATUS, SEQ_CONTROL};
    logic [31:0] data [$] = '{32'h2, 0, 0, 32'(settle), 32'(avg_log2), 32'(mask), 32'h2, 32'(1 | operation << 4)};
    logic [7:0]  statuses [$];
    logic [31:0] values [$];
    logic [15:0] words [$];
    bit          ok;
    host_run_items(opcodes, lengths, addresses, data, statuses, values, words, ok);
    check(ok, {what, ": reply received"});
    foreach (statuses[i])
      check(statuses[i] == 8'h00, $sformatf("%s: item %0d status %0d", what, i, statuses[i]));
  endtask

  // N1: an aborted echo run followed at once by a noise run at the
  // smallest SETTLE, and an aborted noise run followed at once by an echo
  // run, each against the steady-state result of the model.
  task automatic transient_cases();
    logic [31:0] errors;

    ensure_grids();
    quiet_reference = 1'b0;
    start_echo(0, 0, 12'h421);
    wait_state(2, "measurement to abort: averaging");
    note_transmitters();
    abort_and_start(2, 0, noise_avg_log2, 12'hFFF, "measurement aborted, noise run at once");
    for (int p = 0; p < 12; p++) begin
      counted_run[p]   = 0;
      quiet_offset[p]  = 99;
      quiet_windows[p] = 0;
      quiet_whole[p]   = 1'b0;
    end
    quiet_reference = 1'b1;
    reg_read(SEQ_ERROR, errors);
    check(errors[11:0] == ABORTED, $sformatf("measurement aborted: SEQ_ERROR 0x%03x, ABORTED alone expected", errors));
    reg_write(SEQ_ERROR, 32'hFFF);
    end_run("noise run right after an aborted measurement", 12'h000);
    check_noise_ports(12'hFFF, 12'h000, "noise run right after an aborted measurement");

    // and back
    reg_write(SETTLE, 32'(noise_settle));
    start_noise(12'hFFF);
    wait_state(2, "noise run to abort: averaging");
    select_echo("line");
    load_echoes("line");
    abort_and_start(0, 0, avg_log2_value, 12'h421, "noise run aborted, measurement at once");
    for (int p = 0; p < 12; p++) counted_run[p] = 0;
    quiet_reference = 1'b0;
    reg_read(SEQ_ERROR, errors);
    check(errors[11:0] == ABORTED, $sformatf("noise run aborted: SEQ_ERROR 0x%03x, ABORTED alone expected", errors));
    reg_write(SEQ_ERROR, 32'hFFF);
    end_run("measurement right after an aborted noise run", 12'h000);
    check_round_trip(12'h421, "measurement right after an aborted noise run");
    for (int p = 0; p < 12; p += 5) compare_port(p, 1'b1);
    echo_settings();
  endtask

  // CALIBRATE given a noise record as the open reference of one port
  task automatic noise_reference_case();
    int          p = noise_reference_port;
    logic [15:0] record [8192];
    logic [15:0] gamma [4096];
    logic [15:0] reflectogram [4096];
    logic [15:0] references [3][8192];
    logic [31:0] addresses [$];
    logic [31:0] words [$];
    logic [31:0] marks;
    int          errors;
    int          misses = 0;

    $readmemh($sformatf("%s/eng_p%02d_noise_rec.hex", folder, p), record);
    for (int i = 0; i < 8192; i++) sdram.memory[3 * p * 8192 + i] = record[i];
    for (int i = 0; i < 4096; i++) begin
      gamma[i]        = sdram.peek(GAMMA_AREA + p * 4096 + i);
      reflectogram[i] = sdram.peek(REFLECTOGRAM_AREA + p * 4096 + i);
    end
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 8192; i++) references[s][i] = sdram.peek((3 * p + s) * 8192 + i);
    reg_read(REF_OPEN, marks);
    check(marks[p], $sformatf("noise reference: port %0d open reference marked before the run", p));

    start_echo(0, 0, 12'(1) << p);
    end_run("measurement on a noise reference", POST_ERROR);
    check_flags(p, FLAG_POST_ERROR | (bad_noise ? 32'h0 : FLAG_NOISE_REFERENCE),
                FLAG_LOST | FLAG_ABORTED | FLAG_POST_ERROR | FLAG_NOISE_RECORD | 32'h007F_0000,
                "measurement on a noise reference");
    for (int w = 0; w < 19; w++) addresses.push_back(RESULTS + 32'(128 * p + 4 * w));
    host_read_registers(addresses, words, errors);
    foreach (words[w]) misses += words[w] != 0;
    check(errors == 0 && misses == 0,
          $sformatf("measurement on a noise reference: %0d of words 0 to 18 nonzero, %0d read errors", misses, errors));
    misses = 0;
    for (int i = 0; i < 4096; i++)
      misses += (sdram.peek(GAMMA_AREA + p * 4096 + i) !== gamma[i]) +
                (sdram.peek(REFLECTOGRAM_AREA + p * 4096 + i) !== reflectogram[i]);
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 8192; i++) misses += sdram.peek((3 * p + s) * 8192 + i) !== references[s][i];
    check(misses == 0, $sformatf("measurement on a noise reference: %0d Gamma, reflectogram or reference words changed",
                                 misses));
    compare_record($sformatf("measurement on a noise reference: port %0d measurement sums", p),
                   $sformatf("eng_p%02d_meas_ref.hex", p), MEAS_AREA + p * 8192, 8192, 1'b0);

    // the host stores the reference again
    start_echo(1, 0, 12'(1) << p);
    end_run("open reference stored again", 12'h000);
    compare_record($sformatf("port %0d open reference stored again", p), $sformatf("eng_p%02d_open_ref.hex", p),
                   3 * p * 8192, 8192, 1'b0);
  endtask

  // ABORT while the stores run: the command in progress ends, every port
  // without a record is ABORTED, and the transmitters stay off.
  task automatic abort_in_store();
    logic [31:0] flags [12];
    logic [11:0] stored = '0;
    logic [11:0] aborted = '0;
    int          first_aborted = 12;

    ensure_grids();
    for (int p = 0; p < 12; p++) keep_slot(p);
    noise_settings(noise_settle);
    note_transmitters();
    start_noise(12'hFFF);
    wait_state(6, "noise run to abort: stores running");
    reg_write(SEQ_CONTROL, 32'h2);
    end_run("noise run aborted in its stores", ABORTED);
    check_silent("noise run aborted in its stores");
    for (int p = 0; p < 12; p++) begin
      read_flags(p, flags[p]);
      stored[p]  = flags[p][10];
      aborted[p] = flags[p][1];
      if (aborted[p] && first_aborted == 12) first_aborted = p;
    end
    progress($sformatf("noise run aborted in its stores: records of ports 0x%03x, ABORTED 0x%03x", stored, aborted));
    if (bad_noise) first_aborted++;
    check(stored != 0 && aborted != 0 && (stored ^ aborted) == 12'hFFF &&
          stored == 12'((1 << first_aborted) - 1),
          $sformatf("noise run aborted in its stores: records 0x%03x, ABORTED 0x%03x, a prefix of records expected",
                    stored, aborted));
    check_noise_ports(stored, aborted, "noise run aborted in its stores");
  endtask

  // Front end 1 loses its clock while the run averages and returns.
  task automatic front_end_lost_in_noise();
    logic [31:0] status;
    bit          back_in_run;

    ensure_grids();
    for (int p = 4; p < 8; p++) keep_slot(p);
    noise_settings(noise_settle);
    note_transmitters();
    start_noise(12'hFFF);
    wait_state(2, "noise run with a lost front end: averaging");
    fe1.clock_on = 1'b0;
    wait_register(CLOCK_STATUS, 32'h20, 32'h00, 20_000, "front end 1 not ready without its clock");
    fe1.clock_on = 1'b1;
    wait_register(CLOCK_STATUS, 32'h20, 32'h20, 20_000, "front end 1 ready after its return");
    reg_read(SEQ_STATUS, status);
    back_in_run = status[0];
    progress($sformatf("front end 1 back %s the run ended", back_in_run ? "before" : "after"));
    check(back_in_run || !full, "front end 1 returns while the noise run is busy");
    end_run("noise run with front end 1 lost", FRONT_END_LOST);
    check_silent("noise run with front end 1 lost and returning");
    for (int p = 4; p < 8; p++) check_flags(p, FLAG_LOST, RUN_FLAGS, "noise run with front end 1 lost");
    check_noise_ports(12'hF0F, 12'h0F0, "noise run with front end 1 lost");
  endtask

  // ================================================================
  // Domain resets during a noise run
  // ================================================================
  // The host port takes its items about 15 core cycles apart, one after
  // the response to the one before, so the earliest register access that
  // it can make after a 16-cycle reset is the item taken next after the
  // reset ends.
  localparam int HOST_ITEM_CYCLES = 32;

  // RESET.FEn while the run averages, with LINK_STATUSn read by the host
  // port's first item after the link reset ends.
  task automatic link_reset_in_noise(input int f);
    logic [7:0]  statuses [$];
    logic [31:0] values [$];
    logic [11:0] lost = 12'hF << (4 * f);
    string       what = $sformatf("link reset of front end %0d", f);
    int          item;
    int          distance;

    ensure_grids();
    for (int p = 0; p < 12; p++) if (lost[p]) keep_slot(p);
    noise_settings(noise_settle);
    start_noise(12'hFFF);
    wait_state(2, {what, ": averaging"});
    forget_grid(f);
    reset_with_access(3 + f, 4, LINK_STATUS + 32'(4 * f), item, distance, statuses, values);
    progress($sformatf("%s: first LINK_STATUS%0d read taken %0d cycles after the reset ends (item %0d)",
                       what, f, distance, item));
    check(item > 0 && distance >= 0 && distance < HOST_ITEM_CYCLES && !(bad_noise && distance > 0),
          $sformatf("%s: LINK_STATUS%0d read %0d cycles after the reset ends (item %0d), the host port's next item expected",
                    what, f, distance, item));
    if (item > 0) begin
      foreach (statuses[i])
        check(statuses[i] == 8'h00, $sformatf("%s: item %0d status %0d, no error expected", what, i, statuses[i]));
      check(values[item][8] == 1'b0, $sformatf("%s: first LINK_STATUS%0d after it reads 0x%08x, ready set",
                                                what, f, values[item]));
    end
    end_run(what, FRONT_END_LOST);
    for (int p = 0; p < 12; p++) if (lost[p]) check_flags(p, FLAG_LOST, RUN_FLAGS, what);
    check_noise_ports(~lost, lost, what);
    wait_register(CLOCK_STATUS, 32'h7F, 32'h7F, 20_000, {what, ": front ends ready again"});
  endtask

  // An Ethernet reset leaves the run alone. The host sends its next
  // request so that it starts in the first receive cycle after the reset.
  bit eth_watch = 1'b0;
  bit eth_low = 1'b0;
  int eth_first_control = -1;

  always @(posedge rgmii_rxc)
    if (eth_watch) begin
      if (!dut.eth_rx_rst_n) begin
        eth_low = 1'b1;
      end else if (eth_low) begin
        eth_low           = 1'b0;
        eth_first_control = rgmii_rx_ctl;
        eth_watch         = 1'b0;
      end
    end

  task automatic ethernet_reset_in_noise();
    logic [31:0] values [$];
    int          errors;

    ensure_grids();
    noise_settings(noise_settle);
    start_noise(12'hFFF);
    wait_state(2, "noise run with an Ethernet reset: averaging");
    eth_first_control = -1;
    eth_low           = 1'b0;
    eth_watch         = 1'b1;
    host_write_registers('{RESET_REGISTER}, '{32'h4}, errors);
    check(errors == 0, "Ethernet reset: write answered");
    wait (!dut.eth_rx_rst_n);
    @(posedge dut.eth_rx_rst_n);
    host.opened = 1'b0;
    host_read_registers('{ID}, values, errors);
    check(eth_first_control == int'(!bad_noise), $sformatf("Ethernet reset: request starts in the first receive cycle after it (RX_CTL %0d)",
                                            eth_first_control));
    check(errors == 0 && values[0] == 32'h5345_4C54,
          $sformatf("Ethernet reset: first request answered, ID 0x%08x", values[0]));
    end_run("noise run with an Ethernet reset", 12'h000);
    check_noise_ports(12'hFFF, 12'h000, "noise run with an Ethernet reset");
  endtask

  // A memory reset aborts the store in flight. The host's block read,
  // sent with the reset, waits at the memory port and must be taken in
  // the first cycle that the port is ready again.
  bit          mem_watch = 1'b0;
  bit          mem_ready_low = 1'b0;
  bit          mem_waiting = 1'b0;
  int          mem_first_take = -1;

  always @(posedge dut.phy_clk125)
    if (mem_watch) begin
      if (!dut.host_req_ready) begin
        mem_ready_low = 1'b1;
        mem_waiting   = dut.host_req_valid;
      end else if (mem_ready_low) begin
        mem_ready_low  = 1'b0;
        mem_first_take = mem_waiting && dut.host_req_valid;
        if (!dut.mem_rst_n || dut.domain_in_reset[1]) mem_first_take = -2;
        mem_watch      = 1'b0;
      end
    end

  task automatic memory_reset_in_store();
    logic [7:0]  opcodes [$] = '{OP_WRITE, OP_BLOCK};
    logic [15:0] lengths [$] = '{0, 64};
    logic [31:0] addresses [$] = '{RESET_REGISTER, 32'h0};
    logic [31:0] data [$] = '{32'h2, 0};
    logic [7:0]  statuses [$];
    logic [31:0] values [$];
    logic [15:0] words [$];
    logic [31:0] flags [12];
    logic [31:0] marks;
    logic [11:0] failed = '0;
    bit          ok;
    int          misses = 0;
    int          refresh_before;
    int          other_before;

    ensure_grids();
    check(sdram.error_name[13] == "refresh interval", "SDRAM model counts refresh intervals in its entry 13");
    refresh_before = sdram.errors[13];
    other_before   = sdram.error_total() - refresh_before;
    noise_settings(noise_settle);
    start_noise(12'hFFF);
    wait_state(6, "noise run with a memory reset: stores running");
    mem_first_take = -1;
    mem_ready_low  = 1'b0;
    mem_watch      = 1'b1;
    host_run_items(opcodes, lengths, addresses, data, statuses, values, words, ok);
    mem_watch = 1'b0;
    check(ok && statuses.size() == 2 && statuses[0] == 8'h00 && statuses[1] == 8'h00,
          $sformatf("memory reset: write and block read answered without error (%0d items)", statuses.size()));
    check(mem_first_take == int'(!bad_noise), $sformatf("memory reset: block read taken in the first ready cycle after it (%0d)",
                                         mem_first_take));
    for (int i = 0; i < words.size(); i++) misses += words[i] !== sdram.peek(i);
    check(words.size() == 64 && misses == 0,
          $sformatf("memory reset: %0d of %0d block read words differ from the SDRAM", misses, words.size()));
    end_run("noise run with a memory reset", POST_ERROR);
    for (int p = 0; p < 12; p++) begin
      read_flags(p, flags[p]);
      failed[p] = flags[p][4];
    end
    check($countones(failed) == 1 &&
          (flags[$clog2(failed)] & (FLAG_LOST | FLAG_ABORTED | FLAG_POST_ERROR | FLAG_NOISE_RECORD)) == FLAG_POST_ERROR,
          $sformatf("memory reset: POST_ERROR on ports 0x%03x, one port without a record expected", failed));
    check_noise_ports(~failed, 12'h000, "noise run with a memory reset");
    // The SDRAM controller's power-up wait after the reset issues no
    // refresh, so the model reports refresh intervals over its limit.
    refresh_excused += sdram.errors[13] - refresh_before;
    progress($sformatf("memory reset: %0d refresh interval violations in the SDRAM's power-up wait",
                       sdram.errors[13] - refresh_before));
    check(sdram.error_total() - sdram.errors[13] == other_before,
          $sformatf("memory reset: %0d SDRAM model violations other than refresh intervals",
                    sdram.error_total() - sdram.errors[13] - other_before));
    for (int r = 0; r < 3; r++) begin
      reg_read(REF_OPEN + 32'(4 * r), marks);
      check(marks[11:0] == 12'h000, $sformatf("memory reset: reference marks 0x%03x at 0x%04x, cleared expected",
                                              marks[11:0], REF_OPEN + 32'(4 * r)));
    end
  endtask

  // A core reset ends the run without a record. SCRATCH is read in the
  // first cycle after the reset.
  logic [31:0] lane_words [3][2];

  task automatic read_lane_words();
    for (int f = 0; f < 3; f++)
      for (int h = 0; h < 2; h++) reg_read(LANE_TRAIN + 32'(8 * f + 4 * h), lane_words[f][h]);
  endtask

  task automatic core_reset_in_noise();
    logic [7:0]  statuses [$];
    logic [31:0] values [$];
    logic [31:0] value;
    logic [31:0] kept_words [3][2];
    int          item;
    int          distance;

    read_lane_words();
    kept_words = lane_words;

    ensure_grids();
    for (int p = 0; p < 12; p++) keep_slot(p);
    noise_settings(noise_settle);
    start_noise(12'hFFF);
    wait_state(2, "noise run with a core reset: averaging");
    for (int f = 0; f < 3; f++) forget_grid(f);
    reset_with_access(0, 4, SCRATCH, item, distance, statuses, values);
    progress($sformatf("core reset: first SCRATCH read taken %0d cycles after the reset ends (item %0d)", distance, item));
    check(item > 0 && distance >= 0 && distance < HOST_ITEM_CYCLES,
          $sformatf("core reset: SCRATCH read %0d cycles after the reset ends (item %0d), the host port's next item expected",
                    distance, item));
    if (item > 0) begin
      for (int i = 1; i < item; i++)
        check(statuses[i] == 8'h01, $sformatf("core reset: SCRATCH read %0d during the reset has status %0d, BUS_ERROR expected",
                                               i, statuses[i]));
      check(statuses[item] == 8'h00 && values[item] == 32'h0,
            $sformatf("core reset: first SCRATCH after it has status %0d and reads 0x%08x", statuses[item], values[item]));
    end
    check(dut.noise_shift == 2'd0, $sformatf("core reset: lane shift %0d, 0 expected", dut.noise_shift));
    reg_read(SEQ_STATUS, value);
    check(value[1:0] == 2'b00, $sformatf("core reset: SEQ_STATUS 0x%08x, idle without DONE expected", value));
    reg_read(SEQ_ERROR, value);
    check(value == 32'h0, $sformatf("core reset: SEQ_ERROR 0x%08x", value));
    reg_read(ROUND_TRIP, value);
    check(value == 32'h0, $sformatf("core reset: ROUND_TRIP %0d", value));
    reg_read(NOISE_SHIFT, value);
    check(value == 32'd2, $sformatf("core reset: NOISE_SHIFT %0d, 2 expected", value));
    #(2_000_000);
    for (int p = 0; p < 12; p++) check_slot_kept(p, "noise run ended by a core reset");
    read_lane_words();
    for (int f = 0; f < 3; f++)
      for (int h = 0; h < 2; h++)
        check(lane_words[f][h] == kept_words[f][h], $sformatf("core reset: LANE_TRAIN word %0d of front end %0d kept", h, f));
    wait_register(SEQ_STATUS, 32'h4, 32'h4, 5000, "after the core reset: symbol writes allowed");
    configure();
  endtask

  // ================================================================
  // Link diagnostics
  // ================================================================
  task automatic check_lane_words(input int f, input string what);
    logic [31:0] status;
    read_lane_words();
    reg_read(LINK_STATUS + 32'(4 * f), status);
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] word = lane_words[f][lane / 2][16 * (lane % 2) +: 16];
      check(word[15:14] == 2'b10 && word[7] == 1'b0 && word[13:11] == 3'b000 && word[6:0] <= 7'd126 &&
            (word[10:8] <= 3'd2 || word[10:8] == 3'd7),
            $sformatf("%s: front end %0d lane %0d word 0x%04x, trained with a legal tap and position", what, f, lane, word));
      check(word == dut.lane_train[f][lane], $sformatf("%s: front end %0d lane %0d reads 0x%04x, the link holds 0x%04x",
                                                       what, f, lane, word, dut.lane_train[f][lane]));
    end
    check(status[15:12] == 4'hF && status[20:17] == 4'h0,
          $sformatf("%s: LINK_STATUS%0d 0x%08x, four lanes trained", what, f, status));
  endtask

  task automatic expect_causes(input int codes [3], input string what);
    logic [31:0] value;
    reg_read(LINK_LOSS_CAUSE, value);
    for (int f = 0; f < 3; f++)
      check(value[8 * f +: 8] == 8'(codes[f]),
            $sformatf("%s: LINK_LOSS_CAUSE 0x%06x, front end %0d code %0d expected", what, value, f, codes[f]));
  endtask

  // Each loss cause is provoked once: a stopped clock on front end 0, an
  // acknowledge held away on front end 1, an idle level beyond the lane
  // training's limit on front end 2 and a quiet lane on front end 0 that
  // keeps its link from becoming ready until the stall watchdog.
  task automatic link_diagnostics();
    logic [31:0] value;
    int          plant = bad_noise ? 5 : 1;

    for (int f = 0; f < 3; f++) check_lane_words(f, "after bring-up");
    expect_causes('{0, 0, 0}, "after the core reset");

    // clock loss
    fe0.clock_on = 1'b0;
    wait_register(CLOCK_STATUS, 32'h10, 32'h00, 20_000, "front end 0 not ready without its clock");
    fe0.clock_on = 1'b1;
    wait_register(CLOCK_STATUS, 32'h10, 32'h10, 20_000, "front end 0 ready after its return");
    expect_causes('{plant, 0, 0}, "clock stopped on front end 0");
    check_lane_words(0, "front end 0 after its return");

    // settings time-out
    force dut.g_link[1].link.datapath.acknowledge = 1'b0;
    reg_write(RX_ENABLE, 32'hFEF);
    wait_register(CLOCK_STATUS, 32'h20, 32'h00, 2_000, "front end 1 not ready with its acknowledge held away");
    release dut.g_link[1].link.datapath.acknowledge;
    reg_write(RX_ENABLE, 32'hFFF);
    wait_register(CLOCK_STATUS, 32'h20, 32'h20, 20_000, "front end 1 ready after the acknowledge returns");
    expect_causes('{1, 2, 0}, "acknowledge held away on front end 1");

    // training failure
    forget_grid(2);
    fe2.idle_offset[1] = 1100;
    reg_write(RESET_REGISTER, 32'h20);
    wait_register(LINK_LOSS_CAUSE, 32'h07_0000, 32'h03_0000, 20_000, "idle level beyond the limit on front end 2");
    fe2.idle_offset[1] = 0;
    wait_register(CLOCK_STATUS, 32'h40, 32'h40, 20_000, "front end 2 ready with its idle level back");
    expect_causes('{1, 2, 3}, "lane training failed on front end 2");

    // quiet lane, stall watchdog
    forget_grid(0);
    fe0.lane_quiet[2] = 1'b1;
    reg_write(RESET_REGISTER, 32'h08);
    wait_register(LINK_STATUS, 32'h0008_0100, 32'h0008_0000, 20_000, "front end 0 lane 2 quiet, link not ready");
    reg_read(LANE_TRAIN + 32'h4, value);
    check(value[15:0] == 16'h4000 && value[31:30] == 2'b10,
          $sformatf("front end 0 with lane 2 quiet: LANE_TRAIN_HI0 0x%08x, lane 2 quiet only and lane 3 trained", value));
    expect_causes('{1, 2, 3}, "front end 0 stuck before ready, before the stall time");

    // The stall time is 77.7 ms, so the monitor's count is preset close to
    // its end, and a back-off left from an earlier reset is cut short.
    if (dut.clock_monitor.g_fe[0].state != 2'd0) begin
      force dut.clock_monitor.g_fe[0].timer = 23'h40_0000;
      @(posedge dut.core_clk);
      #1000;
      release dut.clock_monitor.g_fe[0].timer;
      repeat (4) @(posedge dut.core_clk);
    end
    check(dut.clock_monitor.g_fe[0].state == 2'd0, "front end 0 watchdog watching before the stall");
    #1000;
    force dut.clock_monitor.g_fe[0].not_ready_time = 23'h3F_F000;
    @(posedge dut.core_clk);
    #1000;
    release dut.clock_monitor.g_fe[0].not_ready_time;
    wait_register(LINK_LOSS_CAUSE, 32'h07, 32'h04, 2_000, "front end 0 reset by the stall watchdog");
    fe0.lane_quiet[2] = 1'b0;
    wait_register(CLOCK_STATUS, 32'h10, 32'h10, 20_000, "front end 0 ready with lane 2 back");
    expect_causes('{4, 2, 3}, "front end 0 ready after the stall watchdog");
    check_lane_words(0, "front end 0 after the quiet lane");

    // clears, one front end first
    reg_write(LINK_LOSS_CAUSE, 32'h8000);
    expect_causes('{4, 0, 3}, "front end 1 cleared");
    reg_write(LINK_LOSS_CAUSE, 32'h80_0080);
    expect_causes('{0, 0, 0}, "every code cleared");
  endtask

  // +noise_case=NAME runs one case alone.
  function automatic bit selected(input string name);
    string chosen;
    return !$value$plusargs("noise_case=%s", chosen) || chosen == name;
  endfunction

  task automatic noise_full_cases();
    if (selected("transient") || selected("reference")) prepare_references();
    if (selected("every"))       noise_every_port();
    if (selected("transient"))   transient_cases();
    if (selected("reference"))   noise_reference_case();
    if (selected("abort"))       abort_in_store();
    if (selected("lost"))        front_end_lost_in_noise();
    if (selected("link-reset"))  for (int f = 0; f < 3; f++) link_reset_in_noise(f);
    if (selected("eth-reset"))   ethernet_reset_in_noise();
    if (selected("mem-reset"))   memory_reset_in_store();
    if (selected("core-reset"))  core_reset_in_noise();
    if (selected("diagnostics")) link_diagnostics();
    if (counted_total > 0 || !$test$plusargs("noise_case=diagnostics")) check_fresh("full form");
  endtask
`else
  task automatic noise_full_cases();
    check(1'b0, "the full form's noise cases need the top level's internal signals, not kept in the netlist");
  endtask
`endif
