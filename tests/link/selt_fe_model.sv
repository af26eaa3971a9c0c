// ------------------------------------------------------------------
// selt_fe_model.sv - four-port LVDS front end with echo loop
// ------------------------------------------------------------------
module selt_fe_model (
  output logic       rx_clk,
  output logic [3:0] rx_data,
  input  logic       tx_clk,
  input  logic [3:0] tx_data
);

  // ------------------------------------------------------------------
  // Board and converter settings, written by the testbench
  // ------------------------------------------------------------------
  real ppm             = 40.0;
  real jitter_ps       = 40.0;
  real pll_pin_skew_ps = 200.0;
  real data_skew_ps [4] = '{500.0, 500.0, 500.0, 500.0};
  real tx_skew_ps   [4] = '{0.0, 0.0, 0.0, 0.0};
  int  echo_delay   [4] = '{5, 6, 7, 8};
  bit  clock_on         = 1'b1;
  bit  clock_stop_level = 1'b0;
  bit  track_margin     = 1'b0;

  real bit_ps;
  real slot_ps;

  // per-run overrides: +fe_jitter_ps, +fe_clock_lane_ps (the forwarded
  // clock pin), +fe_data_skew_ps, +fe_lane<p>_skew_ps, all in integer
  // picoseconds
  initial begin
    int value;
    if ($value$plusargs("fe_jitter_ps=%d", value))     jitter_ps    = real'(value);
    if ($value$plusargs("fe_clock_lane_ps=%d", value)) pll_pin_skew_ps = real'(value);
    if ($value$plusargs("fe_data_skew_ps=%d", value))
      for (int p = 0; p < 4; p++) data_skew_ps[p] = real'(value);
    if ($value$plusargs("fe_lane0_skew_ps=%d", value)) data_skew_ps[0] = real'(value);
    if ($value$plusargs("fe_lane1_skew_ps=%d", value)) data_skew_ps[1] = real'(value);
    if ($value$plusargs("fe_lane2_skew_ps=%d", value)) data_skew_ps[2] = real'(value);
    if ($value$plusargs("fe_lane3_skew_ps=%d", value)) data_skew_ps[3] = real'(value);
  end

  function automatic real jitter();
    return jitter_ps * (2.0 * (real'($urandom % 10001) / 10000.0) - 1.0);
  endfunction

  // ------------------------------------------------------------------
  // Echo path
  // ------------------------------------------------------------------
  // Each decoded TX sample is taken into the converter at the next slot
  // start and comes back echo_delay slots later.
  logic [13:0] tx_latest [4];
  real         tx_latest_time;
  logic [13:0] echo_line [4][$];
  logic [13:0] slot_value [4];
  real         margin_min = 1.0e9;
  real         margin_max = -1.0e9;
  longint      slot_count;

  // Once every TX lane has decoded zero for 64 slots, the converters
  // return their idle noise, which the link's lane training needs. The
  // noise has its own seed, so it leaves the other random draws alone.
  int noise_lsb    = 40;
  int noise_seed   = 7;
  int silent_slots = 0;
  int dc_offset    = 0;

  initial begin
    void'($value$plusargs("fe_noise_lsb=%d", noise_lsb));
    void'($value$plusargs("fe_dc_offset_lsb=%d", dc_offset));
  end

  // A converter held in reset sends reset_value on every data lane, with
  // the forwarded clock still running.
  bit          in_reset    = 1'b0;
  logic [13:0] reset_value = '0;

  task automatic next_slot();
    real margin;
    margin = $realtime - tx_latest_time;
    if (track_margin) begin
      if (margin < margin_min) margin_min = margin;
      if (margin > margin_max) margin_max = margin;
    end
    if (tx_latest[0] == '0 && tx_latest[1] == '0 && tx_latest[2] == '0 && tx_latest[3] == '0)
      silent_slots++;
    else
      silent_slots = 0;
    for (int p = 0; p < 4; p++) begin
      echo_line[p].push_back(tx_latest[p]);
      slot_value[p] = (echo_line[p].size() > echo_delay[p]) ? echo_line[p].pop_front() : 14'h0;
      if (silent_slots >= 64) slot_value[p] = 14'(dc_offset + $random(noise_seed) % (noise_lsb + 1));
      if (in_reset) slot_value[p] = reset_value;
    end
    slot_count++;
  endtask

  // ------------------------------------------------------------------
  // Forwarded clock and receive lanes
  // ------------------------------------------------------------------
  // Lane 0 is the forwarded clock pair, which drives both the PLL and the
  // clock lane gearbox, so the clock lane has exactly the PLL pin's skew.
  // Lanes 1 to 4 are the data pairs. Each edge is scheduled on its own, and
  // never before the lane's previous edge, so skew and jitter never reorder
  // edges within a lane. A replay queue per lane, simulated in Verilator 5,
  // lost every second edge once a lane's delay passed two bit times.
  real  slot_start;
  real  sent_time  [16384];

  // Sent words of the last 4096 slots, for a bit-for-bit check of any
  // captured sample, noise included.
  real         sent_log_time [4096];
  logic [13:0] sent_log      [4096][4];

  // value sent on port in the slot that started latest at or before time
  function automatic int sent_before(input real time_ps, input int port);
    for (longint slot = slot_count; slot > slot_count - 4000 && slot > 0; slot--)
      if (sent_log_time[slot % 4096] <= time_ps) return int'(sent_log[slot % 4096][port]);
    return -1;
  endfunction
  real        last_due [5] = '{5{0.0}};
  logic [4:0] lane_out     = '0;

  assign rx_clk  = lane_out[0];
  assign rx_data = lane_out[4:1];

  task automatic send(input int lane, input real delay, input logic value);
    real due;
    due = $realtime + delay + 60.0;
    if (due <= last_due[lane]) due = last_due[lane] + 1.0;
    last_due[lane] = due;
    fork
      begin
        #(due - $realtime);
        lane_out[lane] = value;
      end
    join_none
  endtask

  initial begin
    real when;
    for (int p = 0; p < 4; p++) tx_latest[p] = '0;
    tx_latest_time = 0.0;
    when = 1000.0;
    forever begin
      bit_ps  = 1.0e12 / (35.328e6 * 14.0) * (1.0 + ppm * 1.0e-6);
      slot_ps = 14.0 * bit_ps;
      if (!clock_on) begin
        send(0, pll_pin_skew_ps, clock_stop_level);
        wait (clock_on);
        when = $realtime + real'($urandom % 30000);
      end
      #(when - $realtime);
      slot_start = $realtime;
      next_slot();
      sent_time[int'(slot_value[0])] = slot_start;
      sent_log_time[slot_count % 4096] = slot_start;
      for (int p = 0; p < 4; p++) sent_log[slot_count % 4096][p] = slot_value[p];
      for (int k = 0; k < 14; k++) begin
        if (k != 0) #(when - $realtime);
        send(0, pll_pin_skew_ps + jitter(), k < 7);
        for (int p = 0; p < 4; p++) send(1 + p, data_skew_ps[p] + jitter(), slot_value[p][13 - k]);
        when = when + bit_ps;
      end
    end
  end

  // ------------------------------------------------------------------
  // Transmit decoder
  // ------------------------------------------------------------------
  // Samples each TX lane in the middle of its bits, timed from the rising
  // edge of the forwarded TX clock.
  logic [13:0] tx_word [4];
  real         tx_edge;
  real         tx_edge_of [16384];
  int          tx_samples;

  initial forever begin
    @(posedge tx_clk);
    tx_edge = $realtime;
    for (int k = 0; k < 14; k++) begin
      for (int p = 0; p < 4; p++) begin
        real at;
        at = tx_edge + (real'(k) + 0.5) * bit_ps + tx_skew_ps[p];
        if (at > $realtime) #(at - $realtime);
        tx_word[p][13 - k] = tx_data[p];
      end
    end
    for (int p = 0; p < 4; p++) tx_latest[p] = tx_word[p];
    tx_latest_time = $realtime;
    tx_edge_of[int'(tx_word[0])] = tx_edge;
    tx_samples++;
  end

endmodule
