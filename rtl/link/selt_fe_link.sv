// ------------------------------------------------------------------
// selt_fe_link.sv - one front end's LVDS link
// ------------------------------------------------------------------
module selt_fe_link #(
  parameter bit EDGE_BRIDGE      = 1'b0,
  parameter string CLOCK_LANE_BEL = "X0/Y11/IOLOGICA",
  parameter int CORE_KHZ         = 54000,
  parameter int LOCK_TIMEOUT_LOG = 20,
  parameter int MONITOR_LOG      = 9,
  parameter int SETTINGS_TIMEOUT = 4096
) (
  // core side
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                link_rst_n,
  input  logic [10:0]         cfg_round_trip,
  input  logic [3:0]          cfg_tx_enable,
  input  logic [3:0]          cfg_rx_enable,
  input  logic                cfg_silicon_mode,
  input  logic                cfg_update,
  input  logic [3:0]          cfg_train_log2,
  input  logic                cfg_fe_reset,
  input  logic                status_clear,
  output logic                link_ready,
  output logic                settings_current,
  output logic [15:0]         link_status,
  input  logic                cause_clear,
  input  logic [2:0]          watchdog_cause,
  output logic [2:0]          loss_cause,
  output logic [3:0][15:0]    lane_result,
  input  logic                txcopy_wr_en,
  input  logic [10:0]         txcopy_wr_addr,
  input  logic [13:0]         txcopy_wr_data,
  output logic                txcopy_refill_req,
  output logic                txcopy_accept,

  // front-end pins
  input  logic                fe_rx_clk,
  input  logic [3:0]          fe_rx_data,
  output logic [3:0]          fe_tx_data,
  output logic                fe_tx_clk,
  output logic                fe_reset_n,

  // link clock domain
  output logic                fe_sclk,
  output logic                fe_sclk_rst_n,
  output logic                sample_phase,
  output logic [11:0]         sample_counter,
  output logic [3:0]          window_valid,
  output logic [10:0]         window_index,
  output logic [3:0][13:0]    window_sample,
  output logic                window_kept
);

  // ------------------------------------------------------------------
  // Clocking
  // ------------------------------------------------------------------
  // One VCO period is one bit and a phase step is an eighth of it (253 ps).
  // The dynamic phase is on CLKOS, because stepping the feedback output
  // would unlock the PLL.
  logic clkop;
  logic clkos;
  logic pll_lock;
  logic pll_reset;
  logic phase_step;
  logic phase_direction;
  logic fe_eclk;
  logic gear_stop;
  logic gear_reset;
  logic align_word;

  (* FREQUENCY_PIN_CLKI  = "35.328",
     FREQUENCY_PIN_CLKOP = "247.296",
     FREQUENCY_PIN_CLKOS = "247.296" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (7),
    .CLKOP_DIV       (2),
    .CLKOS_DIV       (2),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS3_ENABLE   ("DISABLED"),
    .CLKOP_CPHASE    (1),
    .CLKOS_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .DPHASE_SOURCE   ("ENABLED"),
    .PLLRST_ENA      ("ENABLED"),
    .INT_LOCK_STICKY ("DISABLED")
  ) pll (
    .CLKI         (fe_rx_clk),
    .CLKFB        (clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (phase_direction),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_reset),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clkop),
    .CLKOS        (clkos),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Two links on one side need edge clocks 0 and 1, and nextpnr gives the
  // second index only to an edge clock that passes an ECLKBRIDGECS, so one
  // of the two left links sets EDGE_BRIDGE.
  logic edge_source;

  if (EDGE_BRIDGE) begin : bridge
    ECLKBRIDGECS edge_bridge (
      .CLK0   (clkos),
      .CLK1   (clkos),
      .SEL    (1'b0),
      .ECSOUT (edge_source)
    );
  end else begin : direct
    assign edge_source = clkos;
  end

  ECLKSYNCB edge_sync (
    .ECLKI (edge_source),
    .STOP  (gear_stop),
    .ECLKO (fe_eclk)
  );

  CLKDIVF #(
    .DIV ("3.5")
  ) divider (
    .CLKI    (fe_eclk),
    .RST     (gear_reset),
    .ALIGNWD (align_word),
    .CDIVX   (fe_sclk)
  );

  // ------------------------------------------------------------------
  // Gearboxes
  // ------------------------------------------------------------------
  logic [4:0]      rx_pins;
  logic [4:0][6:0] rx_words;
  logic [4:0][6:0] tx_words;
  logic [4:0]      tx_pins;
  logic [6:0]      tx_clock_word;
  logic [3:0][6:0] tx_data_word;

  logic [3:0]      delay_load_n;
  logic [3:0]      delay_move;
  logic            delay_direction;
  logic [3:0]      rx_data_delayed;

  // Each data pad feeds its DELAYF, which nextpnr packs with the IDDR71B.
  assign rx_pins  = {rx_data_delayed, fe_rx_clk};
  assign tx_words = {tx_data_word, tx_clock_word};

  for (genvar lane = 0; lane < 4; lane++) begin : delay
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) line (
      .A         (fe_rx_data[lane]),
      .LOADN     (delay_load_n[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction),
      .Z         (rx_data_delayed[lane]),
      .CFLAG     ()
    );
  end

  // The clock lane gearbox shares the PLL input pad, which reaches both the
  // PLL reference mux and its own IOLOGIC by fixed wires. nextpnr packs an
  // IDDR71B only as the single load of its pad, so this gearbox is a bare
  // IOLOGIC placed on the pad's own site (CLOCK_LANE_BEL).
  (* BEL = CLOCK_LANE_BEL *)
  IOLOGIC #(
    .MODE         ("IDDRXN"),
    .\IDDRXN.MODE ("IDDR71"),
    .CLKIMUX      ("CLK"),
    .LSRIMUX      ("LSRMUX"),
    .GSR          ("ENABLED")
  ) clock_receive (
    .PADDI   (rx_pins[0]),
    .CLK     (fe_sclk),
    .ECLK    (fe_eclk),
    .LSR     (gear_reset),
    .SLIP    (1'b0),
    .RXDATA0 (rx_words[0][6]),
    .RXDATA1 (rx_words[0][5]),
    .RXDATA2 (rx_words[0][4]),
    .RXDATA3 (rx_words[0][3]),
    .RXDATA4 (rx_words[0][2]),
    .RXDATA5 (rx_words[0][1]),
    .RXDATA6 (rx_words[0][0])
  );

  for (genvar lane = 0; lane < 5; lane++) begin : gear
    if (lane != 0) begin : data
      IDDR71B receive (
        .D       (rx_pins[lane]),
        .SCLK    (fe_sclk),
        .ECLK    (fe_eclk),
        .RST     (gear_reset),
        .ALIGNWD (1'b0),
        .Q0      (rx_words[lane][6]),
        .Q1      (rx_words[lane][5]),
        .Q2      (rx_words[lane][4]),
        .Q3      (rx_words[lane][3]),
        .Q4      (rx_words[lane][2]),
        .Q5      (rx_words[lane][1]),
        .Q6      (rx_words[lane][0])
      );
    end

    ODDR71B transmit (
      .SCLK (fe_sclk),
      .ECLK (fe_eclk),
      .RST  (gear_reset),
      .D0   (tx_words[lane][6]),
      .D1   (tx_words[lane][5]),
      .D2   (tx_words[lane][4]),
      .D3   (tx_words[lane][3]),
      .D4   (tx_words[lane][2]),
      .D5   (tx_words[lane][1]),
      .D6   (tx_words[lane][0]),
      .Q    (tx_pins[lane])
    );
  end

  assign fe_tx_clk  = tx_pins[0];
  assign fe_tx_data = tx_pins[4:1];

  // ------------------------------------------------------------------
  // Link clock resets and monitor tap
  // ------------------------------------------------------------------
  logic link_release;
  logic monitor_rst_n;
  logic [3:0] sclk_count;

  selt_reset_sync link_reset_sync (
    .clk       (fe_sclk),
    .rst_in_n  (link_release),
    .rst_out_n (fe_sclk_rst_n)
  );

  selt_reset_sync monitor_reset_sync (
    .clk       (fe_sclk),
    .rst_in_n  (~gear_reset),
    .rst_out_n (monitor_rst_n)
  );

  always_ff @(posedge fe_sclk or negedge monitor_rst_n)
    if (!monitor_rst_n) sclk_count <= '0;
    else                sclk_count <= sclk_count + 4'd1;

  // ------------------------------------------------------------------
  // Settings crossing
  // ------------------------------------------------------------------
  logic        session;
  logic        request;
  logic [19:0] payload;
  logic        session_seen;
  logic        request_seen;
  logic [3:0]  train_log2_held;
  logic [3:0]  train_log2_seen;

  // The training length is taken only while the supervisor holds the PLL
  // in reset, so it never changes while the link clock domain runs and
  // its bits cannot arrive apart.
  always_ff @(posedge core_clk)
    if (pll_reset) train_log2_held <= cfg_train_log2;

  selt_sync #(.WIDTH(6)) settings_sync (
    .clk   (fe_sclk),
    .rst_n (fe_sclk_rst_n),
    .d     ({session, request, train_log2_held}),
    .q     ({session_seen, request_seen, train_log2_seen})
  );

  // ------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------
  logic            trained;
  logic            aligned;
  logic            armed;
  logic            running;
  logic            tx_idle;
  logic            fault;
  logic            acknowledge;
  logic [3:0]      trained_phase;
  logic [3:0]      lane_trained;
  logic [3:0]      lane_quiet;
  logic [3:0][6:0] lane_tap;
  logic [3:0][3:0] lane_offset;
  logic            tx_read_enable;
  logic [10:0]     tx_read_address;
  logic [13:0]     tx_read_data;

  selt_link_datapath datapath (
    .clk             (fe_sclk),
    .rst_n           (fe_sclk_rst_n),
    .rx_clock_word   (rx_words[0]),
    .rx_data_word    (rx_words[4:1]),
    .tx_clock_word   (tx_clock_word),
    .tx_data_word    (tx_data_word),
    .phase_step      (phase_step),
    .phase_direction (phase_direction),
    .align_word      (align_word),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .train_log2      (train_log2_seen),
    .session         (session_seen),
    .request         (request_seen),
    .payload         (payload),
    .acknowledge     (acknowledge),
    .trained         (trained),
    .aligned         (aligned),
    .armed           (armed),
    .running         (running),
    .tx_idle         (tx_idle),
    .fault           (fault),
    .trained_phase   (trained_phase),
    .lane_trained    (lane_trained),
    .lane_quiet      (lane_quiet),
    .lane_tap        (lane_tap),
    .lane_offset     (lane_offset),
    .tx_read_enable  (tx_read_enable),
    .tx_read_address (tx_read_address),
    .tx_read_data    (tx_read_data),
    .sample_phase    (sample_phase),
    .sample_counter  (sample_counter),
    .window_valid    (window_valid),
    .window_index    (window_index),
    .window_sample   (window_sample),
    .window_kept     (window_kept)
  );

  // ------------------------------------------------------------------
  // TX copy
  // ------------------------------------------------------------------
  logic        copy_write_enable;
  logic [10:0] copy_write_address;
  logic [13:0] copy_write_data;

  selt_ram_2clk #(
    .WIDTH (14),
    .DEPTH (2048)
  ) tx_copy (
    .wr_clk  (core_clk),
    .wr_en   (copy_write_enable),
    .wr_addr (copy_write_address),
    .wr_data (copy_write_data),
    .rd_clk  (fe_sclk),
    .rd_en   (tx_read_enable),
    .rd_addr (tx_read_address),
    .rd_data (tx_read_data)
  );

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------
  selt_link_control #(
    .CORE_KHZ         (CORE_KHZ),
    .LOCK_TIMEOUT_LOG (LOCK_TIMEOUT_LOG),
    .MONITOR_LOG      (MONITOR_LOG),
    .SETTINGS_TIMEOUT (SETTINGS_TIMEOUT)
  ) control (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .link_rst_n         (link_rst_n),
    .cfg_round_trip     (cfg_round_trip),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_rx_enable      (cfg_rx_enable),
    .cfg_silicon_mode   (cfg_silicon_mode),
    .cfg_update         (cfg_update),
    .cfg_fe_reset       (cfg_fe_reset),
    .status_clear       (status_clear),
    .link_ready         (link_ready),
    .settings_current   (settings_current),
    .link_status        (link_status),
    .cause_clear        (cause_clear),
    .watchdog_cause     (watchdog_cause),
    .loss_cause         (loss_cause),
    .lane_result        (lane_result),
    .txcopy_wr_en       (txcopy_wr_en),
    .txcopy_wr_addr     (txcopy_wr_addr),
    .txcopy_wr_data     (txcopy_wr_data),
    .txcopy_refill_req  (txcopy_refill_req),
    .txcopy_accept      (txcopy_accept),
    .copy_write_enable  (copy_write_enable),
    .copy_write_address (copy_write_address),
    .copy_write_data    (copy_write_data),
    .pll_lock           (pll_lock),
    .sclk_divided       (sclk_count[3]),
    .pll_reset          (pll_reset),
    .gear_stop          (gear_stop),
    .gear_reset         (gear_reset),
    .link_release       (link_release),
    .link_trained       (trained),
    .link_aligned       (aligned),
    .link_armed         (armed),
    .link_running       (running),
    .link_tx_idle       (tx_idle),
    .link_fault         (fault),
    .link_acknowledge   (acknowledge),
    .lane_trained       (lane_trained),
    .lane_quiet         (lane_quiet),
    .lane_tap           (lane_tap),
    .lane_offset        (lane_offset),
    .session            (session),
    .request            (request),
    .payload            (payload)
  );

  // front-end reset pin, released out of a core reset
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) fe_reset_n <= 1'b1;
    else             fe_reset_n <= ~cfg_fe_reset;

endmodule
