// ------------------------------------------------------------------
// selt_link_review_tb.sv - link training, reset and fault cases
// ------------------------------------------------------------------
module selt_link_review_tb;

  `include "selt_link_bench.svh"

  string cases = "";
  int    runs  = 4;
  int    lane_skew [4];
  int    base_latency [4];
  real   base_offset;
  real   tap_ps = 25.0;
  int    train_log2 = 4;
  int    dwell_log2;
  int    ready_us   = 2500;
  int    centre_extra_ps;

  // ------------------------------------------------------------------
  // Forced link inputs
  // ------------------------------------------------------------------
  // The shared harness ties FE_RESET low and TRAIN_LOG2 to 4, so both are
  // forced here. The converters follow the fe_reset_n pin.
  logic       fe_reset_request = 1'b0;
  logic [3:0] train_log2_value = 4'd4;

  initial begin
    force dut.cfg_fe_reset   = fe_reset_request;
    force dut.cfg_train_log2 = train_log2_value;
  end

  always @(fe_reset_n) fe.in_reset = (fe_reset_n === 1'b0);

  // ------------------------------------------------------------------
  // Captured samples against the front end's own log
  // ------------------------------------------------------------------
  // Every window sample, echo or idle output, must equal the word that
  // the front end sent window_delay earlier, taken from the nearest slot
  // start, so a sample one slot or one bit off fails.
  int  compared [4];
  int  mismatched [4];
  bit  comparing;
  real window_delay;
  bit  delay_known;

  always @(posedge fe_sclk)
    if (comparing && dut.datapath.running)
      for (int p = 0; p < 4; p++)
        if (window_valid[p]) begin
          int sent;
          sent = fe.sent_before($realtime - window_delay + fe.slot_ps / 2.0, p);
          compared[p]++;
          if (sent != int'(window_sample[p])) begin
            mismatched[p]++;
            if (mismatched[p] <= 3)
              $display("port %0d at %0t ns: captured 0x%04h, sent 0x%04h", p, $time / 1000,
                       window_sample[p], sent);
          end
        end

  always @(posedge fe_sclk)
    if (!delay_known && dut.datapath.running && window_valid[0] &&
        symbol_index[int'(window_sample[0])] >= 0 && cfg_tx_enable[0]) begin
      window_delay = $realtime - fe.sent_time[int'(window_sample[0])];
      delay_known  = 1'b1;
    end

  task automatic compare_samples(input string what, input int length_ns);
    for (int p = 0; p < 4; p++) begin
      compared[p]   = 0;
      mismatched[p] = 0;
    end
    comparing = 1'b1;
    #(real'(length_ns) * 1000.0);
    comparing = 1'b0;
    for (int p = 0; p < 4; p++)
      check(compared[p] > 0 && mismatched[p] == 0,
            $sformatf("%s: port %0d captured %0d samples, %0d differ from those sent", what, p,
                      compared[p], mismatched[p]));
  endtask

  // ------------------------------------------------------------------
  // Relock and retrain activity
  // ------------------------------------------------------------------
  // Edges of the primitive controls that only a relock or a lane scan
  // drives, so a case can show that none of them moved.
  int pll_resets;
  int gear_resets;
  int phase_steps;
  int align_pulses;
  int delay_loads;
  int delay_moves;
  int ready_rises;

  always @(posedge dut.pll_reset)       pll_resets++;
  always @(posedge dut.gear_reset)      gear_resets++;
  always @(posedge dut.phase_step)      phase_steps++;
  always @(posedge dut.align_word)      align_pulses++;
  always @(negedge dut.delay_load_n[0]) delay_loads++;
  always @(posedge dut.delay_move[0] or posedge dut.delay_move[1] or posedge dut.delay_move[2] or
           posedge dut.delay_move[3])   delay_moves++;
  always @(posedge link_ready)          ready_rises++;

  task automatic clear_activity();
    pll_resets   = 0;
    gear_resets  = 0;
    phase_steps  = 0;
    align_pulses = 0;
    delay_loads  = 0;
    delay_moves  = 0;
    ready_rises  = 0;
  endtask

  // ------------------------------------------------------------------
  // Ready only with every lane trained
  // ------------------------------------------------------------------
  // Bits 8 to 11 of the link's status word are the lanes' trained flags.
  int ready_untrained;

  always @(posedge core_clk)
    if (link_ready && dut.link_status[11:8] != 4'hF) ready_untrained++;

  // ------------------------------------------------------------------
  // Lane lag against the trained clock lane
  // ------------------------------------------------------------------
  // +lag<p>_ps puts lane p's data exactly that far behind the clock lane's
  // trained sampling point at every lock, the lag d of the receive budget.
  // The sampling error of the clock lane is averaged over 256 edge clock
  // edges once phase training ends, and the lane's skew is set from it
  // before the lane scan starts.
  bit  lag_given [4];
  int  lag_ps [4];
  bit  lag_any;
  real clock_error;
  int  lag_locks;
  int  lag_after_scan;

  always @(posedge dut.datapath.trained)
    if (lag_any) begin
      real sum;
      sum = 0.0;
      for (int edges = 0; edges < 256; edges++) begin
        real position;
        @(dut.fe_eclk);
        position = $realtime - fe.slot_start - fe.pll_pin_skew_ps - 60.0;
        while (position < 0.0)        position = position + fe.bit_ps;
        while (position >= fe.bit_ps) position = position - fe.bit_ps;
        sum = sum + position - fe.bit_ps / 2.0;
      end
      clock_error = sum / 256.0;
      for (int p = 0; p < 4; p++)
        if (lag_given[p]) fe.data_skew_ps[p] = fe.pll_pin_skew_ps + real'(lag_ps[p]) + clock_error;
      lag_locks++;
      if (dut.datapath.lanes.start) lag_after_scan++;
    end

  // Every lane training that fails costs a relock, which the ready and
  // sample checks alone would not see.
  int trainings_failed;

  always @(posedge dut.datapath.lanes.failed) trainings_failed++;

  // ------------------------------------------------------------------
  // Lane scan length
  // ------------------------------------------------------------------
  // A single scan loads tap 0 twice (scan and final moves). Its length
  // must follow the dwell of 2^L samples, L being TRAIN_LOG2 limited to 6
  // to 10: 64 observed taps of 8 + 2N + 2 cycles, 63 steps of 8 and at
  // most 4 x 126 cycles of final moves.
  int scan_cycles;
  int scan_loads;
  int scans_checked;
  int scan_shortest = 1 << 30;
  int scan_longest;

  always @(posedge fe_sclk)
    if (dut.datapath.lanes.start && !dut.datapath.lanes.done && !dut.datapath.lanes.failed)
      scan_cycles++;
    else
      scan_cycles = 0;

  always @(negedge dut.delay_load_n[0]) if (dut.datapath.lanes.start) scan_loads++;

  always @(posedge dut.datapath.lanes.done) begin
    int dwell;
    int least;
    int most;
    dwell = 1 << dwell_log2;
    least = 64 * (8 + 2 * dwell + 2) + 63 * 8;
    most  = least + 4 * 126 + 16;
    if (scan_loads == 2) begin
      scans_checked++;
      if (scan_cycles < scan_shortest) scan_shortest = scan_cycles;
      if (scan_cycles > scan_longest)  scan_longest  = scan_cycles;
      check(scan_cycles >= least && scan_cycles <= most,
            $sformatf("lane scan of %0d feN_sclk cycles at TRAIN_LOG2 %0d, %0d to %0d expected",
                      scan_cycles, train_log2, least, most));
    end
    scan_loads = 0;
  end

  always @(negedge dut.datapath.lanes.start) scan_loads = 0;

  // A scan that finds a quiet lane pauses 4096 cycles and starts again,
  // so its first loads of tap 0 repeat at a fixed period.
  int since_load;
  int repeat_shortest;
  int repeat_longest;

  always @(posedge fe_sclk) since_load++;

  always @(negedge dut.delay_load_n[0]) begin
    if (dut.datapath.lanes.start && since_load > 10_000) begin
      if (since_load < repeat_shortest) repeat_shortest = since_load;
      if (since_load > repeat_longest)  repeat_longest  = since_load;
    end
    since_load = 0;
  end

  // ------------------------------------------------------------------
  // Lane flags cleared by a relock
  // ------------------------------------------------------------------
  // Bits 8 to 15 read 0 from a relock until a scan has completed. Four
  // core cycles into a PLL reset the synchronizers have passed that on.
  int flags_stale;
  int reset_cycles;

  always @(posedge core_clk) begin
    reset_cycles = dut.pll_reset ? reset_cycles + 1 : 0;
    if (reset_cycles > 4 && dut.link_status[15:8] != 8'h00) flags_stale++;
  end

  // ------------------------------------------------------------------
  // Lane words
  // ------------------------------------------------------------------
  // The lane words read zero from 8 core cycles into a relock until the
  // scan ends, so also when the clock lane has just aligned, and never
  // change while the link stays ready.
  int               words_stale;
  int               words_early;
  int               words_moved;
  logic [3:0][15:0] words_last;
  bit               ready_before;

  always @(posedge core_clk) begin
    if (reset_cycles > 8 && lane_result != '0) words_stale++;
    if (link_ready && ready_before && lane_result != words_last) words_moved++;
    words_last   = lane_result;
    ready_before = link_ready;
  end

  always @(posedge dut.datapath.aligned) if (lane_result != '0) words_early++;

  // DELAYF model counters, read one tap high in a bad run
  int delay_tap [4];
  bit bad_delay_tap;

  for (genvar lane = 0; lane < 4; lane++) begin : delay_taps
    always @(posedge core_clk) delay_tap[lane] = dut.delay[lane].line.tap + int'(bad_delay_tap);
  end

  // Each word must give the tap that the lane's DELAYF holds and the
  // lane's MSB position against the clock-lane framing, counted in whole
  // bits between the bit that the clock lane samples and the bit that the
  // data lane samples at the same edge clock edge, as a three-bit two's
  // complement number. A trained lane shows trained and not quiet.
  task automatic check_lane_words(input string what);
    int    position_sum [4];
    string line;
    for (int p = 0; p < 4; p++) position_sum[p] = 0;
    for (int edge_count = 0; edge_count < 64; edge_count++) begin
      real since;
      @(dut.fe_eclk);
      since = $realtime - fe.slot_start;
      for (int p = 0; p < 4; p++)
        position_sum[p] += int'($floor((since - fe.pll_pin_skew_ps - 60.0) / fe.bit_ps)) -
                           int'($floor((since - fe.data_skew_ps[p] - 60.0 - real'(delay_tap[p]) * tap_ps) /
                                       fe.bit_ps));
    end
    @(posedge core_clk);
    line = {what, ": lane words"};
    for (int p = 0; p < 4; p++) begin
      int          position;
      logic [15:0] expected;
      position = int'($floor(real'(position_sum[p]) / 64.0 + 0.5));
      expected = {1'b1, 1'b0, 3'b000, 3'(position), 1'b0, 7'(delay_tap[p])};
      line     = {line, $sformatf("  0x%04h", lane_result[p])};
      check(lane_result[p] == expected,
            $sformatf("%s: lane %0d word 0x%04h, 0x%04h expected (tap %0d, MSB at %0d bits)", what, p,
                      lane_result[p], expected, delay_tap[p], position));
      check(lane_result[p][15:14] == {dut.link_status[8 + p], dut.link_status[12 + p]},
            $sformatf("%s: lane %0d trained and quiet bits as in link_status", what, p));
    end
    $display("%s", line);
  endtask

  // ------------------------------------------------------------------
  // Training result
  // ------------------------------------------------------------------
  typedef struct {
    int phase;
    int tap [4];
    int offset [4];
    bit quiet [4];
    bit trained [4];
  } training_t;

  function automatic training_t training_now();
    training_t result;
    result.phase = int'(dut.datapath.trained_phase);
    for (int p = 0; p < 4; p++) begin
      result.tap[p]     = int'(dut.datapath.lanes.lane_tap[p]);
      result.offset[p]  = int'(dut.datapath.lanes.lane_offset[p]);
      result.quiet[p]   = dut.datapath.lanes.lane_quiet[p];
      result.trained[p] = dut.datapath.lanes.lane_trained[p];
    end
    return result;
  endfunction

  function automatic string training_text(input training_t result);
    string line;
    line = $sformatf("phase %0d", result.phase);
    for (int p = 0; p < 4; p++) begin
      line = {line, $sformatf("  lane %0d s %0d tap %0d", p, result.offset[p], result.tap[p])};
      if (result.quiet[p])    line = {line, " quiet"};
      if (!result.trained[p]) line = {line, " untrained"};
    end
    return line;
  endfunction

  // ------------------------------------------------------------------
  // Sampling point in each data eye
  // ------------------------------------------------------------------
  // Position of the edge clock against the middle of each lane's bit at
  // its gearbox input, averaged over 1000 edge clock edges. The model's
  // mean bit edges are the slot grid plus the lane's skew, its 60 ps
  // output delay and the DELAYF delay.
  real sampling_sum [4];
  int  sampling_edges;
  real centre_worst;

  always @(dut.fe_eclk)
    if (sampling_edges < 1000 && dut.datapath.running && fe.clock_on) begin
      for (int p = 0; p < 4; p++) begin
        real position;
        position = $realtime - fe.slot_start - fe.data_skew_ps[p] - 60.0 -
                   real'(dut.datapath.lanes.lane_tap[p]) * tap_ps;
        while (position < 0.0)        position = position + fe.bit_ps;
        while (position >= fe.bit_ps) position = position - fe.bit_ps;
        sampling_sum[p] = sampling_sum[p] + position - fe.bit_ps / 2.0;
      end
      sampling_edges++;
    end

  // The chosen tap must lie at the middle of the part of the eye that the
  // delay range holds, within the 100 ps of counting noise and the one tap
  // of the two-tap observation that the receive budget allows. An idle
  // level from 512 to 1023 LSB moves one eye end in by up to half the
  // 400 ps edge zone, outside the budget, and such a run adds that with
  // +centre_extra_ps.
  task automatic check_centre(input string what);
    string line;
    line = {what, ": sampling point against the eye middle"};
    for (int p = 0; p < 4; p++) sampling_sum[p] = 0.0;
    sampling_edges = 0;
    while (sampling_edges < 1000) @(posedge fe_sclk);
    for (int p = 0; p < 4; p++) begin
      real error;
      real first_tap;
      real last_tap;
      real middle;
      real off;
      int  tap;
      error     = sampling_sum[p] / 1000.0;
      tap       = int'(dut.datapath.lanes.lane_tap[p]);
      first_tap = real'(tap) + (error - fe.bit_ps / 2.0) / tap_ps;
      last_tap  = real'(tap) + (error + fe.bit_ps / 2.0) / tap_ps;
      if (first_tap < 0.0)   first_tap = 0.0;
      if (last_tap > 126.0)  last_tap  = 126.0;
      middle = (first_tap + last_tap) / 2.0;
      off    = (real'(tap) - middle) * tap_ps;
      if (off < 0.0 && -off > centre_worst) centre_worst = -off;
      if (off >= 0.0 && off > centre_worst) centre_worst = off;
      line = {line, $sformatf("  lane %0d %0.0f ps (eye part %0.0f ps)", p, off,
                              (last_tap - first_tap) * tap_ps)};
      check(off <= 100.0 + tap_ps + real'(centre_extra_ps) &&
            off >= -100.0 - tap_ps - real'(centre_extra_ps),
            $sformatf("%s: lane %0d at tap %0d, %0.0f ps from the middle of its eye part", what, p,
                      tap, off));
    end
    $display("%s", line);
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------
  task automatic check_echo(input string what);
    measure(64, 4'hF);
    for (int p = 0; p < 4; p++)
      check(latency[p] == fe.echo_delay[p] + 4 && latency_runs[p] == 0 && bad_count[p] == 0 &&
            zero_count[p] == 0,
            $sformatf("%s: port %0d latency %0d (%0d changes, %0d bad, %0d silent), %0d expected",
                      what, p, latency[p], latency_runs[p], bad_count[p], zero_count[p],
                      fe.echo_delay[p] + 4));
  endtask

  task automatic check_latency(input string what);
    measure(32, 4'hF);
    for (int p = 0; p < 4; p++)
      check(latency[p] == base_latency[p] && latency_runs[p] == 0 && bad_count[p] == 0,
            $sformatf("%s port %0d: latency %0d (%0d changes, %0d bad) against %0d", what, p,
                      latency[p], latency_runs[p], bad_count[p], base_latency[p]));
  endtask

  // idle output, captured with the transmitters silent
  task automatic check_idle(input string what);
    write_settings(40, 4'h0, 4'hF, 1'b0);
    #(70_000_000);
    compare_samples({what, ", idle output"}, 60_000);
    write_settings(40, 4'hF, 4'hF, 1'b0);
    #(70_000_000);
  endtask

  task automatic check_offset(input string what);
    real offset;
    real difference;
    frame_offset(offset);
    difference = offset - base_offset;
    if (difference > fe.slot_ps / 2.0)  difference = difference - fe.slot_ps;
    if (difference < -fe.slot_ps / 2.0) difference = difference + fe.slot_ps;
    check(difference < fe.bit_ps / 2.0 && difference > -fe.bit_ps / 2.0,
          $sformatf("%s: frame offset %0.0f ps within half a bit of the first lock (%0.0f ps)",
                    what, offset, base_offset));
  endtask

  task automatic check_trained(input string what);
    training_t result;
    result = training_now();
    if (lag_any) $display("%s: clock lane %0.0f ps, %s", what, clock_error, training_text(result));
    else         $display("%s: %s", what, training_text(result));
    check(dut.link_status[15:8] == 8'h0F,
          $sformatf("%s: link_status lanes trained 0x%01h, quiet 0x%01h", what,
                    dut.link_status[11:8], dut.link_status[15:12]));
    check_lane_words(what);
  endtask

  // First ready link, round trip of the bench's front end (echo + 4).
  // Bring-up must end inside the stall time of 2^22 core cycles.
  task automatic first_lock(input string what, output bit ready);
    real start;
    start               = $realtime;
    expected_round_trip = 40;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    wait_ready(1'b1, ready_us, {what, ": link reaches ready"});
    ready = link_ready;
    if (!ready) begin
      $display("%s: link_status 0x%04h, %0d PLL resets, %s", what, dut.link_status, pll_resets,
               training_text(training_now()));
      return;
    end
    $display("%s: ready %0.0f us after the core reset", what, ($realtime - start) / 1.0e6);
    check($realtime - start < 4194304.0 * 18518.5,
          $sformatf("%s: bring-up of %0.0f us inside the stall time", what, ($realtime - start) / 1.0e6));
    check_trained(what);
    check_echo(what);
    for (int p = 0; p < 4; p++) base_latency[p] = latency[p];
    check(delay_known, {what, ": pin-to-window delay measured"});
    compare_samples({what, ", echo"}, 100_000);
    frame_offset(base_offset);
  endtask

  task automatic relock(input string what, output bit ready);
    outage(2000 + int'($urandom % 4000));
    wait_ready(1'b0, 50, {what, ": link drops ready on clock loss"});
    wait_ready(1'b1, ready_us, {what, ": link returns to ready"});
    ready = link_ready;
    if (!ready) return;
    check_trained(what);
    check_offset(what);
    check_latency(what);
    compare_samples(what, 20_000);
  endtask

  // ------------------------------------------------------------------
  // Lanes over relocks
  // ------------------------------------------------------------------
  // Lane skew, tap delay, dwell and idle level come from the run
  // arguments. Every lock must train all lanes at the eye middle and
  // capture echo and idle output bit exact at the same round trip.
  task automatic lanes_over_relocks();
    bit ready;
    core_rst_n = 1'b1;
    first_lock("first lock", ready);
    if (!ready) return;
    check_centre("first lock");
    check_idle("first lock");
    for (int run = 1; run <= runs; run++) begin
      relock($sformatf("relock %0d", run), ready);
      if (!ready) return;
      check_centre($sformatf("relock %0d", run));
    end
    check(trainings_failed == 0, $sformatf("%0d lane trainings failed", trainings_failed));
    if (lag_any)
      check(lag_locks >= runs + 1 && lag_after_scan == 0,
            $sformatf("lane lag set at %0d locks, %0d of them after the lane scan began", lag_locks,
                      lag_after_scan));
  endtask

  // ------------------------------------------------------------------
  // Idle output beyond the limit
  // ------------------------------------------------------------------
  // An idle level of 1100 LSB sets bit 10, so the MSB offset fails in
  // every sample and no lane can train at s = 13, 0 or 1. Lane training
  // fails, which is a link fault: the link never reports ready, sets the
  // lost flags and relocks.
  task automatic idle_beyond_limit();
    int  trained_seen;
    real start;
    core_rst_n = 1'b1;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    wait (dut.link_status[2]);
    clear_activity();
    trained_seen = 0;
    start        = $realtime;
    while ($realtime - start < 2.0e9) begin
      @(posedge core_clk);
      if (dut.link_status[11:8] != 4'h0) trained_seen++;
    end
    $display("idle %0d +- %0d LSB: ready %0d times, PLL resets %0d, lane scans %0d, link_status 0x%04h",
             fe.dc_offset, fe.noise_lsb, ready_rises, pll_resets, delay_loads, dut.link_status);
    check(ready_rises == 0 && !link_ready, "idle beyond the limit: link never ready");
    check(trained_seen == 0, $sformatf("idle beyond the limit: no lane trained (%0d cycles)",
                                       trained_seen));
    check(pll_resets >= 2, $sformatf("idle beyond the limit: link fault relocks (%0d PLL resets)",
                                     pll_resets));
    check(dut.link_status[7], "idle beyond the limit: lost flag set by the link fault");
  endtask

  // ------------------------------------------------------------------
  // Front end held in reset
  // ------------------------------------------------------------------
  // Constant data lanes are quiet. The link must stay in lane training,
  // repeating the scan without a relock, and never report ready. A change
  // of FE_RESET either way relocks without setting the lost flags.
  task automatic held_in_reset(input string what, input int length_us);
    real start;
    int  period;
    start = $realtime;
    while (dut.link_status[15:12] != 4'hF && $realtime - start < 2.0e9) @(posedge core_clk);
    check(dut.link_status[15:12] == 4'hF,
          $sformatf("%s: a scan finds four quiet lanes within 2 ms (%0d PLL resets before it)", what,
                    pll_resets));
    clear_activity();
    repeat_shortest = 1 << 30;
    repeat_longest  = 0;
    #(real'(length_us) * 1.0e6);
    $display("%s: link_status 0x%04h, %0d scans %0d to %0d cycles apart, %s", what,
             dut.link_status, delay_loads, repeat_shortest, repeat_longest,
             training_text(training_now()));
    period = 64 * (8 + 2 * (1 << dwell_log2) + 2) + 63 * 8 + 4096;
    check(repeat_shortest >= period && repeat_longest <= period + 16,
          $sformatf("%s: scans %0d to %0d cycles apart, %0d expected", what, repeat_shortest,
                    repeat_longest, period));
    check(ready_rises == 0 && !link_ready,
          $sformatf("%s: link not ready for %0d us (ready %0d times)", what, length_us, ready_rises));
    check(dut.link_status[7:0] == 8'h07 && dut.link_status[15:8] == 8'hF0,
          $sformatf("%s: link_status 0x%04h, locked, trained, aligned, four lanes quiet", what,
                    dut.link_status));
    check(pll_resets == 0 && delay_loads >= 2,
          $sformatf("%s: scan repeated without a relock (%0d PLL resets, %0d scans)", what,
                    pll_resets, delay_loads));
  endtask

  task automatic front_end_reset();
    bit ready;

    // held from bring-up
    fe_reset_request    = 1'b1;
    core_rst_n          = 1'b1;
    expected_round_trip = 40;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    held_in_reset("held from bring-up", 2000);

    // cleared by a register write
    clear_activity();
    fe_reset_request = 1'b0;
    wait_ready(1'b1, ready_us, "FE_RESET cleared: link reaches ready");
    if (!link_ready) return;
    check(pll_resets >= 1 && !dut.link_status[6] && !dut.link_status[7],
          $sformatf("FE_RESET cleared: relock (%0d PLL resets) without lost flags, status 0x%04h",
                    pll_resets, dut.link_status));
    check_trained("FE_RESET cleared");
    check_echo("FE_RESET cleared");
    for (int p = 0; p < 4; p++) base_latency[p] = latency[p];
    check(delay_known, "FE_RESET cleared: pin-to-window delay measured");
    compare_samples("FE_RESET cleared, echo", 100_000);
    check_idle("FE_RESET cleared");
    frame_offset(base_offset);

    // set while running
    clear_activity();
    fe_reset_request = 1'b1;
    wait_ready(1'b0, 1, "FE_RESET set while running: link leaves ready within 1 us");
    #(1_000_000);
    check(pll_resets >= 1 && !dut.link_status[6] && !dut.link_status[7],
          $sformatf("FE_RESET set while running: relock (%0d PLL resets) without lost flags, status 0x%04h",
                    pll_resets, dut.link_status));
    held_in_reset("FE_RESET set while running", 1500);

    // cleared by a core reset, which returns the register to 0
    clear_activity();
    core_rst_n       = 1'b0;
    fe_reset_request = 1'b0;
    cfg_round_trip   = '0;
    cfg_tx_enable    = '0;
    cfg_rx_enable    = '0;
    #(1_000_000);
    @(posedge core_clk);
    #1000;
    core_rst_n = 1'b1;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    wait_ready(1'b1, ready_us, "FE_RESET cleared by a core reset: link reaches ready");
    if (!link_ready) return;
    check(pll_resets >= 1 && !dut.link_status[6] && !dut.link_status[7],
          $sformatf("FE_RESET cleared by a core reset: relock (%0d PLL resets) without lost flags",
                    pll_resets));
    check_trained("FE_RESET cleared by a core reset");
    check_offset("FE_RESET cleared by a core reset");
    check_latency("FE_RESET cleared by a core reset");
    compare_samples("FE_RESET cleared by a core reset", 60_000);
  endtask

  // ------------------------------------------------------------------
  // Clock lane framing
  // ------------------------------------------------------------------
  // A frame is bad when the clock lane word at the link differs from the
  // expected one (all ones in the first half of a sample, all zeros in
  // the second) or is not the complement of the word before it. The count
  // runs from the first bad frame to the edge that raises the registered
  // fault, so four bad frames give at most five.
  logic [6:0] clock_word_last;
  bit         frame_watch;
  int         frames_since_bad;
  int         bad_run;
  int         bad_run_longest;

  always @(posedge fe_sclk) begin
    logic [6:0] word;
    bit         bad;
    word = dut.datapath.rx_clock_word;
    bad  = (word != (dut.datapath.sample_phase ? 7'h00 : 7'h7F)) || (word != ~clock_word_last);
    clock_word_last = word;
    bad_run         = bad ? bad_run + 1 : 0;
    if (bad_run > bad_run_longest) bad_run_longest = bad_run;
    if (frame_watch) begin
      if (frames_since_bad > 0) frames_since_bad++;
      else if (bad)             frames_since_bad = 1;
    end
  end

  always @(posedge dut.datapath.fault) frame_watch = 1'b0;

  // Bad frames in a row, made by forcing the clock lane word: all but
  // the last read 0x55, and the last is the expected word, which is bad
  // only because it does not complement the one before. The gearbox's
  // own word follows. A released variable keeps its forced value until
  // its driver changes, so it is released only while forced to the
  // gearbox word. A single wrong word also fails the complement test of
  // the next one, so the shortest burst is two frames.
  task automatic framing_burst(input int count);
    logic [6:0] word;
    string      what;
    bit         faulted;
    int         seen;
    what = $sformatf("%0d bad frames in a row", count);
    @(posedge fe_sclk);
    #1;
    bad_run_longest = 0;
    for (int frame = 1; frame <= count + 2; frame++) begin
      if (frame < count)       word = 7'h55;
      else if (frame == count) word = dut.datapath.sample_phase ? 7'h00 : 7'h7F;
      else                     word = dut.clock_receive.gearbox.q;
      force dut.datapath.rx_clock_word = word;
      @(posedge fe_sclk);
      #1;
    end
    word = dut.clock_receive.gearbox.q;
    force dut.datapath.rx_clock_word = word;
    release dut.datapath.rx_clock_word;
    @(posedge fe_sclk);
    #1;
    seen    = bad_run_longest;
    faulted = 1'b0;
    repeat (200) begin
      @(posedge core_clk);
      if (dut.datapath.fault || !link_ready) faulted = 1'b1;
    end
    check(seen == count, $sformatf("%s: the bench saw %0d bad frames in a row", what, seen));
    if (count >= 4) check(faulted, {what, ": link fault"});
    else            check(!faulted, {what, ": no link fault"});
    if (!link_ready) wait_ready(1'b1, ready_us, {what, ": link returns to ready"});
  endtask

  task automatic framing_count();
    bit ready;
    core_rst_n = 1'b1;
    first_lock("first lock", ready);
    if (!ready) return;
    for (int count = 2; count <= 5; count++) framing_burst(count);
  endtask

  // ------------------------------------------------------------------
  // Clock lane held with the PLL lock held
  // ------------------------------------------------------------------
  // The clock lane stops at a random level and moment while the PLL model
  // keeps LOCK, so only the framing check can see the loss.
  int fault_latest;

  task automatic clock_lane_held();
    bit ready;
    check($test$plusargs("ecp5_pll_lock_holds"), "run with the PLL lock held (+ecp5_pll_lock_holds)");
    core_rst_n = 1'b1;
    first_lock("first lock", ready);
    if (!ready) return;
    for (int run = 1; run <= runs; run++) begin
      string what;
      real   stopped;
      int    length_ns;
      bit    lock_at_fault;
      what                = $sformatf("draw %0d", run);
      fe.clock_stop_level = 1'($urandom % 2);
      length_ns           = 2000 + int'($urandom % 4000);
      #(real'($urandom % 200_000_000));

      // The model stops sending at its next slot start and holds the
      // clock lane at the stop level.
      frames_since_bad = 0;
      frame_watch      = 1'b1;
      lock_at_fault    = 1'b0;
      @(fe.slot_start);
      fe.clock_on = 1'b0;
      stopped     = $realtime;
      fork
        begin
          #(real'(length_ns) * 1000.0);
          fe.clock_on = 1'b1;
        end
        begin
          while (!dut.datapath.fault && $realtime - stopped < 50.0e6) @(posedge fe_sclk);
          lock_at_fault = dut.pll_lock;
          while (link_ready && $realtime - stopped < 50.0e6) @(posedge core_clk);
        end
      join
      frame_watch = 1'b0;
      if (frames_since_bad > fault_latest) fault_latest = frames_since_bad;
      $display("%s: clock lane held at %0d for %0d ns, fault %0d frames from the first bad frame",
               what, fe.clock_stop_level, length_ns, frames_since_bad);
      check(lock_at_fault, $sformatf("%s: link fault with the PLL lock held", what));
      check(frames_since_bad > 0 && frames_since_bad <= 5,
            $sformatf("%s: fault raised %0d frames from the first bad frame", what, frames_since_bad));
      check(!link_ready, $sformatf("%s: clock lane held at %0d, link drops ready", what,
                                   fe.clock_stop_level));
      check(loss_cause == 3'd3,
            $sformatf("%s: loss cause %0d, 3 expected with the PLL lock held", what, loss_cause));
      wait_ready(1'b1, ready_us, $sformatf("%s: link returns to ready", what));
      if (!link_ready) return;
      check_latency(what);
    end
    $display("latest fault %0d frames from the first bad frame", fault_latest);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------
  // A core reset ends the settings session only. The link keeps its PLL,
  // phase, alignment and lane taps, its status synchronizers keep lock,
  // training and alignment, and the session with its settings and refill
  // runs again.
  int running_falls;
  int refill_requests;
  int status_dropped;

  always @(negedge dut.datapath.running) running_falls++;
  always @(posedge txcopy_refill_req)    refill_requests++;

  always @(posedge core_clk)
    if (!core_rst_n && (dut.link_status[2:0] != 3'b111 || dut.link_status[11:8] != 4'hF))
      status_dropped++;

  task automatic core_reset_alone();
    training_t first;
    training_t again;
    bit        ready;
    core_rst_n = 1'b1;
    first_lock("first lock", ready);
    if (!ready) return;

    // a loss first, so the sticky lost flag is set
    relock("relock before the core resets", ready);
    if (!ready) return;
    check(dut.link_status[7], "relock before the core resets: sticky lost flag set");
    first = training_now();

    for (int run = 1; run <= runs; run++) begin
      string what;
      int    length_ns;
      what      = $sformatf("core reset %0d", run);
      length_ns = 200 + int'($urandom % 5000);
      clear_activity();
      running_falls   = 0;
      refill_requests = 0;
      status_dropped  = 0;

      // mid-traffic, and on odd runs inside a settings handshake
      #(real'($urandom % 150_000_000));
      if (run % 2 == 1) begin
        write_settings(40, 4'hF, 4'hF, 1'b0);
        repeat (int'($urandom % 40)) @(posedge core_clk);
      end
      @(posedge core_clk);
      #1000;
      core_rst_n       = 1'b0;
      cfg_round_trip   = '0;
      cfg_tx_enable    = '0;
      cfg_rx_enable    = '0;
      cfg_silicon_mode = 1'b0;
      #(real'(length_ns) * 1000.0);

      // settings written in the first cycle after the reset ends
      @(posedge core_clk);
      #1000;
      core_rst_n     = 1'b1;
      cfg_round_trip = 11'd40;
      cfg_tx_enable  = 4'hF;
      cfg_rx_enable  = 4'hF;
      cfg_update     = 1'b1;
      @(posedge core_clk);
      #1000;
      cfg_update     = 1'b0;

      wait_ready(1'b1, 500, {what, ": link ready again"});
      if (!link_ready) return;
      again = training_now();
      check(pll_resets == 0 && gear_resets == 0 && phase_steps == 0 && align_pulses == 0,
            $sformatf("%s (%0d ns): no relock (PLL resets %0d, divider resets %0d, phase steps %0d, ALIGNWD %0d)",
                      what, length_ns, pll_resets, gear_resets, phase_steps, align_pulses));
      check(delay_loads == 0 && delay_moves == 0,
            $sformatf("%s: no lane scan (LOADN %0d, MOVE %0d)", what, delay_loads, delay_moves));
      check(training_text(again) == training_text(first),
            $sformatf("%s: training kept, %s", what, training_text(again)));
      check(status_dropped == 0,
            $sformatf("%s: lock, trained, aligned and lane bits held through the reset (%0d cycles not)",
                      what, status_dropped));
      check(running_falls == 1 && ready_rises == 1 && refill_requests >= 1,
            $sformatf("%s: session ended and run again (running fell %0d, ready rose %0d, refills %0d)",
                      what, running_falls, ready_rises, refill_requests));
      check(dut.datapath.active == 20'({1'b0, 4'hF, 4'hF, 11'd40}),
            $sformatf("%s: settings in force 0x%05h", what, dut.datapath.active));
      check(!dut.link_status[7], $sformatf("%s: sticky lost flag cleared", what));
      check_offset(what);
      check_latency(what);
      compare_samples(what, 20_000);
    end
  endtask

  // ------------------------------------------------------------------
  // Loss causes
  // ------------------------------------------------------------------
  // With +watchdog the image's clock monitor, on windows of 1024 core
  // cycles and a stall time of 2^16 cycles, resets the link and reports
  // its resets to it, as in the image.
  logic       watchdog_rst_n = 1'b0;
  logic       watchdog_sclk_rst_n;
  logic [2:0] clock_present;
  logic [2:0] fe_hold;
  logic [7:0] relock_count [3];
  logic [2:0] monitor_cause [3];
  bit         watchdog_on;
  int         hold_pulses;

  selt_reset_sync watchdog_sync (
    .clk       (fe_sclk),
    .rst_in_n  (watchdog_rst_n),
    .rst_out_n (watchdog_sclk_rst_n)
  );

  selt_clock_monitor #(
    .WINDOW_LOG2  (10),
    .EXPECTED     (167),
    .TOLERANCE    (10),
    .TIMEOUT_LOG2 (16)
  ) watchdog (
    .core_clk       (core_clk),
    .rst_n          (watchdog_rst_n),
    .pll_locked     (1'b1),
    .fe_sclk        ({2'b00, fe_sclk}),
    .fe_sclk_rst_n  ({2'b00, watchdog_sclk_rst_n}),
    .link_trained   ({2'b00, &dut.link_status[2:0]}),
    .link_ready     ({2'b00, link_ready}),
    .clock_present  (clock_present),
    .fe_hold        (fe_hold),
    .fe_running     (),
    .fe_lost        (),
    .relock_count   (relock_count),
    .watchdog_cause (monitor_cause)
  );

  // A case can hold a watchdog code of its own on the link's input.
  logic [2:0] watchdog_extra = 3'd0;

  always @* begin
    watchdog_hold  = watchdog_on && fe_hold[0];
    watchdog_cause = (watchdog_on ? monitor_cause[0] : 3'd0) | watchdog_extra;
  end

  always @(posedge fe_hold[0]) hold_pulses++;

  // one cycle of cause_clear, as from a host write
  task automatic clear_cause();
    @(posedge core_clk);
    #1000;
    cause_clear = 1'b1;
    @(posedge core_clk);
    #1000;
    cause_clear = 1'b0;
  endtask

  task automatic expect_cause(input string what, input int code);
    check(loss_cause == 3'(code), $sformatf("%s: loss cause %0d, %0d expected", what, loss_cause, code));
  endtask

  // link reset alone, which is no loss
  task automatic link_reset_pulse();
    @(posedge core_clk);
    #1000;
    link_rst_n = 1'b0;
    #(1_000_000);
    link_rst_n = 1'b1;
  endtask

  int cause_one_cycles;
  bit count_cause_one;

  always @(posedge core_clk) if (count_cause_one && loss_cause == 3'd1) cause_one_cycles++;

  task automatic loss_causes();
    bit               ready;
    int               seen;
    real              start;
    logic [3:0][15:0] words;

    check(watchdog_on, "run with the watchdog (+watchdog)");
    core_rst_n = 1'b1;
    first_lock("first lock", ready);
    if (!ready) return;
    expect_cause("first lock", 0);

    // forwarded clock stopped
    outage(4000);
    wait_ready(1'b0, 50, "clock stopped: link drops ready");
    #(2_000_000);
    expect_cause("clock stopped", 1);
    wait_ready(1'b1, ready_us, "clock stopped: link returns to ready");
    if (!link_ready) return;
    expect_cause("clock stopped, link ready again", 1);
    check_latency("clock stopped");
    clear_cause();
    expect_cause("cleared", 0);

    // A clear held over a whole outage leaves the cause at 1 for exactly
    // the cycle after the loss, because the loss wins its own cycle.
    @(posedge core_clk);
    #1000;
    cause_clear      = 1'b1;
    cause_one_cycles = 0;
    count_cause_one  = 1'b1;
    outage(4000);
    wait_ready(1'b1, ready_us, "clear held through a clock stop: link returns to ready");
    count_cause_one = 1'b0;
    cause_clear     = 1'b0;
    if (!link_ready) return;
    check(cause_one_cycles == 1,
          $sformatf("clear held through a clock stop: cause 1 for %0d cycles, 1 expected", cause_one_cycles));
    expect_cause("clear held through a clock stop", 0);

    // the same with a watchdog code held on the link's input
    @(posedge core_clk);
    #1000;
    watchdog_extra   = 3'd4;
    cause_one_cycles = 0;
    count_cause_one  = 1'b1;
    outage(4000);
    wait_ready(1'b1, ready_us, "watchdog code held through a clock stop: link returns to ready");
    count_cause_one = 1'b0;
    watchdog_extra  = 3'd0;
    if (!link_ready) return;
    check(cause_one_cycles == 1,
          $sformatf("watchdog code held through a clock stop: cause 1 for %0d cycles, 1 expected",
                    cause_one_cycles));
    expect_cause("watchdog code held through a clock stop", 4);
    clear_cause();

    // acknowledge held away with the clock running
    force dut.datapath.acknowledge = 1'b0;
    write_settings(40, 4'hF, 4'hF, 1'b0);
    wait_ready(1'b0, 100, "acknowledge held away: link drops ready");
    #(1_000_000);
    expect_cause("acknowledge held away", 2);
    release dut.datapath.acknowledge;
    wait_ready(1'b1, ready_us, "acknowledge held away: link returns to ready");
    if (!link_ready) return;
    check_latency("acknowledge held away");

    // lane training failed with the clock present, after a link reset,
    // which is no loss and keeps the code
    fe.dc_offset = 1100;
    clear_activity();
    link_reset_pulse();
    wait (dut.datapath.aligned);
    expect_cause("link reset, clock lane aligned again", 2);
    start = $realtime;
    while (!dut.datapath.lanes.failed && $realtime - start < 1.0e9) @(posedge core_clk);
    check(dut.datapath.lanes.failed, "idle output beyond the limit: lane training fails");
    #(1_000_000);
    expect_cause("lane training failed", 3);
    check(dut.link_status[7], "lane training failed: sticky lost flag set");
    fe.dc_offset = 0;
    wait_ready(1'b1, ready_us, "lane training failed: link ready once the idle level is back");
    if (!link_ready) return;
    check_trained("lane training failed");
    check_latency("lane training failed");

    // front end held in reset, so the link never leaves lane training;
    // the FE_RESET change is no loss
    hold_pulses      = 0;
    fe_reset_request = 1'b1;
    start = $realtime;
    while (dut.link_status[15:12] != 4'hF && $realtime - start < 2.0e9) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    check(lane_result == {4{16'h4000}}, $sformatf("front end held in reset: lane words %0h, quiet only",
                                                  lane_result));
    expect_cause("front end held in reset, before the stall time", 3);
    start = $realtime;
    while (hold_pulses == 0 && $realtime - start < 4.0e9) @(posedge core_clk);
    check(hold_pulses == 1, $sformatf("front end held in reset: %0d watchdog resets", hold_pulses));
    #(1_000_000);
    expect_cause("front end held in reset, stall watchdog", 4);
    check(!link_ready, "front end held in reset: link not ready");
    fe_reset_request = 1'b0;
    wait_ready(1'b1, ready_us + 2000, "front end released: link ready");
    if (!link_ready) return;
    expect_cause("front end released", 4);
    check_trained("front end released");
    check_latency("front end released");

    // a core reset clears the cause and keeps the lane words
    words = lane_result;
    @(posedge core_clk);
    #1000;
    core_rst_n     = 1'b0;
    cfg_round_trip = '0;
    cfg_tx_enable  = '0;
    cfg_rx_enable  = '0;
    #(1_000_000);
    expect_cause("core reset", 0);
    check(lane_result == words, "core reset: lane words kept");
    @(posedge core_clk);
    #1000;
    core_rst_n     = 1'b1;
    cfg_round_trip = 11'd40;
    cfg_tx_enable  = 4'hF;
    cfg_rx_enable  = 4'hF;
    cfg_update     = 1'b1;
    @(posedge core_clk);
    #1000;
    cfg_update     = 1'b0;
    wait_ready(1'b1, 500, "core reset: link ready again");
    if (!link_ready) return;
    check(lane_result == words, "core reset: lane words kept once ready");
    check_latency("core reset");
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    int value;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("runs=%d", runs));
    if ($value$plusargs("ecp5_delay_tap_ps=%d", value)) tap_ps = real'(value);
    void'($value$plusargs("train_log2=%d", train_log2));
    void'($value$plusargs("ready_us=%d", ready_us));
    void'($value$plusargs("centre_extra_ps=%d", centre_extra_ps));
    watchdog_on    = $test$plusargs("watchdog");
    watchdog_rst_n = 1'b1;
    bad_delay_tap  = $test$plusargs("bad_delay_tap");

    // a bad run holds the host's clear high
    if ($test$plusargs("bad_clear")) force dut.cause_clear = 1'b1;
    train_log2_value = 4'(train_log2);
    dwell_log2       = train_log2 < 6 ? 6 : train_log2 > 10 ? 10 : train_log2;

    // The model sends no edge before its bit time, so the clock pin is
    // delayed by more than the earliest lane's lead, with 500 ps to spare
    // for jitter and for the clock lane's error under a lag.
    fe.pll_pin_skew_ps = 1500.0;
    for (int p = 0; p < 4; p++) begin
      lane_skew[p] = 0;
      void'($value$plusargs($sformatf("skew%0d_ps=%%d", p), lane_skew[p]));
      lag_given[p] = $value$plusargs($sformatf("lag%0d_ps=%%d", p), lag_ps[p]);
      if (lag_given[p]) begin
        lag_any      = 1'b1;
        lane_skew[p] = lag_ps[p] - 300;
      end
      if (real'(500 - lane_skew[p]) > fe.pll_pin_skew_ps) fe.pll_pin_skew_ps = real'(500 - lane_skew[p]);
    end
    for (int p = 0; p < 4; p++) begin
      if (lag_given[p]) lane_skew[p] = lag_ps[p];
      fe.data_skew_ps[p] = fe.pll_pin_skew_ps + real'(lane_skew[p]);
    end
    $display("case %s: lane %s %0d %0d %0d %0d ps, clock pin %0.0f ps, tap %0.0f ps, TRAIN_LOG2 %0d, idle %0d +- %0d LSB",
             cases, lag_any ? "lag (lanes with +lag) or skew" : "skew", lane_skew[0], lane_skew[1],
             lane_skew[2], lane_skew[3], fe.pll_pin_skew_ps, tap_ps, train_log2, fe.dc_offset,
             fe.noise_lsb);

    #(100_000);
    case (cases)
      "lanes":       lanes_over_relocks();
      "idle-beyond": idle_beyond_limit();
      "fe-reset":    front_end_reset();
      "lock-held":   clock_lane_held();
      "framing":     framing_count();
      "core-reset":  core_reset_alone();
      "causes":      loss_causes();
      default:       check(1'b0, {"unknown case ", cases});
    endcase

    check(ready_untrained == 0,
          $sformatf("link ready with an untrained lane in %0d core cycles", ready_untrained));
    check(flags_stale == 0,
          $sformatf("lane flags left set during a PLL reset in %0d core cycles", flags_stale));
    check(words_stale == 0 && words_early == 0,
          $sformatf("lane words not zero in %0d core cycles of a PLL reset and at %0d alignments",
                    words_stale, words_early));
    check(words_moved == 0, $sformatf("lane words changed %0d times while the link stayed ready",
                                      words_moved));
    if (cases != "idle-beyond")
      check(scans_checked > 0, "at least one single lane scan timed");
    if (scans_checked > 0)
      $display("lane scans %0d to %0d feN_sclk cycles over %0d scans, eye middle error up to %0.0f ps",
               scan_shortest, scan_longest, scans_checked, centre_worst);
    finish();
  end

endmodule
