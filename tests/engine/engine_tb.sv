// ------------------------------------------------------------------
// engine_tb.sv - engine bench against the bit-exact model
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module engine_tb #(
  parameter int GUARD_PROTOTYPE = 32768,
  parameter int GUARD_SILICON   = 32768
);

  localparam int MEM_HALF    = 4630;
  localparam int PHASE       = 6656;
  localparam int BOARD_DELAY = 800;
  localparam real SCLK_PS    = 1.0e12 / 70.656e6;

  // ================================================================
  // Run options
  // ================================================================
  string folder   = "build/bench/engine/vectors";
  string dump     = "";
  string cases    = "main";
  bit    silicon  = 1'b0;
  bit    bad      = 1'b0;
  int    seed     = 1;

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("dump=%s", dump));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    silicon = $test$plusargs("silicon");
    bad     = $test$plusargs("bad");
    void'($urandom(seed));
  end

  // ================================================================
  // Checks
  // ================================================================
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

  // ================================================================
  // Clocks
  // ================================================================
  logic       core_clk      = 1'b0;
  logic       mem_clk       = 1'b0;
  logic       sdram_pll_clk = 1'b0;
  logic [2:0] fe_sclk       = '0;

  // front-end offsets and drift in ppm, a clock can be stopped or tied
  // to front end 0 so that all windows end together
  real ppm_offset [3] = '{35.0, -20.0, 55.0};
  real ppm_drift  [3] = '{15.0, 25.0, 10.0};
  bit  clock_on   [3] = '{1'b1, 1'b1, 1'b1};
  bit  clocks_tied    = 1'b0;

  initial begin
    #1;
    forever #(silicon ? 4630 : 9259) core_clk = ~core_clk;
  end

  always #(MEM_HALF) mem_clk = ~mem_clk;

  initial begin
    #(PHASE);
    forever #(MEM_HALF) sdram_pll_clk = ~sdram_pll_clk;
  end

  for (genvar f = 0; f < 3; f++) begin : g_sclk
    initial begin
      real half;
      #(1000 * (f + 1));
      forever begin
        if (clocks_tied && f != 0) begin
          @(fe_sclk[0]);
          fe_sclk[f] = fe_sclk[0];
        end else begin
          half = SCLK_PS / 2.0 * (1.0 - 1.0e-6 * (ppm_offset[f] +
                 ppm_drift[f] * $sin(6.2831853 * $realtime / 7.0e8 + f)));
          #(half);
          if (clock_on[f]) fe_sclk[f] = ~fe_sclk[f];
        end
      end
    end
  end

  // ================================================================
  // Resets
  // ================================================================
  // Domains: 0 core, 1 memory, 2 host bus, 3 to 5 front ends. A domain is
  // reset by the RESET register (16 core cycles) or by the bench.
  logic       por_n = 1'b0;
  logic [5:0] forced = '0;
  logic [5:0] request;
  logic [5:0] stretching;
  logic [4:0] remaining [6];
  logic [5:0] source_n;
  logic       core_rst_n;
  logic       mem_rst_n;
  logic       host_rst_n;
  logic [2:0] link_rst_n;
  logic [5:0] domain_in_reset;
  logic       soft_reset_core;
  logic       soft_reset_mem;
  logic       soft_reset_eth;
  logic [2:0] soft_reset_fe;
  logic [2:0] fe_hold;
  logic [2:0] fe_hold_used;
  logic       mem_rst_seen_n;

  assign request = {soft_reset_fe, soft_reset_eth, soft_reset_mem, soft_reset_core};

  for (genvar d = 0; d < 6; d++) begin : g_stretch
    always_ff @(posedge core_clk or negedge por_n)
      if (!por_n) begin
        remaining[d]  <= '0;
        stretching[d] <= 1'b0;
      end else if (request[d]) begin
        remaining[d]  <= 5'd16;
        stretching[d] <= 1'b1;
      end else if (remaining[d] != '0) begin
        remaining[d]  <= remaining[d] - 1'b1;
      end else begin
        stretching[d] <= 1'b0;
      end
  end

  always_ff @(posedge core_clk or negedge por_n)
    if (!por_n) source_n <= '0;
    else        source_n <= ~(stretching | forced | {fe_hold_used, 3'b000});

  selt_reset_sync core_sync (.clk(core_clk), .rst_in_n(source_n[0]), .rst_out_n(core_rst_n));
  selt_reset_sync mem_sync  (.clk(mem_clk),  .rst_in_n(source_n[1]), .rst_out_n(mem_rst_n));
  selt_reset_sync host_sync (.clk(core_clk), .rst_in_n(source_n[2]), .rst_out_n(host_rst_n));
  selt_sync mem_seen_sync (.clk(core_clk), .rst_n(por_n), .d(mem_rst_n), .q(mem_rst_seen_n));

  assign link_rst_n      = source_n[5:3];
  assign domain_in_reset = {~source_n[5:3], !host_rst_n, !mem_rst_seen_n, !core_rst_n};

  // ================================================================
  // Front-end link stand-ins
  // ================================================================
  logic [10:0]      cfg_round_trip;
  logic [3:0]       cfg_tx_enable [3];
  logic [3:0]       cfg_rx_enable [3];
  logic [2:0]       cfg_update;
  logic [2:0]       link_ready;
  logic [2:0]       settings_current;
  logic [15:0]      link_status [3];
  logic [2:0]       link_trained;
  logic [2:0]       txcopy_wr_en;
  logic [10:0]      txcopy_addr;
  logic [13:0]      txcopy_data;
  logic [2:0]       txcopy_refill_req;
  logic [2:0]       txcopy_accept;
  logic [2:0]       fe_sclk_rst_n;
  logic [3:0]       window_valid  [3];
  logic [10:0]      window_index  [3];
  logic [3:0][13:0] window_sample [3];
  logic [2:0]       window_kept;

  engine_link #(.FE(0)) link0 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .link_rst_n (link_rst_n[0]),
    .cfg_round_trip (cfg_round_trip), .cfg_tx_enable (cfg_tx_enable[0]), .cfg_rx_enable (cfg_rx_enable[0]),
    .cfg_silicon_mode (silicon), .cfg_update (cfg_update[0]), .link_ready (link_ready[0]),
    .settings_current (settings_current[0]),
    .link_status (link_status[0]), .txcopy_wr_en (txcopy_wr_en[0]), .txcopy_addr (txcopy_addr),
    .txcopy_data (txcopy_data), .txcopy_refill_req (txcopy_refill_req[0]), .txcopy_accept (txcopy_accept[0]),
    .sclk (fe_sclk[0]), .sclk_rst_n (fe_sclk_rst_n[0]), .window_valid (window_valid[0]),
    .window_index (window_index[0]), .window_sample (window_sample[0]), .window_kept (window_kept[0])
  );

  engine_link #(.FE(1)) link1 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .link_rst_n (link_rst_n[1]),
    .cfg_round_trip (cfg_round_trip), .cfg_tx_enable (cfg_tx_enable[1]), .cfg_rx_enable (cfg_rx_enable[1]),
    .cfg_silicon_mode (silicon), .cfg_update (cfg_update[1]), .link_ready (link_ready[1]),
    .settings_current (settings_current[1]),
    .link_status (link_status[1]), .txcopy_wr_en (txcopy_wr_en[1]), .txcopy_addr (txcopy_addr),
    .txcopy_data (txcopy_data), .txcopy_refill_req (txcopy_refill_req[1]), .txcopy_accept (txcopy_accept[1]),
    .sclk (fe_sclk[1]), .sclk_rst_n (fe_sclk_rst_n[1]), .window_valid (window_valid[1]),
    .window_index (window_index[1]), .window_sample (window_sample[1]), .window_kept (window_kept[1])
  );

  engine_link #(.FE(2)) link2 (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .link_rst_n (link_rst_n[2]),
    .cfg_round_trip (cfg_round_trip), .cfg_tx_enable (cfg_tx_enable[2]), .cfg_rx_enable (cfg_rx_enable[2]),
    .cfg_silicon_mode (silicon), .cfg_update (cfg_update[2]), .link_ready (link_ready[2]),
    .settings_current (settings_current[2]),
    .link_status (link_status[2]), .txcopy_wr_en (txcopy_wr_en[2]), .txcopy_addr (txcopy_addr),
    .txcopy_data (txcopy_data), .txcopy_refill_req (txcopy_refill_req[2]), .txcopy_accept (txcopy_accept[2]),
    .sclk (fe_sclk[2]), .sclk_rst_n (fe_sclk_rst_n[2]), .window_valid (window_valid[2]),
    .window_index (window_index[2]), .window_sample (window_sample[2]), .window_kept (window_kept[2])
  );

  for (genvar f = 0; f < 3; f++) begin : g_trained
    assign link_trained[f] = &link_status[f][2:0];
  end

  // ================================================================
  // Speed bridges
  // ================================================================
  logic [15:0] core_time;
  logic [11:0] slot_ready;
  logic [15:0] slot_stamp [12];
  logic [2:0]  lane_rd_en [4];
  logic [10:0] lane_rd_addr [4];
  logic [15:0] bridge_rd_data [12];
  logic [2:0]  lane_release [4];
  logic [11:0] bridge_overrun;
  logic [11:0] bridge_abort;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_time <= '0;
    else             core_time <= core_time + 1'b1;

  for (genvar p = 0; p < 12; p++) begin : g_bridge
    selt_bridge bridge (
      .wr_clk       (fe_sclk[p / 4]),
      .wr_rst_n     (fe_sclk_rst_n[p / 4]),
      .wr_valid     (window_valid[p / 4][p % 4]),
      .wr_index     (window_index[p / 4]),
      .wr_sample    (window_sample[p / 4][p % 4]),
      .wr_kept      (window_kept[p / 4]),
      .rd_clk       (core_clk),
      .rd_rst_n     (core_rst_n),
      .core_time    (core_time),
      .slot_ready   (slot_ready[p]),
      .slot_stamp   (slot_stamp[p]),
      .rd_en        (lane_rd_en[p % 4][p / 4]),
      .rd_addr      (lane_rd_addr[p % 4]),
      .rd_data      (bridge_rd_data[p]),
      .slot_release (lane_release[p % 4][p / 4]),
      .overrun      (bridge_overrun[p]),
      .slot_abort   (bridge_abort[p])
    );
  end

  // ================================================================
  // Echo transform lanes
  // ================================================================
  logic [11:0] port_flagged;
  logic [3:0]  tone_valid;
  logic [3:0]  tone_port  [4];
  logic [9:0]  tone_index [4];
  logic [17:0] tone_i     [4];
  logic [17:0] tone_q     [4];
  logic [34:0] tone_power [4];
  logic [3:0]  tone_first;
  logic [3:0]  tone_last;
  logic [3:0]  tone_overflow;
  logic [2:0]  lane_overflow [4];
  logic [11:0] port_overflow;
  logic [1:0]  noise_shift;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    selt_echo_lane #(.LANE(l)) lane (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .slot_ready     ({slot_ready[l + 8], slot_ready[l + 4], slot_ready[l]}),
      .slot_stamp     ({slot_stamp[l + 8], slot_stamp[l + 4], slot_stamp[l]}),
      .rd_en          (lane_rd_en[l]),
      .rd_addr        (lane_rd_addr[l]),
      .rd_data        ({bridge_rd_data[l + 8], bridge_rd_data[l + 4], bridge_rd_data[l]}),
      .slot_release   (lane_release[l]),
      .port_flagged   ({port_flagged[l + 8], port_flagged[l + 4], port_flagged[l]}),
      .noise_shift    (noise_shift),
      .tone_valid     (tone_valid[l]),
      .tone_port      (tone_port[l]),
      .tone_index     (tone_index[l]),
      .tone_i         (tone_i[l]),
      .tone_q         (tone_q[l]),
      .tone_power     (tone_power[l]),
      .tone_first     (tone_first[l]),
      .tone_last      (tone_last[l]),
      .tone_overflow  (tone_overflow[l]),
      .lane_overflow  (lane_overflow[l])
    );

    assign port_overflow[l]     = lane_overflow[l][0];
    assign port_overflow[l + 4] = lane_overflow[l][1];
    assign port_overflow[l + 8] = lane_overflow[l][2];
  end

  // ================================================================
  // Averagers
  // ================================================================
  logic [11:0] avg_start;
  logic [11:0] avg_abort;
  logic [7:0]  avg_settle;
  logic [4:0]  avg_log2;
  logic        avg_mode;
  logic [11:0] avg_busy;
  logic [11:0] avg_done;
  logic [11:0] avg_overflow;
  logic [11:0] avg_lane_overflow;
  logic [4:0]  avg_log2_used [12];
  logic [11:0] avg_rd_en;
  logic [9:0]  avg_rd_tone;
  logic [11:0] avg_rd_valid;
  logic [71:0] avg_rd_data [12];

  for (genvar p = 0; p < 12; p++) begin : g_averager
    selt_averager #(.PORT(p)) averager (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .tone_valid    (tone_valid[p % 4]),
      .tone_port     (tone_port[p % 4]),
      .tone_index    (tone_index[p % 4]),
      .tone_i        (tone_i[p % 4]),
      .tone_q        (tone_q[p % 4]),
      .tone_power    (tone_power[p % 4]),
      .tone_first    (tone_first[p % 4]),
      .tone_last     (tone_last[p % 4]),
      .tone_overflow (tone_overflow[p % 4]),
      .avg_start     (avg_start[p]),
      .avg_mode      (avg_mode),
      .avg_settle    (avg_settle),
      .avg_log2      (avg_log2),
      .avg_abort     (avg_abort[p]),
      .avg_busy      (avg_busy[p]),
      .avg_done      (avg_done[p]),
      .avg_overflow  (avg_overflow[p]),
      .avg_lane_overflow (avg_lane_overflow[p]),
      .avg_log2_used (avg_log2_used[p]),
      .rd_en         (avg_rd_en[p]),
      .rd_tone       (avg_rd_tone),
      .rd_valid      (avg_rd_valid[p]),
      .rd_data       (avg_rd_data[p])
    );
  end

  // ================================================================
  // Memory system and SDRAM
  // ================================================================
  logic        engine_req_valid;
  logic        engine_req_ready;
  logic        engine_req_write;
  logic [23:0] engine_req_addr;
  logic [8:0]  engine_req_len;
  logic        engine_wr_valid;
  logic        engine_wr_ready;
  logic [15:0] engine_wr_data;
  logic        engine_rd_valid;
  logic        engine_rd_ready;
  logic [15:0] engine_rd_data;
  logic        engine_abort;
  logic        engine_writes_idle;

  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic [23:0] host_req_addr  = '0;
  logic [8:0]  host_req_len   = '0;
  logic        host_rd_valid;
  logic        host_rd_ready  = 1'b0;
  logic [15:0] host_rd_data;
  logic        host_abort;
  logic        host_wr_ready;

  logic        p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n;
  logic [1:0]  p_ba, p_dqm;
  logic [12:0] p_a;
  wire  [15:0] dq_bus;

  selt_mem_system #(.INIT_CYCLES(300)) memory (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_clk         (core_clk),
    .host_rst_n       (host_rst_n),
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_rst_n),
    .sdram_pll_clk    (sdram_pll_clk),
    .engine_req_valid (engine_req_valid),
    .engine_req_ready (engine_req_ready),
    .engine_req_write (engine_req_write),
    .engine_req_addr  (engine_req_addr),
    .engine_req_len   (engine_req_len),
    .engine_wr_valid  (engine_wr_valid),
    .engine_wr_ready  (engine_wr_ready),
    .engine_wr_data   (engine_wr_data),
    .engine_rd_valid  (engine_rd_valid),
    .engine_rd_ready  (engine_rd_ready),
    .engine_rd_data   (engine_rd_data),
    .engine_abort     (engine_abort),
    .engine_writes_idle (engine_writes_idle),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (1'b0),
    .host_req_addr    (host_req_addr),
    .host_req_len     (host_req_len),
    .host_wr_valid    (1'b0),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (16'd0),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_abort       (host_abort),
    .trace_valid      (1'b0),
    .trace_data       (16'd0),
    .trace_ready      (),
    .sdram_clk        (p_clk),
    .sdram_cke        (p_cke),
    .sdram_cs_n       (p_cs_n),
    .sdram_ras_n      (p_ras_n),
    .sdram_cas_n      (p_cas_n),
    .sdram_we_n       (p_we_n),
    .sdram_ba         (p_ba),
    .sdram_a          (p_a),
    .sdram_dqm        (p_dqm),
    .sdram_dq         (dq_bus)
  );

  logic        m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n;
  logic [1:0]  m_ba, m_dqm;
  logic [12:0] m_a;

  assign #(BOARD_DELAY) {m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} =
                        {p_clk, p_cke, p_cs_n, p_ras_n, p_cas_n, p_we_n, p_ba, p_a, p_dqm};

  selt_sdram_model #(.T_POWER_UP(2_000_000), .T_BOARD(BOARD_DELAY)) sdram (
    .clk (m_clk), .cke (m_cke), .cs_n (m_cs_n), .ras_n (m_ras_n), .cas_n (m_cas_n), .we_n (m_we_n),
    .ba (m_ba), .a (m_a), .dqm (m_dqm), .dq (dq_bus)
  );

  // ================================================================
  // Post-processing
  // ================================================================
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic [3:0]  cmd_port;
  logic [1:0]  cmd_standard;
  logic        cmd_done;
  logic        cmd_error;
  logic [6:0]  den_floor;
  logic [10:0] search_start;
  logic [10:0] search_stop;
  logic [7:0]  merge_distance;
  logic [1:0]  cfg_noise_shift;
  logic        table_rd_en;
  logic [6:0]  table_rd_addr;
  logic [31:0] table_rd_data;
  logic        result_wr_en;
  logic [3:0]  result_wr_port;
  logic [4:0]  result_wr_index;
  logic [31:0] result_wr_data;

  selt_postproc postproc (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_port         (cmd_port),
    .cmd_standard     (cmd_standard),
    .cmd_done         (cmd_done),
    .cmd_error        (cmd_error),
    .cfg_round_trip   (round_trip),
    .cfg_den_floor    (den_floor),
    .cfg_search_start (search_start),
    .cfg_search_stop  (search_stop),
    .cfg_merge_distance (merge_distance),
    .cfg_noise_shift  (cfg_noise_shift),
    .table_rd_en      (table_rd_en),
    .table_rd_addr    (table_rd_addr),
    .table_rd_data    (table_rd_data),
    .result_wr_en     (result_wr_en),
    .result_wr_port   (result_wr_port),
    .result_wr_index  (result_wr_index),
    .result_wr_data   (result_wr_data),
    .avg_rd_en        (avg_rd_en),
    .avg_rd_tone      (avg_rd_tone),
    .avg_rd_valid     (avg_rd_valid),
    .avg_rd_data      (avg_rd_data),
    .avg_log2_used    (avg_log2_used),
    .avg_overflow     (avg_overflow),
    .avg_lane_overflow (avg_lane_overflow),
    .req_valid        (engine_req_valid),
    .req_ready        (engine_req_ready),
    .req_write        (engine_req_write),
    .req_addr         (engine_req_addr),
    .req_len          (engine_req_len),
    .wr_valid         (engine_wr_valid),
    .wr_ready         (engine_wr_ready),
    .wr_data          (engine_wr_data),
    .rd_valid         (engine_rd_valid),
    .rd_ready         (engine_rd_ready),
    .rd_data          (engine_rd_data),
    .mem_abort        (engine_abort)
  );

  // ================================================================
  // Control
  // ================================================================
  logic [2:0] clock_present [2];
  logic [2:0] fe_hold_of    [2];
  logic [2:0] fe_running_of [2];
  logic [2:0] fe_running;
  logic [2:0] fe_lost;
  logic [7:0] relock_count  [2][3];
  logic [2:0] fe_monitor_rst_n;

  for (genvar f = 0; f < 3; f++) begin : g_monitor_reset
    selt_reset_sync monitor_sync (.clk(fe_sclk[f]), .rst_in_n(por_n), .rst_out_n(fe_monitor_rst_n[f]));
  end

  // The monitor's window counts core cycles, so each core frequency has
  // its own instance and the run uses the one for its clock.
  for (genvar m = 0; m < 2; m++) begin : g_monitor
    selt_clock_monitor #(.WINDOW_LOG2(14 + m)) clock_monitor (
      .core_clk      (core_clk),
      .rst_n         (por_n),
      .pll_locked    (1'b1),
      .fe_sclk       (fe_sclk),
      .fe_sclk_rst_n (fe_monitor_rst_n),
      .link_trained  (link_trained),
      .link_ready    (link_ready),
      .clock_present (clock_present[m]),
      .fe_hold       (fe_hold_of[m]),
      .fe_running    (fe_running_of[m]),
      .fe_lost       (),
      .relock_count  (relock_count[m])
    );
  end

  assign fe_hold      = fe_hold_of[silicon];
  assign fe_hold_used = fe_hold;
  assign fe_running   = fe_running_of[silicon];

  logic        seq_start;
  logic        seq_abort;
  logic [1:0]  seq_operation;
  logic [1:0]  seq_standard;
  logic [11:0] port_mask;
  logic [4:0]  avg_log2_setting;
  logic [7:0]  settle;
  logic [10:0] round_trip;
  logic [11:0] tx_enable;
  logic [11:0] rx_enable;
  logic        seq_busy;
  logic        seq_done;
  logic        noise_run;
  logic        guard_running;
  logic [11:0] seq_error_set;
  logic [3:0]  seq_state;
  logic [11:0] active_ports;
  logic [7:0]  port_flags [12];
  logic [11:0] port_rx_disabled;
  logic [11:0] port_noise_record;
  logic [11:0] port_lane_overflow;
  logic [2:0]  ref_valid [12];
  logic        symbol_write_allowed;
  logic        settings_write_allowed;

  // The transient guard counts core cycles, so each core frequency has
  // its own sequencer and the run uses the one for its clock.
  for (genvar m = 0; m < 2; m++) begin : g_sequencer
    logic [10:0] cfg_round_trip;
    logic [3:0]  cfg_tx_enable [3];
    logic [3:0]  cfg_rx_enable [3];
    logic [2:0]  cfg_update;
    logic [1:0]  noise_shift;
    logic        avg_mode;
    logic [11:0] avg_start;
    logic [11:0] avg_abort;
    logic [7:0]  avg_settle;
    logic [4:0]  avg_log2;
    logic        cmd_valid;
    logic [1:0]  cmd_op;
    logic [3:0]  cmd_port;
    logic [1:0]  cmd_standard;
    logic        busy;
    logic        done;
    logic        noise_run;
    logic        guard_running;
    logic [11:0] error_set;
    logic [3:0]  state_code;
    logic [11:0] active_ports;
    logic [11:0] port_flagged;
    logic [7:0]  port_flags [12];
    logic [11:0] port_rx_disabled;
    logic [11:0] port_noise_record;
    logic [11:0] port_lane_overflow;
    logic [2:0]  ref_valid [12];
    logic        symbol_write_allowed;
    logic        settings_write_allowed;

    selt_sequencer #(.GUARD_CYCLES(m == 0 ? GUARD_PROTOTYPE : GUARD_SILICON)) sequencer (
      .core_clk               (core_clk),
      .rst_n                  (core_rst_n),
      .start_request          (seq_start),
      .abort_request          (seq_abort),
      .operation              (seq_operation),
      .standard               (seq_standard),
      .port_mask              (port_mask),
      .avg_log2               (avg_log2_setting),
      .settle                 (settle),
      .round_trip             (round_trip),
      .tx_enable              (tx_enable),
      .rx_enable              (rx_enable),
      .cfg_noise_shift        (cfg_noise_shift),
      .cfg_round_trip         (cfg_round_trip),
      .cfg_tx_enable          (cfg_tx_enable),
      .cfg_rx_enable          (cfg_rx_enable),
      .cfg_update             (cfg_update),
      .fe_running             (fe_running),
      .settings_current       (settings_current),
      .mem_in_reset           (domain_in_reset[1]),
      .mem_writes_idle        (engine_writes_idle),
      .mem_abort              (engine_abort),
      .noise_shift            (noise_shift),
      .avg_mode               (avg_mode),
      .avg_start              (avg_start),
      .avg_abort              (avg_abort),
      .avg_settle             (avg_settle),
      .avg_log2_out           (avg_log2),
      .avg_done               (avg_done),
      .avg_overflow           (avg_overflow),
      .avg_lane_overflow      (avg_lane_overflow),
      .cmd_valid              (cmd_valid),
      .cmd_ready              (cmd_ready),
      .cmd_op                 (cmd_op),
      .cmd_port               (cmd_port),
      .cmd_standard           (cmd_standard),
      .cmd_done               (cmd_done),
      .cmd_error              (cmd_error),
      .busy                   (busy),
      .done                   (done),
      .noise_run              (noise_run),
      .guard_running          (guard_running),
      .error_set              (error_set),
      .state_code             (state_code),
      .active_ports           (active_ports),
      .port_flagged           (port_flagged),
      .port_flags             (port_flags),
      .port_rx_disabled       (port_rx_disabled),
      .port_noise_record      (port_noise_record),
      .port_lane_overflow     (port_lane_overflow),
      .ref_valid              (ref_valid),
      .symbol_write_allowed   (symbol_write_allowed),
      .settings_write_allowed (settings_write_allowed)
    );
  end

  `define SEQUENCER_OUTPUT(signal, name) \
    if (silicon) signal = g_sequencer[1].name; else signal = g_sequencer[0].name;

  always_comb begin
    `SEQUENCER_OUTPUT(cfg_round_trip,         cfg_round_trip)
    `SEQUENCER_OUTPUT(cfg_tx_enable,          cfg_tx_enable)
    `SEQUENCER_OUTPUT(cfg_rx_enable,          cfg_rx_enable)
    `SEQUENCER_OUTPUT(cfg_update,             cfg_update)
    `SEQUENCER_OUTPUT(noise_shift,            noise_shift)
    `SEQUENCER_OUTPUT(avg_mode,               avg_mode)
    `SEQUENCER_OUTPUT(avg_start,              avg_start)
    `SEQUENCER_OUTPUT(avg_abort,              avg_abort)
    `SEQUENCER_OUTPUT(avg_settle,             avg_settle)
    `SEQUENCER_OUTPUT(avg_log2,               avg_log2)
    `SEQUENCER_OUTPUT(cmd_valid,              cmd_valid)
    `SEQUENCER_OUTPUT(cmd_op,                 cmd_op)
    `SEQUENCER_OUTPUT(cmd_port,               cmd_port)
    `SEQUENCER_OUTPUT(cmd_standard,           cmd_standard)
    `SEQUENCER_OUTPUT(seq_busy,               busy)
    `SEQUENCER_OUTPUT(seq_done,               done)
    `SEQUENCER_OUTPUT(noise_run,              noise_run)
    `SEQUENCER_OUTPUT(guard_running,          guard_running)
    `SEQUENCER_OUTPUT(seq_error_set,          error_set)
    `SEQUENCER_OUTPUT(seq_state,              state_code)
    `SEQUENCER_OUTPUT(active_ports,           active_ports)
    `SEQUENCER_OUTPUT(port_flagged,           port_flagged)
    `SEQUENCER_OUTPUT(port_flags,             port_flags)
    `SEQUENCER_OUTPUT(port_rx_disabled,       port_rx_disabled)
    `SEQUENCER_OUTPUT(port_noise_record,      port_noise_record)
    `SEQUENCER_OUTPUT(port_lane_overflow,     port_lane_overflow)
    `SEQUENCER_OUTPUT(ref_valid,              ref_valid)
    `SEQUENCER_OUTPUT(symbol_write_allowed,   symbol_write_allowed)
    `SEQUENCER_OUTPUT(settings_write_allowed, settings_write_allowed)
  end

  `undef SEQUENCER_OUTPUT

  logic        sym_req_valid;
  logic        sym_req_ready;
  logic        sym_req_write;
  logic [10:0] sym_req_addr;
  logic [13:0] sym_req_wdata;
  logic        sym_rsp_valid;
  logic [13:0] sym_rsp_rdata;

  selt_player player (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .sym_req_valid      (sym_req_valid),
    .sym_req_ready      (sym_req_ready),
    .sym_req_write      (sym_req_write),
    .sym_req_addr       (sym_req_addr),
    .sym_req_wdata      (sym_req_wdata),
    .sym_rsp_valid      (sym_rsp_valid),
    .sym_rsp_rdata      (sym_rsp_rdata),
    .link_ready         (link_ready),
    .txcopy_accept      (txcopy_accept),
    .txcopy_refill_req  (txcopy_refill_req),
    .txcopy_wr_en       (txcopy_wr_en),
    .txcopy_addr        (txcopy_addr),
    .txcopy_data        (txcopy_data),
    .refill_busy        ()
  );

  // ================================================================
  // Register file and bench bus master
  // ================================================================
  logic        reg_req_valid;
  logic        reg_req_ready;
  logic        reg_req_write = 1'b0;
  logic [31:0] reg_req_addr  = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;
  logic        bus_valid = 1'b0;
  logic        bus_armed = 1'b0;
  int          armed_domain = 0;
  logic        armed_released;

  // An armed request goes valid in the cycle its domain leaves reset.
  always_comb
    case (armed_domain)
      0:       armed_released = core_rst_n;
      1:       armed_released = mem_rst_n;
      2:       armed_released = host_rst_n;
      default: armed_released = fe_sclk_rst_n[armed_domain - 3];
    endcase

  assign reg_req_valid = bus_valid || (bus_armed && armed_released);

  selt_regfile #(.SILICON_MODE(1'b0)) regfile (
    .core_clk               (core_clk),
    .bus_rst_n              (host_rst_n),
    .core_rst_n             (core_rst_n),
    .reg_req_valid          (reg_req_valid),
    .reg_req_ready          (reg_req_ready),
    .reg_req_write          (reg_req_write),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid),
    .reg_rsp_ready          (1'b1),
    .reg_rsp_rdata          (reg_rsp_rdata),
    .reg_rsp_error          (reg_rsp_error),
    .soft_reset_core        (soft_reset_core),
    .soft_reset_mem         (soft_reset_mem),
    .soft_reset_eth         (soft_reset_eth),
    .soft_reset_fe          (soft_reset_fe),
    .domain_in_reset        (domain_in_reset),
    .pll_locked             (1'b1),
    .link_status            (link_status),
    .link_ready             (link_ready),
    .fe_running             (fe_running),
    .clock_present          (clock_present[silicon]),
    .fe_hold                (fe_hold),
    .relock_count           (relock_count[silicon]),
    .round_trip             (round_trip),
    .tx_enable              (tx_enable),
    .rx_enable              (rx_enable),
    .train_log2             (),
    .fe_reset               (),
    .status_clear           (),
    .lane_train             ('0),
    .loss_cause             ('0),
    .loss_cause_clear       (),
    .seq_start              (seq_start),
    .seq_abort              (seq_abort),
    .seq_operation          (seq_operation),
    .seq_standard           (seq_standard),
    .port_mask              (port_mask),
    .avg_log2               (avg_log2_setting),
    .settle                 (settle),
    .noise_shift            (cfg_noise_shift),
    .seq_busy               (seq_busy),
    .seq_done               (seq_done),
    .seq_error_set          (seq_error_set),
    .seq_state              (seq_state),
    .active_ports           (active_ports),
    .port_flagged           (port_flagged),
    .port_flags             (port_flags),
    .port_rx_disabled       (port_rx_disabled),
    .port_noise_record      (port_noise_record),
    .ref_valid              (ref_valid),
    .symbol_write_allowed   (symbol_write_allowed),
    .settings_write_allowed (settings_write_allowed),
    .lane_overflow          (port_lane_overflow),
    .den_floor              (den_floor),
    .search_start           (search_start),
    .search_stop            (search_stop),
    .merge_distance         (merge_distance),
    .table_rd_en            (table_rd_en),
    .table_rd_addr          (table_rd_addr),
    .table_rd_data          (table_rd_data),
    .result_wr_en           (result_wr_en),
    .result_wr_port         (result_wr_port),
    .result_wr_index        (result_wr_index),
    .result_wr_data         (result_wr_data),
    .sym_req_valid          (sym_req_valid),
    .sym_req_ready          (sym_req_ready),
    .sym_req_write          (sym_req_write),
    .sym_req_addr           (sym_req_addr),
    .sym_req_wdata          (sym_req_wdata),
    .sym_rsp_valid          (sym_rsp_valid),
    .sym_rsp_rdata          (sym_rsp_rdata)
  );

  `include "engine_bench.svh"

endmodule
