// ------------------------------------------------------------------
// selt_top.sv - prototype image top level
// ------------------------------------------------------------------
module selt_top #(
  parameter bit SILICON_MODE = 1'b0
) (
  // board
  input  logic        osc_clk,
  input  logic        button_n,
  output logic [7:0]  led,

  // front ends
  input  logic [2:0]  fe_rx_clk,
  input  logic [11:0] fe_rx_data,
  output logic [11:0] fe_tx_data,
  output logic [2:0]  fe_tx_clk,
  output logic [2:0]  fe_reset_n,

  // Ethernet PHY
  input  logic        phy_clk125,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // The image runs prototype mode only, because the core cannot close at
  // 108 MHz and the bridges overrun with every symbol kept at 54 MHz.
  if (SILICON_MODE != 1'b0) begin : g_mode_check
    $error("selt_top: the prototype image is built with SILICON_MODE = 0 only");
  end

  // ================================================================
  // Clocks and resets
  // ================================================================
  logic       core_clk;
  logic       mem_clk;
  logic       sdram_pll_clk;
  logic       pll_locked;
  logic       por_rst_n;
  logic       core_rst_n;
  logic       host_rst_n;
  logic       mem_rst_n;
  logic       eth_rx_rst_n;
  logic       eth_tx_rst_n;
  logic [2:0] link_rst_n;
  logic [2:0] fe_sclk;
  logic [5:0] domain_in_reset;
  logic       soft_reset_core;
  logic       soft_reset_mem;
  logic       soft_reset_eth;
  logic [2:0] soft_reset_fe;
  logic [2:0] fe_hold;

  selt_clkrst clkrst (
    .osc_clk         (osc_clk),
    .button_n        (button_n),
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .sdram_clk       (sdram_pll_clk),
    .pll_locked      (pll_locked),
    .eth_rx_clk      (rgmii_rxc),
    .eth_tx_clk      (phy_clk125),
    .soft_reset_core (soft_reset_core),
    .soft_reset_mem  (soft_reset_mem),
    .soft_reset_eth  (soft_reset_eth),
    .soft_reset_fe   (soft_reset_fe),
    .fe_hold         (fe_hold),
    .por_rst_n       (por_rst_n),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .mem_rst_n       (mem_rst_n),
    .eth_rx_rst_n    (eth_rx_rst_n),
    .eth_tx_rst_n    (eth_tx_rst_n),
    .link_rst_n      (link_rst_n),
    .domain_in_reset (domain_in_reset)
  );

  // free-running monitor reset per front-end clock
  logic [2:0] fe_monitor_rst_n;

  for (genvar f = 0; f < 3; f++) begin : g_monitor_reset
    selt_reset_sync monitor_sync (.clk(fe_sclk[f]), .rst_in_n(por_rst_n), .rst_out_n(fe_monitor_rst_n[f]));
  end

  // ================================================================
  // Front-end links
  // ================================================================
  logic [10:0]      cfg_round_trip;
  logic [3:0]       cfg_tx_enable [3];
  logic [3:0]       cfg_rx_enable [3];
  logic [2:0]       cfg_update;
  logic [3:0]       train_log2;
  logic [2:0]       fe_reset;
  logic [2:0]       status_clear;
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

  // link diagnostics
  logic [2:0][3:0][15:0] lane_train;
  logic [2:0][2:0]       loss_cause;
  logic [2:0]            loss_cause_clear;
  logic [2:0]            watchdog_cause [3];

  // Front ends 0 and 1 share the left side, so front end 1 takes the second
  // edge clock and CLKDIVF there. Both would otherwise claim CLKDIV0.
  // CLOCK_LANE_BEL is the IOLOGIC of each fe_rx_clk pad (C2, W2, C25) and
  // must move with the pin.
  for (genvar f = 0; f < 3; f++) begin : g_link
    selt_fe_link #(
      .EDGE_BRIDGE    (f == 1),
      .CLOCK_LANE_BEL (f == 0 ? "X0/Y11/IOLOGICA" : f == 1 ? "X0/Y92/IOLOGICC" : "X126/Y11/IOLOGICA")
    ) link (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .link_rst_n        (link_rst_n[f]),
      .cfg_round_trip    (cfg_round_trip),
      .cfg_tx_enable     (cfg_tx_enable[f]),
      .cfg_rx_enable     (cfg_rx_enable[f]),
      .cfg_silicon_mode  (SILICON_MODE),
      .cfg_update        (cfg_update[f]),
      .cfg_train_log2    (train_log2),
      .cfg_fe_reset      (fe_reset[f]),
      .status_clear      (status_clear[f]),
      .link_ready        (link_ready[f]),
      .settings_current  (settings_current[f]),
      .link_status       (link_status[f]),
      .cause_clear       (loss_cause_clear[f]),
      .watchdog_cause    (watchdog_cause[f]),
      .loss_cause        (loss_cause[f]),
      .lane_result       (lane_train[f]),
      .txcopy_wr_en      (txcopy_wr_en[f]),
      .txcopy_wr_addr    (txcopy_addr),
      .txcopy_wr_data    (txcopy_data),
      .txcopy_refill_req (txcopy_refill_req[f]),
      .txcopy_accept     (txcopy_accept[f]),
      .fe_rx_clk         (fe_rx_clk[f]),
      .fe_rx_data        (fe_rx_data[4*f +: 4]),
      .fe_tx_data        (fe_tx_data[4*f +: 4]),
      .fe_tx_clk         (fe_tx_clk[f]),
      .fe_reset_n        (fe_reset_n[f]),
      .fe_sclk           (fe_sclk[f]),
      .fe_sclk_rst_n     (fe_sclk_rst_n[f]),
      .sample_phase      (),
      .sample_counter    (),
      .window_valid      (window_valid[f]),
      .window_index      (window_index[f]),
      .window_sample     (window_sample[f]),
      .window_kept       (window_kept[f])
    );

    // lock, trained and aligned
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
  logic [15:0] trace_tap [32];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_time <= '0;
    else             core_time <= core_time + 1'b1;

  // Every trace tap is registered next to its source, so the tap tree
  // starts from a register wherever the source sits on the die.
  always_ff @(posedge core_clk) trace_tap[0] <= core_time;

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
      .slot_abort   ()
    );

    always_ff @(posedge core_clk) trace_tap[p + 1] <= bridge_rd_data[p];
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

    always_ff @(posedge core_clk) begin
      trace_tap[13 + 2 * l] <= tone_i[l][17:2];
      trace_tap[14 + 2 * l] <= tone_q[l][17:2];
    end

    if (l == 0) begin : g_power_tap
      always_ff @(posedge core_clk) begin
        trace_tap[29] <= tone_power[0][34:19];
        trace_tap[30] <= tone_power[0][18:3];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    trace_tap[21] <= {tone_port[0], tone_last, tone_first, tone_valid};
    trace_tap[22] <= {|port_overflow, 5'd0, tone_index[0]};
  end

  // ================================================================
  // Averagers
  // ================================================================
  logic [11:0] avg_start;
  logic [11:0] avg_abort;
  logic [7:0]  avg_settle;
  logic [4:0]  avg_log2;
  logic        avg_mode;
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
      .avg_busy      (),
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

  always_ff @(posedge core_clk) trace_tap[27] <= {|avg_rd_en, 5'd0, avg_rd_tone};

  // ================================================================
  // Trace capture
  // ================================================================
  logic        trace_valid;
  logic [15:0] trace_data;
  logic        trace_ready;
  logic        trace_start;
  logic        trace_started;
  logic        trace_gap;
  logic [15:0] trace_lost;
  logic        trace_empty;
  logic        trace_reg_write;
  logic [2:0]  trace_reg_index;
  logic [31:0] trace_reg_wdata;
  logic [31:0] trace_reg_rdata;

  selt_trace trace (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .tap           (trace_tap),
    .reg_write     (trace_reg_write),
    .reg_index     (trace_reg_index),
    .reg_wdata     (trace_reg_wdata),
    .reg_rdata     (trace_reg_rdata),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_ready   (trace_ready),
    .trace_start   (trace_start),
    .trace_started (trace_started),
    .trace_gap     (trace_gap),
    .trace_lost    (trace_lost),
    .trace_empty   (trace_empty)
  );

  // ================================================================
  // Memory
  // ================================================================
  // engine client (post-processing), core_clk side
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

  // host client (Ethernet block reads), eth_tx_clk side
  logic        host_req_valid;
  logic        host_req_ready;
  logic        host_req_write;
  logic [23:0] host_req_addr;
  logic [8:0]  host_req_len;
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [15:0] host_wr_data;
  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [15:0] host_rd_data;
  logic        host_abort;

  // The host client runs in eth_tx_clk, where the host port keeps its
  // block read buffers.
  selt_mem_system memory (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_clk         (phy_clk125),
    .host_rst_n       (eth_tx_rst_n),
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
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_len     (host_req_len),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (host_wr_data),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_abort       (host_abort),

    .trace_valid      (trace_valid),
    .trace_data       (trace_data),
    .trace_ready      (trace_ready),
    .trace_start      (trace_start),
    .trace_started    (trace_started),
    .trace_gap        (trace_gap),
    .trace_lost       (trace_lost),
    .trace_empty      (trace_empty),

    .sdram_clk        (sdram_clk),
    .sdram_cke        (sdram_cke),
    .sdram_cs_n       (sdram_cs_n),
    .sdram_ras_n      (sdram_ras_n),
    .sdram_cas_n      (sdram_cas_n),
    .sdram_we_n       (sdram_we_n),
    .sdram_ba         (sdram_ba),
    .sdram_a          (sdram_a),
    .sdram_dqm        (sdram_dqm),
    .sdram_dq         (sdram_dq)
  );

  always_ff @(posedge core_clk) begin
    trace_tap[23] <= engine_wr_data;
    trace_tap[24] <= engine_rd_data;
    trace_tap[25] <= {engine_req_len[7:0], engine_abort, engine_rd_ready, engine_rd_valid, engine_wr_ready,
                      engine_wr_valid, engine_req_write, engine_req_ready, engine_req_valid};
  end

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
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_port           (cmd_port),
    .cmd_standard       (cmd_standard),
    .cmd_done           (cmd_done),
    .cmd_error          (cmd_error),
    .cfg_round_trip     (cfg_round_trip),
    .cfg_den_floor      (den_floor),
    .cfg_search_start   (search_start),
    .cfg_search_stop    (search_stop),
    .cfg_merge_distance (merge_distance),
    .cfg_noise_shift    (cfg_noise_shift),
    .table_rd_en        (table_rd_en),
    .table_rd_addr      (table_rd_addr),
    .table_rd_data      (table_rd_data),
    .result_wr_en       (result_wr_en),
    .result_wr_port     (result_wr_port),
    .result_wr_index    (result_wr_index),
    .result_wr_data     (result_wr_data),
    .avg_rd_en          (avg_rd_en),
    .avg_rd_tone        (avg_rd_tone),
    .avg_rd_valid       (avg_rd_valid),
    .avg_rd_data        (avg_rd_data),
    .avg_log2_used      (avg_log2_used),
    .avg_overflow       (avg_overflow),
    .avg_lane_overflow  (avg_lane_overflow),
    .req_valid          (engine_req_valid),
    .req_ready          (engine_req_ready),
    .req_write          (engine_req_write),
    .req_addr           (engine_req_addr),
    .req_len            (engine_req_len),
    .wr_valid           (engine_wr_valid),
    .wr_ready           (engine_wr_ready),
    .wr_data            (engine_wr_data),
    .rd_valid           (engine_rd_valid),
    .rd_ready           (engine_rd_ready),
    .rd_data            (engine_rd_data),
    .mem_abort          (engine_abort)
  );

  // ================================================================
  // Control
  // ================================================================
  logic [2:0]  clock_present;
  logic [2:0]  fe_running;
  logic [7:0]  relock_count [3];

  selt_clock_monitor clock_monitor (
    .core_clk       (core_clk),
    .rst_n          (por_rst_n),
    .pll_locked     (pll_locked),
    .fe_sclk        (fe_sclk),
    .fe_sclk_rst_n  (fe_monitor_rst_n),
    .link_trained   (link_trained),
    .link_ready     (link_ready),
    .clock_present  (clock_present),
    .fe_hold        (fe_hold),
    .fe_running     (fe_running),
    .fe_lost        (),
    .relock_count   (relock_count),
    .watchdog_cause (watchdog_cause)
  );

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

  selt_sequencer #(.GUARD_CYCLES(32768)) sequencer (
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
    .busy                   (seq_busy),
    .done                   (seq_done),
    .noise_run              (noise_run),
    .guard_running          (guard_running),
    .error_set              (seq_error_set),
    .state_code             (seq_state),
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

  always_ff @(posedge core_clk) begin
    trace_tap[26] <= {1'b0, seq_busy, cmd_error, cmd_done, cmd_port, cmd_op, cmd_ready, cmd_valid, seq_state};
    trace_tap[31] <= {10'd0, avg_overflow[0], guard_running, avg_mode, noise_shift, noise_run};
  end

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
  // Register bus and host port
  // ================================================================
  logic        reg_req_valid;
  logic        reg_req_ready;
  logic        reg_req_write;
  logic [31:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic        reg_rsp_ready;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;

  selt_regfile #(.SILICON_MODE(SILICON_MODE)) regfile (
    .core_clk               (core_clk),
    .bus_rst_n              (host_rst_n),
    .core_rst_n             (core_rst_n),
    .reg_req_valid          (reg_req_valid),
    .reg_req_ready          (reg_req_ready),
    .reg_req_write          (reg_req_write),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid),
    .reg_rsp_ready          (reg_rsp_ready),
    .reg_rsp_rdata          (reg_rsp_rdata),
    .reg_rsp_error          (reg_rsp_error),
    .soft_reset_core        (soft_reset_core),
    .soft_reset_mem         (soft_reset_mem),
    .soft_reset_eth         (soft_reset_eth),
    .soft_reset_fe          (soft_reset_fe),
    .domain_in_reset        (domain_in_reset),
    .pll_locked             (pll_locked),
    .link_status            (link_status),
    .link_ready             (link_ready),
    .fe_running             (fe_running),
    .clock_present          (clock_present),
    .fe_hold                (fe_hold),
    .relock_count           (relock_count),
    .round_trip             (round_trip),
    .tx_enable              (tx_enable),
    .rx_enable              (rx_enable),
    .train_log2             (train_log2),
    .fe_reset               (fe_reset),
    .status_clear           (status_clear),
    .lane_train             (lane_train),
    .loss_cause             (loss_cause),
    .loss_cause_clear       (loss_cause_clear),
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
    .sym_rsp_rdata          (sym_rsp_rdata),
    .trace_reg_write        (trace_reg_write),
    .trace_reg_index        (trace_reg_index),
    .trace_reg_wdata        (trace_reg_wdata),
    .trace_reg_rdata        (trace_reg_rdata)
  );

  always_ff @(posedge core_clk)
    trace_tap[28] <= {reg_req_addr[12:2], reg_rsp_error, reg_rsp_valid, reg_req_write, reg_req_ready, reg_req_valid};

  selt_eth_host eth_host (
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .phy_clk125    (phy_clk125),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .eth_rx_rst_n  (eth_rx_rst_n),
    .eth_tx_rst_n  (eth_tx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (host_rst_n),
    .reg_req_valid (reg_req_valid),
    .reg_req_ready (reg_req_ready),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_ready (reg_rsp_ready),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error),
    .mem_req_valid (host_req_valid),
    .mem_req_ready (host_req_ready),
    .mem_req_write (host_req_write),
    .mem_req_addr  (host_req_addr),
    .mem_req_len   (host_req_len),
    .mem_wr_valid  (host_wr_valid),
    .mem_wr_ready  (host_wr_ready),
    .mem_wr_data   (host_wr_data),
    .mem_rd_valid  (host_rd_valid),
    .mem_rd_ready  (host_rd_ready),
    .mem_rd_data   (host_rd_data),
    .mem_abort     (host_abort)
  );

  // PHY management is not used, so MDC stays low and MDIO floats on its
  // pull-up. The PHY leaves reset with the board.
  assign phy_mdc  = 1'b0;
  assign phy_mdio = 1'bz;

  always_ff @(posedge core_clk or negedge por_rst_n)
    if (!por_rst_n) phy_reset_n <= 1'b0;
    else            phy_reset_n <= 1'b1;

  // ================================================================
  // Status LEDs
  // ================================================================
  logic [25:0] heartbeat;

  always_ff @(posedge core_clk or negedge por_rst_n)
    if (!por_rst_n) heartbeat <= '0;
    else            heartbeat <= heartbeat + 1'b1;

  always_ff @(posedge core_clk or negedge por_rst_n)
    if (!por_rst_n) led <= '0;
    else            led <= {heartbeat[25], |bridge_overrun, seq_busy, host_rst_n, fe_running, pll_locked};

endmodule
