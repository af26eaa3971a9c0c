// ------------------------------------------------------------------
// engine_link.sv - front-end link stand-in for the engine bench
// ------------------------------------------------------------------
module engine_link #(
  parameter int FE = 0
) (
  // core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             link_rst_n,
  input  logic [10:0]      cfg_round_trip,
  input  logic [3:0]       cfg_tx_enable,
  input  logic [3:0]       cfg_rx_enable,
  input  logic             cfg_silicon_mode,
  input  logic             cfg_update,
  output logic             link_ready,
  output logic             settings_current,
  output logic [15:0]      link_status,
  input  logic             txcopy_wr_en,
  input  logic [10:0]      txcopy_addr,
  input  logic [13:0]      txcopy_data,
  output logic             txcopy_refill_req,
  output logic             txcopy_accept,

  // converter side
  input  logic             sclk,
  output logic             sclk_rst_n,
  output logic [3:0]       window_valid,
  output logic [10:0]      window_index,
  output logic [3:0][13:0] window_sample,
  output logic             window_kept
);

  localparam int NOISE_SYMBOLS_MAX = 8;

  // ----------------------------------------------------------------
  // Echo and noise tables and settings written by the bench
  // ----------------------------------------------------------------
  // Per port and standard: the periodic echo, the echo of a symbol sent
  // after a silent one, and the tail that a sent symbol leaves in the
  // silent symbol after it.
  logic [13:0] echo       [4][4][2048];
  logic [13:0] first_echo [4][4][2048];
  logic [13:0] tail_echo  [4][4][2048];
  logic [13:0] noise      [4][NOISE_SYMBOLS_MAX][2048];
  logic [13:0] symbol     [2048];
  int          echo_latency      = 0;
  int          standard          = 0;
  int          noise_symbols     = 1;
  bit          noise_on          = 1'b0;
  int          copy_mismatches   = 0;
  int          copy_checks       = 0;
  longint      transient_samples = 0;
  bit          hold_start        = 1'b0;
  bit          start_waiting;

  task automatic load(input string folder, input int latency, input int noise_count);
    logic [15:0] words [2048];
    logic [15:0] stream [NOISE_SYMBOLS_MAX * 2048];
    string       names [4] = '{"open", "short", "load", "line"};
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        $readmemh($sformatf("%s/eng_p%02d_%s_echo.hex", folder, 4 * FE + k, names[s]), words);
        for (int i = 0; i < 2048; i++) echo[k][s][i] = words[i][13:0];
        $readmemh($sformatf("%s/eng_p%02d_%s_first.hex", folder, 4 * FE + k, names[s]), words);
        for (int i = 0; i < 2048; i++) first_echo[k][s][i] = words[i][13:0];
        $readmemh($sformatf("%s/eng_p%02d_%s_tail.hex", folder, 4 * FE + k, names[s]), words);
        for (int i = 0; i < 2048; i++) tail_echo[k][s][i] = words[i][13:0];
      end
      $readmemh($sformatf("%s/eng_p%02d_noise_in.hex", folder, 4 * FE + k), stream, 0, noise_count * 2048 - 1);
      for (int j = 0; j < noise_count; j++)
        for (int i = 0; i < 2048; i++) noise[k][j][i] = stream[2048 * j + i][13:0];
    end
    $readmemh({folder, "/eng_symbol.hex"}, symbol);
    echo_latency  = latency;
    noise_symbols = noise_count;
  endtask

  // ----------------------------------------------------------------
  // Core side: TX copy, refill and settings
  // ----------------------------------------------------------------
  logic [13:0] txcopy [2048];
  logic        core_side_rst_n;
  logic        send_toggle;
  logic [19:0] held;
  logic        sent_once;
  logic        running_seen;
  logic        idle_seen;
  logic        applied_seen;
  logic        sclk_rst_n_seen;

  assign core_side_rst_n = link_rst_n & core_rst_n;

  always_ff @(posedge core_clk)
    if (txcopy_wr_en) txcopy[txcopy_addr] <= txcopy_data;

  always_ff @(posedge core_clk or negedge link_rst_n)
    if (!link_rst_n)                                            txcopy_refill_req <= 1'b1;
    else if (txcopy_wr_en && txcopy_refill_req && txcopy_addr == 11'd2047) txcopy_refill_req <= 1'b0;

  // Settings are sent after every reset of either side, again when the
  // converter side leaves its reset, and on request. The second send keeps
  // a returning converter side from missing the settings when an even
  // number of changes left the toggle at its reset value. Sends are kept
  // 16 core cycles apart, so the converter side sees every toggle level.
  logic       sclk_rst_n_last;
  logic       send_wanted;
  logic       send_pending;
  logic [4:0] send_spacing;

  assign send_wanted = !sent_once || cfg_update || (sclk_rst_n_seen && !sclk_rst_n_last);

  always_ff @(posedge core_clk or negedge core_side_rst_n)
    if (!core_side_rst_n) begin
      send_toggle     <= 1'b0;
      held            <= '0;
      sent_once       <= 1'b0;
      sclk_rst_n_last <= 1'b0;
      send_pending    <= 1'b0;
      send_spacing    <= '0;
    end else begin
      sclk_rst_n_last <= sclk_rst_n_seen;
      if (send_spacing != '0) send_spacing <= send_spacing - 1'b1;
      if ((send_wanted || send_pending) && send_spacing == '0) begin
        held         <= {cfg_silicon_mode, cfg_rx_enable, cfg_tx_enable, cfg_round_trip};
        send_toggle  <= ~send_toggle;
        sent_once    <= 1'b1;
        send_pending <= 1'b0;
        send_spacing <= 5'd16;
      end else if (send_wanted) begin
        send_pending <= 1'b1;
      end
    end

  selt_sync #(.WIDTH(3)) status_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     ({running, tx_idle, applied_toggle}),
    .q     ({running_seen, idle_seen, applied_seen})
  );

  assign link_ready = running_seen && !txcopy_refill_req;

  // The converter side returns the toggle of the settings in force, as a
  // link acknowledges a change only once it is in force. The sequencer's
  // transient guard starts from this, so the stand-in must not report a
  // change any later than a link would.
  assign settings_current = link_ready && !cfg_update && sent_once && !send_pending && send_spacing == '0 &&
                            applied_seen == send_toggle;
  assign txcopy_accept    = idle_seen || txcopy_refill_req;
  assign link_status      = {8'd0, 1'b0, !link_ready, 1'b0, running_seen, 1'b0, {3{sclk_rst_n_seen}}};

  selt_sync reset_seen_sync (.clk(core_clk), .rst_n(core_side_rst_n), .d(sclk_rst_n), .q(sclk_rst_n_seen));

  // ----------------------------------------------------------------
  // Converter side: session, counter and window
  // ----------------------------------------------------------------
  selt_reset_sync sclk_reset (.clk(sclk), .rst_in_n(link_rst_n), .rst_out_n(sclk_rst_n));

  logic        toggle_seen;
  logic        toggle_last;
  logic        refill_seen;
  logic        running;
  logic        tx_idle;
  logic        phase;
  logic [11:0] counter;
  logic [19:0] active;
  logic [19:0] waiting;
  logic        waiting_valid;
  logic        waiting_toggle;
  logic        applied_toggle;
  logic        have_settings;
  logic [3:0]  tx_now;
  logic [3:0]  tx_before;
  logic [3:0]  tx_two_before;
  logic [3:0]  tx_next;
  longint      sample_count;
  longint      change_count;

  selt_sync #(.WIDTH(2)) settings_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     ({send_toggle, txcopy_refill_req}),
    .q     ({toggle_seen, refill_seen})
  );

  assign tx_idle       = (active[14:11] == '0) && !waiting_valid;
  assign start_waiting = !running && have_settings && !refill_seen;
  assign tx_next       = (waiting_valid && toggle_seen == toggle_last) ? waiting[14:11] : active[14:11];

  // sample_count runs with the counter but never wraps, and change_count
  // is the sample at which the transmit enables last changed (the start
  // of a link that transmits at once counts as a change).
  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      toggle_last    <= 1'b0;
      running        <= 1'b0;
      phase          <= 1'b0;
      counter        <= '0;
      active         <= '0;
      waiting        <= '0;
      waiting_valid  <= 1'b0;
      waiting_toggle <= 1'b0;
      applied_toggle <= 1'b0;
      have_settings  <= 1'b0;
      tx_now         <= '0;
      tx_before      <= '0;
      tx_two_before  <= '0;
      sample_count   <= 0;
      change_count   <= -(64'sd1 <<< 40);
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) begin
        waiting        <= held;
        waiting_valid  <= 1'b1;
        waiting_toggle <= toggle_seen;
        have_settings  <= 1'b1;
      end

      if (!running) begin
        if (have_settings && !refill_seen && toggle_seen == toggle_last && !hold_start) begin
          running        <= 1'b1;
          active         <= waiting;
          waiting_valid  <= 1'b0;
          applied_toggle <= waiting_toggle;
          tx_now         <= waiting[14:11];
          counter        <= '0;
          phase          <= 1'b0;
          sample_count   <= 0;
          if (waiting[14:11] != '0) change_count <= 0;
        end
      end else begin
        phase <= ~phase;
        if (phase) begin
          counter      <= counter + 1'b1;
          sample_count <= sample_count + 1;
          if (counter[10:0] == 11'd2047) begin
            tx_before     <= tx_now;
            tx_two_before <= tx_before;
            tx_now        <= tx_next;
            if (tx_next != tx_now) change_count <= sample_count + 1;
            if (waiting_valid && toggle_seen == toggle_last) begin
              active         <= waiting;
              waiting_valid  <= 1'b0;
              applied_toggle <= waiting_toggle;
            end
          end
        end
      end
    end

  // The symbol played on an enabled port must be the test symbol.
  always @(posedge sclk)
    if (running && phase && counter[10:0] == 11'd2047 && tx_now == '0 && tx_next != '0) begin
      copy_checks++;
      for (int i = 0; i < 2048; i++)
        if (txcopy[i] !== symbol[i]) copy_mismatches++;
    end

  // ----------------------------------------------------------------
  // Receive samples
  // ----------------------------------------------------------------
  // The sample at counter c belongs to the echo of TX symbol m, the one
  // holding c - L. It is the periodic echo when m - 1 and m were sent,
  // the first-symbol echo when only m was sent, the tail alone when only
  // m - 1 was sent, and silence otherwise. With noise on, the port's
  // quiet-line symbol (w mod 2K) div 2 of window w is added.
  logic [10:0] echo_index;
  logic        echo_current;
  logic [3:0]  sent_this;
  logic [3:0]  sent_last;
  longint      window_number;
  int          noise_symbol;

  assign echo_index    = 11'(counter[10:0] - 11'(echo_latency));
  assign echo_current  = counter[10:0] >= 11'(echo_latency);
  assign sent_this     = echo_current ? tx_now : tx_before;
  assign sent_last     = echo_current ? tx_before : tx_two_before;
  assign window_number = (sample_count + 64'(16 * noise_symbols * 2048) - 64'(echo_latency)) >>> 11;
  assign noise_symbol  = int'((window_number % longint'(2 * noise_symbols)) / 2);

  function automatic logic [13:0] receive_sample(input int k);
    int value;
    case ({sent_this[k], sent_last[k]})
      2'b11:   value = int'($signed(echo[k][standard][echo_index]));
      2'b10:   value = int'($signed(first_echo[k][standard][echo_index]));
      2'b01:   value = int'($signed(tail_echo[k][standard][echo_index]));
      default: value = 0;
    endcase
    if (noise_on) value += int'($signed(noise[k][noise_symbol][echo_index]));
    if (value > 8191)  value = 8191;
    if (value < -8191) value = -8191;
    return 14'(value);
  endfunction

  // window_start and window_change give the bench the sample count at
  // which the window on the outputs began and the last change before its
  // latest sample.
  logic        window_open;
  logic [10:0] window_next;
  logic [3:0]  window_ports;
  longint      window_start;
  longint      window_change;

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      window_open   <= 1'b0;
      window_next   <= '0;
      window_ports  <= '0;
      window_valid  <= '0;
      window_index  <= '0;
      window_sample <= '0;
      window_kept   <= 1'b0;
      window_start  <= 0;
      window_change <= 0;
    end else begin
      window_valid <= '0;
      if (running && phase && (window_open || counter[10:0] == active[10:0])) begin
        for (int k = 0; k < 4; k++) window_sample[k] <= receive_sample(k);
        window_change <= change_count;
        if (!window_open) begin
          window_ports <= active[18:15];
          window_valid <= active[18:15];
          window_kept  <= active[19] || !counter[11];
          window_index <= '0;
          window_next  <= 11'd1;
          window_open  <= 1'b1;
          window_start <= sample_count;
        end else begin
          window_valid <= window_ports;
          window_index <= window_next;
          window_next  <= window_next + 1'b1;
          window_open  <= window_next != 11'd2047;
        end
      end
    end

  // samples of a window that differ from the periodic echo
  always @(posedge sclk)
    if (running && phase && (window_open || counter[10:0] == active[10:0]))
      for (int k = 0; k < 4; k++)
        if ((window_open ? window_ports[k] : active[15 + k]) && sent_this[k] != sent_last[k] &&
            (sent_this[k] ? first_echo[k][standard][echo_index] : tail_echo[k][standard][echo_index]) !=
            echo[k][standard][echo_index])
          transient_samples++;

endmodule
