// ------------------------------------------------------------------
// top_rates_tb.sv - full-length rate measurements on the image
// ------------------------------------------------------------------
`timescale 1ps / 1ps

`define TOP_BENCH_OWN_SEQUENCE

module top_rates_tb;

  localparam int BOARD_DELAY = 800;

  // ================================================================
  // Run options
  // ================================================================
  string folder = "build/bench/engine/short";
  bit    full   = 1'b1;
  bit    all_ethernet = 1'b0;
  bit    bad    = 1'b0;
  bit    quick  = 1'b0;
  int    seed   = 1;

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("seed=%d", seed));
    bad   = $test$plusargs("bad");
    quick = $test$plusargs("quick");
    void'($urandom(seed));
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
      $fflush();
    end
  endfunction

  // One line per measured figure, passed or not.
  function automatic void figure(input bit ok, input string what);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", what);
    $fflush();
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rates bench failed");
    $finish;
  endtask

  // ================================================================
  // Board clocks
  // ================================================================
  localparam int OSC_HALF_PS = 18519;
  localparam int PHY_HALF_PS = 3999;

  logic osc_clk    = 1'b0;
  logic phy_clk125 = 1'b0;
  logic button_n   = 1'b0;

  always #(OSC_HALF_PS) osc_clk    = ~osc_clk;
  always #(PHY_HALF_PS) phy_clk125 = ~phy_clk125;

  // ================================================================
  // Image, front ends, SDRAM and host
  // ================================================================
  logic [7:0]  led;
  logic [2:0]  fe_rx_clk;
  logic [11:0] fe_rx_data;
  logic [11:0] fe_tx_data;
  logic [2:0]  fe_tx_clk;
  logic [2:0]  fe_reset_n;
  logic        rgmii_rxc;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n;
  logic [1:0]  p_ba, p_dqm;
  logic [12:0] p_a;
  wire  [15:0] dq_bus;

  pullup (phy_mdio);

  // The port opens no session for 200 ms after its reset, far beyond
  // what the bench simulates, so the bench ends that quiet time early.
  initial forever begin
    @(posedge dut.eth_tx_rst_n);
    repeat (4) @(posedge phy_clk125);
    force dut.eth_host.engine.quiet_count = '0;
    @(posedge phy_clk125);
    release dut.eth_host.engine.quiet_count;
  end

  selt_top dut (
    .osc_clk        (osc_clk),
    .button_n       (button_n),
    .led            (led),
    .fe_rx_clk      (fe_rx_clk),
    .fe_rx_data     (fe_rx_data),
    .fe_tx_data     (fe_tx_data),
    .fe_tx_clk      (fe_tx_clk),
    .fe_reset_n     (fe_reset_n),
    .phy_clk125     (phy_clk125),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .sdram_clk      (p_clk),
    .sdram_cke      (p_cke),
    .sdram_cs_n     (p_cs_n),
    .sdram_ras_n    (p_ras_n),
    .sdram_cas_n    (p_cas_n),
    .sdram_we_n     (p_we_n),
    .sdram_ba       (p_ba),
    .sdram_a        (p_a),
    .sdram_dqm      (p_dqm),
    .sdram_dq       (dq_bus)
  );

  top_fe_model #(.FE(0)) fe0 (
    .rx_clk (fe_rx_clk[0]), .rx_data (fe_rx_data[3:0]),
    .tx_clk (fe_tx_clk[0]), .tx_data (fe_tx_data[3:0])
  );

  top_fe_model #(.FE(1)) fe1 (
    .rx_clk (fe_rx_clk[1]), .rx_data (fe_rx_data[7:4]),
    .tx_clk (fe_tx_clk[1]), .tx_data (fe_tx_data[7:4])
  );

  top_fe_model #(.FE(2)) fe2 (
    .rx_clk (fe_rx_clk[2]), .rx_data (fe_rx_data[11:8]),
    .tx_clk (fe_tx_clk[2]), .tx_data (fe_tx_data[11:8])
  );

  logic        m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n;
  logic [1:0]  m_ba, m_dqm;
  logic [12:0] m_a;

  assign #(BOARD_DELAY) {m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} =
                        {p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n, p_ba, p_a, p_dqm};

  selt_sdram_model #(.T_BOARD(BOARD_DELAY)) sdram (
    .clk (m_clk), .cke (m_cke), .cs_n (m_cs_n), .ras_n (m_ras_n), .cas_n (m_cas_n), .we_n (m_we_n),
    .ba (m_ba), .a (m_a), .dqm (m_dqm), .dq (dq_bus)
  );

  top_host host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  `include "top_bench.svh"

  // ================================================================
  // Figures and offsets
  // ================================================================
  localparam real SAMPLE_RATE    = 35.328e6;
  localparam real BIT_RATE       = 494.592e6;
  localparam real CORE_RATE      = 54.0e6;
  localparam real OSC_RATE       = 27.0e6;
  localparam real PHY_RATE       = 125.0e6;
  localparam real LINE_RATE      = 1000.0e6;
  localparam real LANE_LOAD      = 98.1;
  localparam real HOST_SHARE     = 396.0e6;
  localparam real REPLY_PAYLOAD  = 957.0e6;
  localparam real PIN_TOLERANCE  = 2.0;
  localparam real LOAD_TOLERANCE = 0.1;
  localparam real TRACE_TOLERANCE = 0.2;
  localparam real REPLY_TOLERANCE = 0.1;
  localparam real BAD_PPM        = 100.0;

  // The front-end model scales its bit period by (1 + ppm 1e-6), so a
  // positive setting lowers its rates.
  real fe_ppm [3] = '{50.0, -50.0, 30.0};

  function automatic real fe_scale(input int f);
    return 1.0 / (1.0 + fe_ppm[f] * 1.0e-6) * (bad ? 1.0 + BAD_PPM * 1.0e-6 : 1.0);
  endfunction

  function automatic real osc_scale();
    return 1.0e12 / (2.0 * OSC_HALF_PS) / OSC_RATE * (bad ? 1.0 + BAD_PPM * 1.0e-6 : 1.0);
  endfunction

  function automatic real phy_scale();
    return 1.0e12 / (2.0 * PHY_HALF_PS) / PHY_RATE * (bad ? 1.0 + BAD_PPM * 1.0e-6 : 1.0);
  endfunction

  function automatic real ppm_of(input real measured, input real expected);
    return (measured / expected - 1.0) * 1.0e6;
  endfunction

  function automatic real absolute(input real x);
    return x < 0.0 ? -x : x;
  endfunction

  function automatic string signed_text(input real x, input int decimals);
    string text;
    case (decimals)
      0:       text = $sformatf("%.0f", x);
      2:       text = $sformatf("%.2f", x);
      default: text = $sformatf("%.3f", x);
    endcase
    return x < 0.0 ? text : {"+", text};
  endfunction

  // ================================================================
  // Window sizes
  // ================================================================
  int avg_log2_rates;
  int pin_samples;
  int kept_windows;
  int lane_periods;
  int reads_averaging;

  initial begin
    avg_log2_rates  = quick ? 4 : 6;
    pin_samples     = quick ? 2048 : 16384;
    kept_windows    = quick ? 8 : 32;
    lane_periods    = quick ? 8 : 48;
    reads_averaging = quick ? 8 : 24;
    void'($value$plusargs("rates_log2=%d", avg_log2_rates));
  end

  bit measuring = 1'b0;

  // ================================================================
  // Serial bit rate at the data pins
  // ================================================================
  // Meters 0 to 11 watch the TX data pins, 12 to 23 the RX data pins.
  // Each edge is placed on the bit grid by the running bit period, so
  // the bit count stays exact over any window.
  localparam real NOMINAL_BIT_PS = 1.0e12 / BIT_RATE;

  real    bit_first   [24];
  real    bit_last    [24];
  real    bit_period  [24];
  real    bit_worst   [24];
  longint bit_count   [24];
  bit     bit_started [24];

  function automatic void bit_edge(input int m);
    real    now = $realtime;
    real    steps;
    longint step;
    if (!measuring || bit_count[m] >= 64'(14 * pin_samples)) return;
    if (!bit_started[m]) begin
      bit_started[m] = 1'b1;
      bit_first[m]   = now;
      bit_last[m]    = now;
      bit_period[m]  = NOMINAL_BIT_PS;
      return;
    end
    steps = (now - bit_last[m]) / bit_period[m];
    step  = longint'($rtoi(steps + 0.5));
    if (step < 1) step = 1;
    if (absolute(steps - real'(step)) > bit_worst[m]) bit_worst[m] = absolute(steps - real'(step));
    bit_count[m] += step;
    bit_last[m]   = now;
    bit_period[m] = (now - bit_first[m]) / real'(bit_count[m]);
  endfunction

  for (genvar p = 0; p < 12; p++) begin : g_bit_meter
    always @(fe_tx_data[p]) bit_edge(p);
    always @(fe_rx_data[p]) bit_edge(12 + p);
  end

  // ================================================================
  // Event rates
  // ================================================================
  // Meters 0 to 2 count the TX clock pins, 3 to 14 the samples at each
  // port's window output, 15 to 26 the kept window starts at each
  // bridge write port.
  localparam int TX_CLOCK = 0;
  localparam int RX_SAMPLE = 3;
  localparam int KEPT = 15;
  localparam int METERS = 27;

  real    meter_first [METERS];
  real    meter_last  [METERS];
  longint meter_count [METERS];

  function automatic longint meter_target(input int m);
    return m < KEPT ? 64'(pin_samples) : 64'(kept_windows);
  endfunction

  function automatic void meter_event(input int m);
    if (!measuring || meter_count[m] >= meter_target(m)) return;
    if (meter_count[m] == 0) meter_first[m] = $realtime;
    meter_last[m] = $realtime;
    meter_count[m]++;
  endfunction

  function automatic real meter_rate(input int m);
    if (meter_count[m] < 2) return 0.0;
    return real'(meter_count[m] - 1) / ((meter_last[m] - meter_first[m]) * 1.0e-12);
  endfunction

  // Window starts and slot releases of each port while its kept meter
  // runs, from its first kept start to its last.
  int window_starts [12];
  int releases      [12];
  bit overrun_seen  [12];

  function automatic bit kept_open(input int p);
    return meter_count[KEPT + p] >= 1 && meter_count[KEPT + p] < meter_target(KEPT + p);
  endfunction

  for (genvar f = 0; f < 3; f++) begin : g_tx_clock
    always @(posedge fe_tx_clk[f]) meter_event(TX_CLOCK + f);
  end

  // window output and bridge write port (selt_top nets)
  for (genvar f = 0; f < 3; f++) begin : g_window_meter
    always @(posedge dut.fe_sclk[f])
      for (int k = 0; k < 4; k++)
        if (dut.window_valid[f][k]) begin
          meter_event(RX_SAMPLE + 4 * f + k);
          if (dut.window_index[f] == 0) begin
            if (dut.window_kept[f]) meter_event(KEPT + 4 * f + k);
            if (measuring && (kept_open(4 * f + k) ||
                              meter_count[KEPT + 4 * f + k] == meter_target(KEPT + 4 * f + k) &&
                              meter_last[KEPT + 4 * f + k] == $realtime))
              window_starts[4 * f + k]++;
          end
        end
  end

  // ================================================================
  // Lane load
  // ================================================================
  // A window opens at the start of a read of the lane's first port and
  // closes lane_periods reads of that port later, so every other read
  // lies wholly inside or outside it. Reads, releases and the overrun
  // flags come from the selt_top nets between the bridges and the lanes.
  longint lane_cycles  [4];
  longint lane_busy    [4];
  int     lane_reads   [4][3];
  int     lane_anchors [4];
  bit     lane_open    [4];
  bit     lane_done    [4];
  real    lane_first   [4];
  real    lane_last    [4];

  always @(posedge dut.core_clk) begin
    for (int p = 0; p < 12; p++)
      if (measuring && kept_open(p)) begin
        if (dut.lane_release[p % 4][p / 4]) releases[p]++;
        if (dut.bridge_overrun[p]) overrun_seen[p] = 1'b1;
      end
    if (measuring)
      for (int l = 0; l < 4; l++)
        if (!lane_done[l]) begin
          if (dut.lane_rd_en[l][0] && dut.lane_rd_addr[l] == 0) begin
            if (!lane_open[l]) begin
              lane_open[l]  = 1'b1;
              lane_first[l] = $realtime;
            end else begin
              lane_anchors[l]++;
              if (lane_anchors[l] == lane_periods) begin
                lane_done[l] = 1'b1;
                lane_last[l] = $realtime;
              end
            end
          end
          if (lane_open[l] && !lane_done[l]) begin
            lane_cycles[l]++;
            if (|dut.lane_rd_en[l]) lane_busy[l]++;
            for (int j = 0; j < 3; j++)
              if (dut.lane_rd_en[l][j] && dut.lane_rd_addr[l] == 0) lane_reads[l][j]++;
          end
        end
  end

  function automatic bit bridges_done();
    for (int m = KEPT; m < METERS; m++) if (meter_count[m] < meter_target(m)) return 1'b0;
    for (int l = 0; l < 4; l++) if (!lane_done[l]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit meters_done();
    for (int m = 0; m < 24; m++) if (bit_count[m] < 64'(14 * pin_samples)) return 1'b0;
    for (int m = 0; m < KEPT; m++) if (meter_count[m] < meter_target(m)) return 1'b0;
    return bridges_done();
  endfunction

  // The pin meters stay full after run A, so only the bridge and lane
  // meters start again for the noise run.
  function automatic void clear_bridge_meters();
    for (int m = KEPT; m < METERS; m++) meter_count[m] = 0;
    for (int p = 0; p < 12; p++) begin
      window_starts[p] = 0;
      releases[p]      = 0;
      overrun_seen[p]  = 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      lane_cycles[l]  = 0;
      lane_busy[l]    = 0;
      lane_anchors[l] = 0;
      lane_open[l]    = 1'b0;
      lane_done[l]    = 1'b0;
      for (int j = 0; j < 3; j++) lane_reads[l][j] = 0;
    end
  endfunction

  // ================================================================
  // TX words at the pins
  // ================================================================
  // Every bit is read at its centre, counted in bit times from the rising
  // edge of the TX clock, with the bit time of the last clock period.
  // Run A keeps the first 2048 words of each port while its meters run,
  // and the noise run counts every word from its START on.
  bit          tx_counting;
  real         tx_begin;
  real         tx_end;
  longint      tx_words     [12];
  longint      tx_nonzero   [12];
  int          tx_captured  [12];
  logic [13:0] tx_symbol    [12][2048];

  function automatic bit tx_listening(input int f);
    return tx_counting || measuring && tx_captured[4 * f] < 2048;
  endfunction

  function automatic void tx_word(input int p, input logic [13:0] word);
    if (tx_counting) begin
      tx_words[p]++;
      if (word !== 14'h0) tx_nonzero[p]++;
    end
    if (measuring && tx_captured[p] < 2048) begin
      tx_symbol[p][tx_captured[p]] = word;
      tx_captured[p]++;
    end
  endfunction

  for (genvar f = 0; f < 3; f++) begin : g_tx_word
    real clock_edge = -1.0;

    always @(posedge fe_tx_clk[f]) begin
      real         now;
      real         bit_time;
      logic [13:0] word [4];
      now        = $realtime;
      bit_time   = clock_edge < 0.0 ? NOMINAL_BIT_PS : (now - clock_edge) / 14.0;
      clock_edge = now;
      if (tx_listening(f)) begin
        for (int b = 0; b < 14; b++) begin
          #(now + (real'(b) + 0.5) * bit_time - $realtime);
          for (int k = 0; k < 4; k++) word[k][13 - b] = fe_tx_data[4 * f + k];
        end
        for (int k = 0; k < 4; k++) tx_word(4 * f + k, word[k]);
      end
    end
  end

  // ================================================================
  // SDRAM pins
  // ================================================================
  // Write words are sorted by the row of their bank: the trace ring
  // starts at row 0x100, the stored records lie below it. Every read
  // burst of these runs is a host block read, because the engine only
  // stores references.
  logic [12:0] open_row [4];
  bit          writing;
  bit          reading;
  longint      read_words;
  real         read_first;
  real         read_last;
  logic [1:0]  write_bank;
  longint      ring_words;
  longint      record_words;
  bit          ring_counting;
  real         burst_first;
  real         burst_last;
  longint      burst_first_words;
  longint      burst_last_words;
  int          ring_bursts;

  always @(posedge m_clk) begin
    logic [2:0] command;
    command = {m_ras_n, m_cas_n, m_we_n};
    if (!m_cs_n && command == 3'b011) open_row[m_ba] = m_a;
    if (!m_cs_n && command == 3'b100) begin
      writing    = 1'b1;
      write_bank = m_ba;
      if (ring_counting && open_row[m_ba] >= 13'h100) begin
        if (ring_bursts == 0) begin
          burst_first       = $realtime;
          burst_first_words = ring_words;
        end
        burst_last       = $realtime;
        burst_last_words = ring_words;
        ring_bursts++;
      end
    end else if (!m_cs_n && command == 3'b101) begin
      reading = 1'b1;
      if (read_first < 0.0) read_first = $realtime;
    end else if (!m_cs_n && (command == 3'b110 || command == 3'b010)) begin
      if (reading) read_last = $realtime;
      writing = 1'b0;
      reading = 1'b0;
    end
    if (reading) read_words++;
    if (writing && m_dqm == 2'b00) begin
      if (open_row[write_bank] >= 13'h100) begin
        if (ring_counting) ring_words++;
      end else begin
        record_words++;
      end
    end
  end

  // ================================================================
  // RGMII transmit pins
  // ================================================================
  // TX_EN is taken 2 ns after the rising TXC edge, as the PHY model does.
  localparam int MAX_FRAME_BYTES = 1526;

  bit     in_frame;
  real    frame_first;
  real    frame_last;
  longint frame_bytes;
  longint line_bytes;
  real    line_time;
  int     line_frames;
  int     max_frames;
  real    max_frame_time;

  always @(posedge rgmii_txc) begin
    #2000;
    if (rgmii_tx_ctl) begin
      if (!in_frame) begin
        frame_first = $realtime;
        frame_bytes = 0;
      end
      in_frame    = 1'b1;
      frame_bytes++;
      frame_last  = $realtime;
    end else if (in_frame) begin
      in_frame = 1'b0;
      if (frame_bytes > 1) begin
        line_bytes += frame_bytes - 1;
        line_time  += frame_last - frame_first;
        line_frames++;
        if (frame_bytes == MAX_FRAME_BYTES) begin
          max_frames++;
          max_frame_time += (frame_last - frame_first) / real'(frame_bytes - 1) * real'(frame_bytes);
        end
      end
    end
  end

  // ================================================================
  // Block reads
  // ================================================================
  // Each request carries three items of 256, 256 and 213 words, the
  // largest reply of the interface (1472 bytes of UDP payload).
  localparam int REQUEST_WORDS = 725;

  real    read_time     [5];
  longint read_bytes    [5];
  int     read_requests [5];
  int     read_failures [5];
  int     read_misses   [5];
  longint read_engine   [5];
  longint memory_words  [5];
  real    memory_time   [5];
  string  read_case     [5] = '{"with the trace, engine averaging", "with the trace, engine storing",
                               "without the trace, engine idle", "without the trace, engine storing",
                               "with the trace, engine averaging"};

  task automatic block_request(input logic [23:0] address, output real elapsed, output int failures,
                               output int misses, output longint engine_words, output longint memory,
                               output real memory_span);
    logic [7:0]  items [$];
    logic [7:0]  reply [$];
    logic [15:0] expected;
    logic [15:0] actual;
    bit          ok;
    real         start;
    longint      engine_before;
    longint      read_before;
    int          at = 10;
    int          offset = 0;

    for (int i = 0; i < 3; i++) begin
      logic [15:0] length = i < 2 ? 16'd256 : 16'd213;
      logic [31:0] item_address = 32'(address) + 32'(256 * i);
      items.push_back(8'h03);
      items.push_back(8'h00);
      items.push_back(length[15:8]);
      items.push_back(length[7:0]);
      for (int b = 3; b >= 0; b--) items.push_back(item_address[8 * b +: 8]);
      for (int b = 0; b < 4; b++) items.push_back(8'h00);
    end

    engine_before = record_words;
    read_before   = read_words;
    read_first    = -1.0;
    start = $realtime;
    host.transact(items, 3, reply, ok);
    elapsed      = $realtime - start;
    engine_words = record_words - engine_before;
    memory       = read_words - read_before;
    memory_span  = read_first < 0.0 ? 0.0 : read_last - read_first;

    failures = 0;
    misses   = 0;
    if (!ok || reply.size() < 10 + 3 * 4 + 2 * REQUEST_WORDS) begin
      failures = 3;
      return;
    end
    for (int i = 0; i < 3; i++) begin
      int length = {reply[at + 2], reply[at + 3]} / 2;
      if (reply[at + 1] != 8'h00 || length != (i < 2 ? 256 : 213)) failures++;
      for (int w = 0; w < length; w++) begin
        actual   = {reply[at + 4 + 2 * w], reply[at + 5 + 2 * w]};
        expected = sdram.peek(int'(address) + offset + w);
        if (bad && offset + w == 100) expected = ~expected;
        if (actual !== expected) misses++;
      end
      offset += length;
      at     += 4 + 2 * length;
    end
  endtask

  task automatic add_read(input int which, input real elapsed, input int failures, input int misses,
                          input longint engine_words, input longint memory, input real memory_span);
    read_time[which]     += elapsed;
    read_bytes[which]    += 2 * REQUEST_WORDS;
    read_requests[which] += 1;
    read_failures[which] += failures;
    read_misses[which]   += misses;
    read_engine[which]   += engine_words;
    memory_words[which]  += memory;
    memory_time[which]   += memory_span;
  endtask

  function automatic logic [23:0] record_address(input int i);
    return 24'((i % 12) * 3 * 8192 + ((i / 12) * REQUEST_WORDS) % (8192 - REQUEST_WORDS));
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read(SEQ_STATUS, status);
  endtask

  // Block reads while post-processing runs. A request counts only when
  // the status read after it still shows post-processing. The wait
  // covers every state before post-processing, the guard (8) included.
  task automatic reads_while_storing(input int which, input bit from_ring, inout int next);
    logic [31:0] status;
    real         elapsed;
    int          failures;
    int          misses;
    longint      engine_words;
    longint      memory;
    real         memory_span;
    int          waited = 0;

    do begin
      read_status(status);
      if (status[7:4] inside {4'd1, 4'd2, 4'd3, 4'd8}) #10_000_000;
      waited++;
    end while (status[7:4] inside {4'd1, 4'd2, 4'd3, 4'd8} && waited < 5000);
    while (status[7:4] inside {4'd4, 4'd5, 4'd6} && !status[1]) begin
      block_request(from_ring ? 24'(TRACE_RING) + 24'(next * REQUEST_WORDS) : record_address(next),
                    elapsed, failures, misses, engine_words, memory, memory_span);
      next++;
      read_status(status);
      if (status[7:4] inside {4'd4, 4'd5, 4'd6} && !status[1])
        add_read(which, elapsed, failures, misses, engine_words, memory, memory_span);
    end
  endtask

  // ================================================================
  // Trace through a run
  // ================================================================
  task automatic trace_check(input string run);
    logic [31:0] status;
    logic [31:0] words;
    logic [15:0] step_size;
    real         rate;
    real         expected;
    int          breaks = 0;
    int          first  = -1;
    longint      want;

    reg_write(TRACE_CONTROL, 32'h0);
    wait_register(TRACE_STATUS, 32'h2, 32'h2, 1000, "trace drained");
    ring_counting = 1'b0;
    reg_read(TRACE_STATUS, status);
    reg_read(TRACE_WORDS, words);
    progress($sformatf("%strace ended, TRACE_STATUS 0x%08x, TRACE_WORDS %0d", run, status, words));

    // status and count
    figure((status & 32'hFFFF_0004) == (bad ? 32'h0001_0000 : 32'h0),
           $sformatf("%strace status: GAP %0b, %0d words lost, expected GAP 0 and %0d lost", run,
                     status[2], status[31:16], bad ? 1 : 0));
    want = longint'(words) + (bad ? 1 : 0);
    figure(ring_words == want && words > 0,
           $sformatf("%strace words at the SDRAM pins: %0d written to the ring, TRACE_WORDS %0d, expected %s",
                     run, ring_words, words, bad ? "one more" : "equal"));

    // rate at the pins
    expected = 16.0 * (bad ? 2.0 * CORE_RATE : CORE_RATE) * osc_scale();
    rate = ring_bursts < 2 ? 0.0 :
           16.0 * real'(burst_last_words - burst_first_words) / ((burst_last - burst_first) * 1.0e-12);
    figure(absolute(rate / expected - 1.0) * 100.0 <= TRACE_TOLERANCE,
           $sformatf("%strace rate at the SDRAM pins: %.3f Mb/s over %0d bursts in %.3f ms, expected %.3f Mb/s (16 bits per core_clk cycle, 864 Mb/s at 54 MHz), deviation %s%%, tolerance %.1f%%",
                     run, rate / 1.0e6, ring_bursts - 1, (burst_last - burst_first) * 1.0e-9, expected / 1.0e6,
                     signed_text((rate / expected - 1.0) * 100.0, 3), TRACE_TOLERANCE));

    // tap 0 counts core cycles, so one word per cycle gives consecutive counts
    for (int k = 1; k < int'(words) && k < 16_252_928; k++) begin
      step_size = (bad && k == 1000) ? 16'd2 : 16'd1;
      if (sdram.peek(TRACE_RING + k) !== sdram.peek(TRACE_RING + k - 1) + step_size) begin
        breaks++;
        if (first < 0) first = k;
      end
    end
    figure(breaks == 0 && words > 0,
           $sformatf("%strace ring: %0d words of consecutive core cycle counts, one word per core_clk cycle, %0d breaks%s",
                     run, words, breaks, first < 0 ? "" : $sformatf(", first at word %0d", first)));
  endtask

  // ================================================================
  // Figures of the run
  // ================================================================
  task automatic report_pins();
    real rate;
    real expected;
    for (int p = 0; p < 12; p++)
      for (int side = 0; side < 2; side++) begin
        int m = 12 * side + p;
        expected = BIT_RATE * fe_scale(p / 4);
        rate = bit_count[m] == 0 ? 0.0 : real'(bit_count[m]) / ((bit_last[m] - bit_first[m]) * 1.0e-12);
        figure(bit_count[m] >= 64'(14 * pin_samples) && bit_worst[m] < 0.25 &&
               absolute(ppm_of(rate, expected)) <= PIN_TOLERANCE,
               $sformatf("port %0d %s bit rate at the pins: %.6f Mb/s over %0d bits, expected %.6f Mb/s (494.592 Mb/s at %s ppm), deviation %s ppm, tolerance %.0f ppm, worst edge %.3f bit from the grid",
                         p, side ? "RX" : "TX", rate / 1.0e6, bit_count[m], expected / 1.0e6, signed_text(fe_ppm[p / 4], 0),
                         signed_text(ppm_of(rate, expected), 2), PIN_TOLERANCE, bit_worst[m]));
      end
    for (int f = 0; f < 3; f++) begin
      expected = SAMPLE_RATE * fe_scale(f);
      rate = meter_rate(TX_CLOCK + f);
      figure(meter_count[TX_CLOCK + f] >= 64'(pin_samples) && absolute(ppm_of(rate, expected)) <= PIN_TOLERANCE,
             $sformatf("front end %0d TX sample clock at the pins: %.6f MS/s over %0d periods, expected %.6f MS/s (35.328 MS/s at %s ppm), deviation %s ppm, tolerance %.0f ppm",
                       f, rate / 1.0e6, meter_count[TX_CLOCK + f] - 1, expected / 1.0e6, signed_text(fe_ppm[f], 0),
                       signed_text(ppm_of(rate, expected), 2), PIN_TOLERANCE));
    end
    for (int p = 0; p < 12; p++) begin
      expected = SAMPLE_RATE * fe_scale(p / 4);
      rate = meter_rate(RX_SAMPLE + p);
      figure(meter_count[RX_SAMPLE + p] >= 64'(pin_samples) && absolute(ppm_of(rate, expected)) <= PIN_TOLERANCE,
             $sformatf("port %0d RX sample rate at the window output: %.6f MS/s over %0d samples, expected %.6f MS/s (35.328 MS/s at %s ppm), deviation %s ppm, tolerance %.0f ppm",
                       p, rate / 1.0e6, meter_count[RX_SAMPLE + p], expected / 1.0e6, signed_text(fe_ppm[p / 4], 0),
                       signed_text(ppm_of(rate, expected), 2), PIN_TOLERANCE));
    end
  endtask

  task automatic report_bridges(input string run);
    real rate;
    real expected;
    real span;
    int  want_releases;
    for (int p = 0; p < 12; p++) begin
      expected = SAMPLE_RATE * fe_scale(p / 4) / (bad ? 2048.0 : 4096.0);
      rate = meter_rate(KEPT + p);
      figure(meter_count[KEPT + p] >= 64'(kept_windows) && window_starts[p] == 2 * (kept_windows - 1) + 1 &&
             absolute(ppm_of(rate, expected)) <= PIN_TOLERANCE,
             $sformatf("%sport %0d kept-symbol rate at the bridge write port: %.4f symbols/s, %0d kept of %0d windows, period %.4f us, expected %.4f symbols/s (every second symbol, period %.4f us), deviation %s ppm, tolerance %.0f ppm",
                       run, p, rate, meter_count[KEPT + p], window_starts[p], rate == 0.0 ? 0.0 : 1.0e6 / rate,
                       expected, 1.0e6 / expected, signed_text(ppm_of(rate, expected), 2), PIN_TOLERANCE));
    end
    for (int p = 0; p < 12; p++) begin
      span = (meter_last[KEPT + p] - meter_first[KEPT + p]) * 1.0e-12;
      want_releases = (kept_windows - 1) * (bad ? 2 : 1);
      figure(meter_count[KEPT + p] >= 64'(kept_windows) && releases[p] >= want_releases - 1 &&
             releases[p] <= want_releases + 1 && !overrun_seen[p],
             $sformatf("%sport %0d slot releases at the bridge read port: %0d in %.3f ms (%.4f slots/s), expected %0d within 1, overrun %0d",
                       run, p, releases[p], span * 1.0e3, span == 0.0 ? 0.0 : real'(releases[p]) / span,
                       want_releases, overrun_seen[p]));
    end
  endtask

  task automatic report_lanes(input string run);
    real core;
    real expected_core;
    real load;
    real expected;
    real period;
    expected_core = CORE_RATE * osc_scale();
    core = lane_done[0] ? real'(lane_cycles[0]) / ((lane_last[0] - lane_first[0]) * 1.0e-12) : 0.0;
    if (run == "")
      figure(lane_done[0] && absolute(ppm_of(core, expected_core)) <= PIN_TOLERANCE,
             $sformatf("core_clk at the lanes: %.6f MHz over %0d cycles, expected %.6f MHz (54 MHz from the %.3f ns oscillator), deviation %s ppm, tolerance %.0f ppm",
                       core / 1.0e6, lane_cycles[0], expected_core / 1.0e6, 2.0 * OSC_HALF_PS / 1000.0,
                       signed_text(ppm_of(core, expected_core), 2), PIN_TOLERANCE));
    for (int l = 0; l < 4; l++) begin
      expected = 0.0;
      for (int f = 0; f < 3; f++)
        expected += 2048.0 * SAMPLE_RATE * fe_scale(f) / (bad ? 2048.0 : 4096.0);
      expected = 100.0 * expected / (CORE_RATE * osc_scale());
      load     = lane_cycles[l] == 0 ? 0.0 : 100.0 * real'(lane_busy[l]) / real'(lane_cycles[l]);
      period   = real'(lane_cycles[l]) / real'(lane_periods);
      figure(lane_done[l] && absolute(load - expected) <= LOAD_TOLERANCE,
             $sformatf("%slane %0d load: %.3f%%, %0d busy of %0d core cycles over %0d kept periods of %.1f cycles, reads of ports %0d, %0d, %0d: %0d, %0d, %0d, expected %.3f%% (specification %.1f%%, 6144 of 6260.9 cycles), tolerance %.1f points",
                       run, l, load, lane_busy[l], lane_cycles[l], lane_periods, period, l, l + 4, l + 8,
                       lane_reads[l][0], lane_reads[l][1], lane_reads[l][2], expected, LANE_LOAD,
                       LOAD_TOLERANCE));
    end
  endtask

  // The words of run A show that the decoder reads the test symbol, so
  // the zero words of the noise run are read on the same bit grid.
  task automatic report_tx_words();
    logic [13:0] want [2048];
    string       name;
    int          rotation;
    int          nonzero;
    want = bad ? other_symbol : symbol;
    name = bad ? "negated test symbol" : "test symbol";
    for (int p = 0; p < 12; p++) begin
      rotation = -1;
      nonzero  = 0;
      for (int i = 0; i < tx_captured[p]; i++) nonzero += int'(tx_symbol[p][i] !== 14'h0);
      for (int offset = 0; offset < 2048 && tx_captured[p] == 2048 && rotation < 0; offset++) begin
        bit same = 1'b1;
        for (int i = 0; i < 2048 && same; i++) same = tx_symbol[p][i] === want[(offset + i) % 2048];
        if (same) rotation = offset;
      end
      figure(rotation >= 0,
             $sformatf("port %0d TX words at the pins in run A: %0d words read at the bit centres, %0d nonzero, %s, expected one period of the %s",
                       p, tx_captured[p], nonzero,
                       rotation < 0 ? "no rotation of it" : $sformatf("the symbol from sample %0d on", rotation),
                       name));
    end
  endtask

  task automatic report_silence();
    real    span = (tx_end - tx_begin) * 1.0e-12;
    real    expected;
    longint words;
    longint nonzero;
    string  ports;
    for (int f = 0; f < 3; f++) begin
      words   = 0;
      nonzero = 0;
      ports   = "";
      for (int p = 4 * f; p < 4 * f + 4; p++) begin
        words   += tx_words[p];
        nonzero += tx_nonzero[p];
        ports    = p == 4 * f ? $sformatf("%0d", tx_nonzero[p]) : $sformatf("%s, %0d", ports, tx_nonzero[p]);
      end
      expected = 4.0 * SAMPLE_RATE * fe_scale(f) * span;
      figure(nonzero == (bad ? 1 : 0) && absolute(real'(words) - expected) <= 8.0,
             $sformatf("noise run, front end %0d TX words at the pins: %0d nonzero of %0d words (ports %0d to %0d: %s) over %.3f ms from the START write until DONE was read, expected %0d nonzero (every transmitter silent) of %.0f words (4 ports at 35.328 MS/s at %s ppm) within 8",
                       f, nonzero, words, 4 * f, 4 * f + 3, ports, span * 1.0e3, bad ? 1 : 0, expected,
                       signed_text(fe_ppm[f], 0)));
    end
  endtask

  task automatic report_host();
    real rate;
    real expected;

    expected = LINE_RATE * phy_scale();
    rate = line_time == 0.0 ? 0.0 : 8.0 * real'(line_bytes) / (line_time * 1.0e-12);
    figure(line_frames > 0 && absolute(ppm_of(rate, expected)) <= PIN_TOLERANCE,
           $sformatf("RGMII line rate at the TX pins: %.4f Mb/s over %0d frames, expected %.4f Mb/s (1000 Mb/s from the %.3f ns PHY reference), deviation %s ppm, tolerance %.0f ppm",
                     rate / 1.0e6, line_frames, expected / 1.0e6, 2.0 * PHY_HALF_PS / 1000.0, signed_text(ppm_of(rate, expected), 2),
                     PIN_TOLERANCE));

    // 1472 payload bytes in a frame of 1526 bytes and the 12-byte gap
    expected = 1472.0 / 1538.0 * LINE_RATE * phy_scale() * (bad ? 1.01 : 1.0);
    rate = max_frames == 0 ? 0.0 : 8.0 * 1472.0 * real'(max_frames) /
                                   ((max_frame_time + real'(max_frames) * 12.0 * 8000.0 / phy_scale()) * 1.0e-12);
    figure(max_frames > 0 && absolute(rate / expected - 1.0) * 100.0 <= REPLY_TOLERANCE,
           $sformatf("reply payload at line rate: %.3f Mb/s in %0d replies of 1472 bytes, expected %.3f Mb/s (specification 957 Mb/s at 1000 Mb/s), deviation %s%%, tolerance %.1f%%",
                     rate / 1.0e6, max_frames, expected / 1.0e6, signed_text((rate / expected - 1.0) * 100.0, 3), REPLY_TOLERANCE));

    for (int c = 0; c < 4; c++) report_reads(c, "");
  endtask

  task automatic report_reads(input int c, input string run);
    real rate;
    real engine;
    real floor_rate = bad ? REPLY_PAYLOAD : HOST_SHARE;

    rate   = read_time[c] == 0.0 ? 0.0 : 8.0 * real'(read_bytes[c]) / (read_time[c] * 1.0e-12);
    engine = read_time[c] == 0.0 ? 0.0 : 16.0 * real'(read_engine[c]) / (read_time[c] * 1.0e-12);
    figure(read_requests[c] > 0 && rate >= floor_rate && rate <= REPLY_PAYLOAD,
           $sformatf("%sblock read payload %s: %.1f Mb/s, %0d bytes in %0d requests of %0d words over %.3f ms, engine writes %.1f Mb/s at the SDRAM pins, expected %.0f to %.0f Mb/s (host share with the trace to reply payload at line rate)",
                     run, read_case[c], rate / 1.0e6, read_bytes[c], read_requests[c], REQUEST_WORDS,
                     read_time[c] * 1.0e-9, engine / 1.0e6, floor_rate / 1.0e6, REPLY_PAYLOAD / 1.0e6));
    rate = memory_time[c] == 0.0 ? 0.0 : 16.0 * real'(memory_words[c]) / (memory_time[c] * 1.0e-12);
    figure(read_requests[c] > 0 && memory_words[c] == 64'(read_requests[c] * REQUEST_WORDS) &&
           rate >= (bad ? 2.0 * LINE_RATE : HOST_SHARE),
           $sformatf("%shost reads at the SDRAM pins %s: %.1f Mb/s, %0d words in %.3f ms from the first read command to the last burst end of each request, expected at least %.0f Mb/s (host share with the trace and the engine streaming)",
                     run, read_case[c], rate / 1.0e6, memory_words[c], memory_time[c] * 1.0e-9,
                     (bad ? 2.0 * LINE_RATE : HOST_SHARE) / 1.0e6));
    check(read_failures[c] == 0 && read_misses[c] == 0,
          $sformatf("%sblock reads %s: %0d failed items, %0d words differ from the SDRAM", run, read_case[c],
                    read_failures[c], read_misses[c]));
  endtask

  // ================================================================
  // Main sequence
  // ================================================================
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    bit          ok;
    real         elapsed;
    int          failures;
    int          misses;
    longint      engine_words;
    longint      memory;
    real         memory_span;
    int          next = 0;
    int          limit_us;

    #10;
    read_settings();
    fe0.echo_delay = round_trip_value - 4;
    fe1.echo_delay = round_trip_value - 4;
    fe2.echo_delay = round_trip_value - 4;
    fe0.ppm = fe_ppm[0];
    fe1.ppm = fe_ppm[1];
    fe2.ppm = fe_ppm[2];
    select_echo("open");
    $display("rates bench: n = %0d, front ends at %s, %s and %s ppm, %0d samples at the pins, %0d kept windows, %0d lane periods%s",
             avg_log2_rates, signed_text(fe_ppm[0], 0), signed_text(fe_ppm[1], 0), signed_text(fe_ppm[2], 0), pin_samples, kept_windows, lane_periods,
             bad ? ", wrong expected figures" : "");

    // bring-up
    #1_000_000;
    button_n = 1'b1;
    wait (phy_reset_n);
    #20_000_000;
    progress("board out of reset");
    host.resolve(ok);
    check(ok, "ARP answered");
    reg_read(ID, value);
    check(value == 32'h5345_4C54, $sformatf("ID reads 0x%08x", value));
    wait_register(CLOCK_STATUS, 32'h7F, 32'h7F, 20_000, "board PLL locked, front ends present and ready");
    progress("front ends ready");
    configure();
    reg_write(AVG_LOG2, 32'(avg_log2_rates));
    load_symbol(symbol, "test symbol");
    progress("test symbol loaded");

    // Run A: open references of all ports at n, traced throughout
    ring_counting = 1'b1;
    trace_begin();
    start_run(1'b1, 0, 12'hFFF);
    wait_register(SEQ_STATUS, 32'hF0, 32'h20, 20_000, "run A averaging");
    #250_000_000;
    measuring = 1'b1;
    progress("meters armed");

    for (int i = 0; i < reads_averaging; i++) begin
      block_request(24'(TRACE_RING) + 24'(next * REQUEST_WORDS), elapsed, failures, misses, engine_words, memory,
                    memory_span);
      next++;
      add_read(0, elapsed, failures, misses, engine_words, memory, memory_span);
    end
    progress("block reads with the trace during averaging done");

    limit_us = ((1 << avg_log2_rates) + 8) * 116;
    for (int waited = 0; !meters_done() && waited < limit_us; waited += 10) #10_000_000;
    measuring = 1'b0;
    progress(meters_done() ? "meters complete" : "meters not complete when averaging ended");
    report_pins();
    report_bridges("");
    report_lanes("");
    report_tx_words();

    reads_while_storing(1, 1'b1, next);
    finish_run("run A, open references");
    trace_check("");

    // without the trace
    for (int i = 0; i < reads_averaging; i++) begin
      block_request(record_address(i), elapsed, failures, misses, engine_words, memory, memory_span);
      add_read(2, elapsed, failures, misses, engine_words, memory, memory_span);
    end

    // Run B: short references at n = 1, untraced
    reg_write(AVG_LOG2, 32'd1);
    start_run(1'b1, 1, 12'hFFF);
    next = 0;
    reads_while_storing(3, 1'b0, next);
    finish_run("run B, short references");

    report_host();

    // Noise run: every port at the default shift, n and SETTLE of run A, traced
    reg_write(AVG_LOG2, 32'(avg_log2_rates));
    reg_read(NOISE_SHIFT, value);
    check(value == 32'd2, $sformatf("NOISE_SHIFT reads %0d, default 2 expected", value));
    wait_register(SEQ_STATUS, 32'h4, 32'h4, 5000, "transmitters stopped before the noise run");
    clear_bridge_meters();
    ring_words    = 0;
    ring_bursts   = 0;
    ring_counting = 1'b1;
    trace_begin();
    reg_write(PORT_MASK, 32'hFFF);
    tx_begin    = $realtime;
    tx_counting = 1'b1;
    reg_write(SEQ_CONTROL, 32'h21);
    wait_register(SEQ_STATUS, 32'hF1, 32'h81, 5000, "noise run: transient guard");
    wait_register(SEQ_STATUS, 32'hF0, 32'h20, 20_000, "noise run averaging");
    #250_000_000;
    measuring = 1'b1;
    progress("noise run meters armed");

    next = 0;
    for (int i = 0; i < reads_averaging; i++) begin
      block_request(24'(TRACE_RING) + 24'(next * REQUEST_WORDS), elapsed, failures, misses, engine_words, memory,
                    memory_span);
      next++;
      add_read(4, elapsed, failures, misses, engine_words, memory, memory_span);
    end
    read_status(status);
    check(status[7:4] == 4'd2, $sformatf("noise run: block reads end while the averagers run, SEQ_STATUS 0x%08x", status));

    for (int waited = 0; !bridges_done() && waited < limit_us; waited += 10) #10_000_000;
    measuring = 1'b0;
    progress(bridges_done() ? "noise run meters complete" : "noise run meters not complete when averaging ended");
    finish_run("noise run, every port");
    tx_counting = 1'b0;
    tx_end      = $realtime;
    for (int p = 0; p < 12; p++)
      check_flags(p, FLAG_NOISE_RECORD, FLAG_NOISE_RECORD | FLAG_LOST | FLAG_ABORTED | FLAG_POST_ERROR,
                  "noise run, every port");

    report_bridges("noise run, ");
    report_lanes("noise run, ");
    report_silence();
    trace_check("noise run, ");
    report_reads(4, "noise run, ");
    closing();
  end

endmodule
