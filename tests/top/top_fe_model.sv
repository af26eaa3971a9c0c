// ------------------------------------------------------------------
// top_fe_model.sv - serial front end with per-port echo FIR
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module top_fe_model #(
  parameter int FE = 0
) (
  output logic       rx_clk,
  output logic [3:0] rx_data,
  input  logic       tx_clk,
  input  logic [3:0] tx_data
);

  // ----------------------------------------------------------------
  // Board and converter settings, written by the testbench
  // ----------------------------------------------------------------
  real ppm              = 30.0;
  real jitter_ps        = 30.0;
  real pll_pin_skew_ps  = 150.0;
  real data_skew_ps [4] = '{350.0, 600.0, 450.0, 700.0};
  real tx_skew_ps   [4] = '{0.0, 0.0, 0.0, 0.0};
  int  echo_delay       = 33;
  int  fir_shift        = 28;
  bit  clock_on         = 1'b1;

  real bit_ps;

  function automatic real jitter();
    return jitter_ps * (2.0 * (real'($urandom % 10001) / 10000.0) - 1.0);
  endfunction

  // ----------------------------------------------------------------
  // Echo FIR per port, sparse
  // ----------------------------------------------------------------
  int     tap_delay [4][$];
  longint tap_value [4][$];

  task automatic load_fir(input int k, input string file);
    logic [31:0] taps [4096];
    for (int j = 0; j < 4096; j++) taps[j] = 32'hxxxx_xxxx;
    $readmemh(file, taps);
    tap_delay[k] = {};
    tap_value[k] = {};
    for (int j = 0; j < 4096 && !$isunknown(taps[j]); j++)
      if (taps[j] != 0) begin
        tap_delay[k].push_back(j);
        tap_value[k].push_back(longint'(signed'(taps[j])));
      end
  endtask

  // ----------------------------------------------------------------
  // Echo path
  // ----------------------------------------------------------------
  // The converter takes the latest decoded TX sample at each slot start,
  // and the FIR output for slot t uses samples from slot t - echo_delay
  // back.
  logic [13:0] tx_latest [4];
  logic [13:0] history   [4][4096];
  logic [13:0] slot_value [4];
  longint      slot_count = 0;

  function automatic logic [13:0] echo_sample(input int k);
    longint sum = 0;
    longint limit = 8191;
    for (int i = 0; i < tap_delay[k].size(); i++) begin
      longint at = slot_count - echo_delay - tap_delay[k][i];
      if (at >= 0) sum += tap_value[k][i] * longint'(signed'(history[k][at % 4096]));
    end
    sum = (sum + (longint'(1) <<< (fir_shift - 1))) >>> fir_shift;
    if (sum > limit)  sum = limit;
    if (sum < -limit) sum = -limit;
    return 14'(sum);
  endfunction

  // Once every TX lane has decoded zero for 64 slots, the converters
  // return their idle noise, which the link's lane training needs. The
  // noise has its own seed, so it leaves the other random draws alone.
  int noise_lsb    = 40;
  int noise_seed   = 7 + FE;
  int silent_slots = 0;
  int sent_slots   = 0;

  // Per-lane faults: a constant zero sample, or an offset on the silent
  // output that takes it beyond the lane training's limit.
  bit lane_quiet  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int idle_offset [4] = '{0, 0, 0, 0};

  // ----------------------------------------------------------------
  // Quiet line
  // ----------------------------------------------------------------
  // While silent, port k sends its K quiet-line symbols on top of the
  // echo tail, each for two windows in a row, once the window grid is
  // known. Window sample i of the link is the slot that echoes TX sample
  // i, so the grid follows from the slot at which the TX copy's sample 0
  // was decoded.
  logic [13:0] quiet_samples [4][$];
  int          quiet_symbols = 0;
  logic [13:0] grid_symbol [2048];
  bit          grid_symbol_set = 1'b0;
  longint      grid_slot = -1;
  int          grid_moves = 0;

  task automatic load_quiet(input int k, input string file, input int symbols);
    logic [15:0] words [16384];
    for (int i = 0; i < 2048 * symbols; i++) words[i] = 16'hxxxx;
    $readmemh(file, words, 0, 2048 * symbols - 1);
    quiet_samples[k] = {};
    for (int i = 0; i < 2048 * symbols; i++) quiet_samples[k].push_back(words[i][13:0]);
    quiet_symbols = symbols;
  endtask

  task automatic follow_symbol(input logic [13:0] samples [2048]);
    grid_symbol     = samples;
    grid_symbol_set = 1'b1;
  endtask

  function automatic bit quiet_ready();
    return quiet_symbols > 0 && grid_slot >= 0;
  endfunction

  function automatic logic [13:0] quiet_sample(input int k);
    longint period   = 2048 * 2 * quiet_symbols;
    longint position = ((slot_count - echo_delay - grid_slot) % period + period) % period;
    int     index    = int'(2048 * (position / 4096) + position % 2048);
    logic [13:0] value;
    value = quiet_samples[k][index];
    return value;
  endfunction

  // The last 16 TX samples of a playing port are matched against the
  // start of the symbol at every slot, which is cheap next to the FIR.
  task automatic follow_grid();
    if (!grid_symbol_set || slot_count < 16) return;
    for (int k = 0; k < 4; k++) begin
      bit same = 1'b1;
      for (int i = 0; i < 16 && same; i++) same = history[k][(slot_count - 15 + i) % 4096] == grid_symbol[i];
      if (same) begin
        if (grid_slot < 0 || (slot_count - 15 - grid_slot) % 2048 != 0) grid_moves++;
        grid_slot = slot_count - 15;
        return;
      end
    end
  endtask

  function automatic logic [13:0] saturate(input longint value);
    if (value > 8191)  return 14'h1FFF;
    if (value < -8192) return 14'h2000;
    return 14'(value);
  endfunction

  task automatic next_slot();
    if (tx_latest[0] == '0 && tx_latest[1] == '0 && tx_latest[2] == '0 && tx_latest[3] == '0) begin
      silent_slots++;
    end else begin
      silent_slots = 0;
      sent_slots++;
    end
    for (int k = 0; k < 4; k++) history[k][slot_count % 4096] = tx_latest[k];
    follow_grid();
    for (int k = 0; k < 4; k++) slot_value[k] = echo_sample(k);
    if (silent_slots >= 64)
      for (int k = 0; k < 4; k++) begin
        if (quiet_ready())
          slot_value[k] = saturate(longint'(signed'(slot_value[k])) + longint'(signed'(quiet_sample(k))) +
                                   idle_offset[k]);
        else
          slot_value[k] = 14'(idle_offset[k] + $random(noise_seed) % (noise_lsb + 1));
      end
    for (int k = 0; k < 4; k++) if (lane_quiet[k]) slot_value[k] = '0;
    slot_count++;
  endtask

  // A port plays `symbol` when its last 2048 TX samples are one period
  // of it at any rotation.
  function automatic bit plays(input int k, input logic [13:0] symbol [2048]);
    longint first = slot_count - 2048;
    if (first < 0) return 1'b0;
    for (int offset = 0; offset < 2048; offset++) begin
      bit same = 1'b1;
      if (symbol[offset] != history[k][first % 4096]) continue;
      for (int i = 0; i < 2048 && same; i++)
        same = symbol[(offset + i) % 2048] == history[k][(first + i) % 4096];
      if (same) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Forwarded clock and receive lanes
  // ----------------------------------------------------------------
  // Lane 0 carries the forwarded clock to the PLL pin, which is also the
  // clock lane, and lanes 1 to 4 the data. Every lane plays back its own
  // queue of timed transitions, so jitter cannot swap two of its edges.
  real        edge_time  [5][$];
  logic       edge_value [5][$];
  logic [4:0] lane_out = '0;

  for (genvar lane = 0; lane < 5; lane++) begin : lanes
    initial forever begin
      real  at;
      logic value;
      wait (edge_time[lane].size() != 0);
      at    = edge_time[lane].pop_front();
      value = edge_value[lane].pop_front();
      if (at > $realtime) #(at - $realtime);
      lane_out[lane] = value;
    end
  end

  assign rx_clk  = lane_out[0];
  assign rx_data = lane_out[4:1];

  // Only transitions are queued, which keeps the event count down.
  logic [4:0] lane_sent = '0;

  task automatic send(input int lane, input real delay, input logic value);
    if (value == lane_sent[lane]) return;
    lane_sent[lane] = value;
    edge_time[lane].push_back($realtime + delay + 60.0);
    edge_value[lane].push_back(value);
  endtask

  initial begin
    real when;
    for (int k = 0; k < 4; k++) tx_latest[k] = '0;
    when = 1000.0 + 3000.0 * FE;
    forever begin
      bit_ps = 1.0e12 / (35.328e6 * 14.0) * (1.0 + ppm * 1.0e-6);
      if (!clock_on) begin
        grid_slot = -1;
        send(0, pll_pin_skew_ps, 1'b0);
        for (int k = 0; k < 4; k++) send(1 + k, data_skew_ps[k], 1'b0);
        wait (clock_on);
        when = $realtime + real'($urandom % 30000);
      end
      #(when - $realtime);
      next_slot();
      for (int b = 0; b < 14; b++) begin
        if (b != 0) #(when - $realtime);
        send(0, pll_pin_skew_ps + jitter(), b < 7);
        for (int k = 0; k < 4; k++) send(1 + k, data_skew_ps[k] + jitter(), slot_value[k][13 - b]);
        when = when + bit_ps;
      end
    end
  end

  // ----------------------------------------------------------------
  // Transmit decoder
  // ----------------------------------------------------------------
  // Every bit is read at its center, counted in bit times from the rising
  // edge of the forwarded TX clock.
  logic [13:0] tx_word [4];

  initial forever begin
    real tx_edge;
    real at;
    @(posedge tx_clk);
    tx_edge = $realtime;
    for (int b = 0; b < 14; b++)
      for (int k = 0; k < 4; k++) begin
        at = tx_edge + (real'(b) + 0.5) * bit_ps + tx_skew_ps[k];
        if (at > $realtime) #(at - $realtime);
        tx_word[k][13 - b] = tx_data[k];
      end
    for (int k = 0; k < 4; k++) tx_latest[k] = tx_word[k];
  end

endmodule
