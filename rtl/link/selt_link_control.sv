// ------------------------------------------------------------------
// selt_link_control.sv - link supervision, settings and TX copy refill
// ------------------------------------------------------------------
module selt_link_control #(
  parameter int CORE_KHZ         = 54000,
  parameter int LOCK_TIMEOUT_LOG = 20,
  parameter int MONITOR_LOG      = 9,
  parameter int SETTINGS_TIMEOUT = 4096
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,

  // settings and status
  input  logic [10:0]      cfg_round_trip,
  input  logic [3:0]       cfg_tx_enable,
  input  logic [3:0]       cfg_rx_enable,
  input  logic             cfg_silicon_mode,
  input  logic             cfg_update,
  input  logic             cfg_fe_reset,
  input  logic             status_clear,
  output logic             link_ready,
  output logic             settings_current,
  output logic [15:0]      link_status,

  // link diagnostics
  input  logic             cause_clear,
  input  logic [2:0]       watchdog_cause,
  output logic [2:0]       loss_cause,
  output logic [3:0][15:0] lane_result,

  // TX copy
  input  logic             txcopy_wr_en,
  input  logic [10:0]      txcopy_wr_addr,
  input  logic [13:0]      txcopy_wr_data,
  output logic             txcopy_refill_req,
  output logic             txcopy_accept,
  output logic             copy_write_enable,
  output logic [10:0]      copy_write_address,
  output logic [13:0]      copy_write_data,

  // clocking primitives
  input  logic             pll_lock,
  input  logic             sclk_divided,
  output logic             pll_reset,
  output logic             gear_stop,
  output logic             gear_reset,
  output logic             link_release,

  // link datapath, asynchronous
  input  logic             link_trained,
  input  logic             link_aligned,
  input  logic             link_armed,
  input  logic             link_running,
  input  logic             link_tx_idle,
  input  logic             link_fault,
  input  logic             link_acknowledge,
  input  logic [3:0]       lane_trained,
  input  logic [3:0]       lane_quiet,
  input  logic [3:0][6:0]  lane_tap,
  input  logic [3:0][3:0]  lane_offset,
  output logic             session,
  output logic             request,
  output logic [19:0]      payload
);

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------
  // The supervisor side runs on the link's own reset, so a core reset
  // keeps the PLL, training and alignment and only redoes the session.
  logic lock_seen, trained_seen, aligned_seen, armed_seen, running_seen;
  logic tx_idle_seen, fault_seen, acknowledge_seen, divided_seen, divided_last;
  logic [3:0] lane_trained_seen, lane_quiet_seen;
  logic supervise_rst_n;

  selt_reset_sync link_reset_sync (
    .clk       (clk),
    .rst_in_n  (link_rst_n),
    .rst_out_n (supervise_rst_n)
  );

  selt_sync #(.WIDTH(17)) status_sync (
    .clk   (clk),
    .rst_n (supervise_rst_n),
    .d     ({pll_lock, link_trained, link_aligned, link_armed, link_running,
             link_tx_idle, link_fault, link_acknowledge, sclk_divided, lane_trained, lane_quiet}),
    .q     ({lock_seen, trained_seen, aligned_seen, armed_seen, running_seen,
             tx_idle_seen, fault_seen, acknowledge_seen, divided_seen, lane_trained_seen,
             lane_quiet_seen})
  );

  // ------------------------------------------------------------------
  // Clock monitor
  // ------------------------------------------------------------------
  // sclk_divided toggles every 8 sclk cycles. Both of its edges are
  // counted over 2^MONITOR_LOG core cycles and must fall within 10% of
  // the count at 70.656 MHz.
  localparam int EXPECTED = ((1 << MONITOR_LOG) * 70656) / (8 * CORE_KHZ);

  localparam logic [MONITOR_LOG-1:0] COUNT_MIN = MONITOR_LOG'(EXPECTED - EXPECTED / 10);
  localparam logic [MONITOR_LOG-1:0] COUNT_MAX = MONITOR_LOG'(EXPECTED + EXPECTED / 10 + 1);

  logic [MONITOR_LOG-1:0] monitor_time;
  logic [MONITOR_LOG-1:0] monitor_edges;
  logic                   monitor_end;
  logic                   monitor_good;
  logic                   monitor_fresh;

  assign monitor_end = (monitor_time == '1);

  always_ff @(posedge clk or negedge supervise_rst_n)
    if (!supervise_rst_n) begin
      monitor_time  <= '0;
      monitor_edges <= '0;
      monitor_good  <= 1'b0;
      monitor_fresh <= 1'b0;
      divided_last  <= 1'b0;
    end else begin
      divided_last  <= divided_seen;
      monitor_time  <= monitor_time + 1'b1;
      monitor_fresh <= monitor_end;
      if (monitor_end) begin
        monitor_good  <= (monitor_edges >= COUNT_MIN) && (monitor_edges <= COUNT_MAX);
        monitor_edges <= '0;
      end else if (divided_seen != divided_last && monitor_edges != '1) begin
        monitor_edges <= monitor_edges + 1'b1;
      end
    end

  // ------------------------------------------------------------------
  // Supervisor
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {
    SUPERVISE_RESET,
    SUPERVISE_LOCK,
    SUPERVISE_UNRESET,
    SUPERVISE_START,
    SUPERVISE_CHECK,
    SUPERVISE_UP
  } supervise_t;

  supervise_t                  supervise;
  logic [LOCK_TIMEOUT_LOG-1:0] wait_count;
  logic                        check_armed;
  logic                        lost;
  logic                        lost_sticky;
  logic                        lose;
  logic                        settings_overdue;
  logic                        fe_reset_last;
  logic                        fe_reset_change;

  assign fe_reset_change = (cfg_fe_reset != fe_reset_last);

  always_ff @(posedge clk or negedge supervise_rst_n)
    if (!supervise_rst_n) begin
      supervise     <= SUPERVISE_RESET;
      wait_count    <= '0;
      check_armed   <= 1'b0;
      pll_reset     <= 1'b1;
      gear_stop     <= 1'b1;
      gear_reset    <= 1'b1;
      link_release  <= 1'b0;
      fe_reset_last <= 1'b0;
    end else begin
      wait_count    <= wait_count + 1'b1;
      fe_reset_last <= cfg_fe_reset;

      case (supervise)
        SUPERVISE_RESET: begin
          pll_reset    <= 1'b1;
          gear_stop    <= 1'b1;
          gear_reset   <= 1'b1;
          link_release <= 1'b0;
          if (wait_count == LOCK_TIMEOUT_LOG'(63)) begin
            wait_count <= '0;
            supervise  <= SUPERVISE_LOCK;
          end
        end

        SUPERVISE_LOCK: begin
          pll_reset <= 1'b0;
          if (lock_seen && wait_count[5:0] == '1) begin
            wait_count <= '0;
            supervise  <= SUPERVISE_UNRESET;
          end else if (wait_count == '1) begin
            wait_count <= '0;
            supervise  <= SUPERVISE_RESET;
          end
        end

        // divider reset released while the edge clock is stopped
        SUPERVISE_UNRESET: begin
          if (wait_count[3:0] == 4'hF) begin
            gear_reset <= 1'b0;
            supervise  <= SUPERVISE_START;
          end
        end

        SUPERVISE_START: begin
          if (wait_count[3:0] == 4'hF) begin
            gear_stop   <= 1'b0;
            check_armed <= 1'b0;
            supervise   <= SUPERVISE_CHECK;
          end
        end

        SUPERVISE_CHECK: begin
          if (monitor_fresh) check_armed <= 1'b1;
          if (monitor_fresh && check_armed) begin
            wait_count <= '0;
            if (monitor_good && lock_seen) begin
              link_release <= 1'b1;
              supervise    <= SUPERVISE_UP;
            end else begin
              supervise <= SUPERVISE_RESET;
            end
          end
        end

        SUPERVISE_UP: begin
          if (lose) begin
            link_release <= 1'b0;
            wait_count   <= '0;
            supervise    <= SUPERVISE_RESET;
          end
        end

        default: supervise <= SUPERVISE_RESET;
      endcase

      // The front end restarts, so the link trains again on its new
      // output. This is no loss and sets no lost flag.
      if (fe_reset_change) begin
        link_release <= 1'b0;
        wait_count   <= '0;
        supervise    <= SUPERVISE_RESET;
      end
    end

  assign lose = (supervise == SUPERVISE_UP) && !fe_reset_change &&
                (!lock_seen || (monitor_fresh && !monitor_good) || fault_seen || settings_overdue);

  // ------------------------------------------------------------------
  // Loss cause
  // ------------------------------------------------------------------
  // On the core reset, like the lost flags. A loss in the cycle of a clear
  // wins, and so does a loss of this side against a watchdog reset. A link
  // fault counts as a training failure only while lock and monitor are
  // good, so a stopped clock reads as a clock loss when its lock falls
  // before the framing does.
  localparam logic [2:0] CAUSE_NONE     = 3'd0;
  localparam logic [2:0] CAUSE_CLOCK    = 3'd1;
  localparam logic [2:0] CAUSE_SETTINGS = 3'd2;
  localparam logic [2:0] CAUSE_TRAINING = 3'd3;

  logic [2:0] lose_cause;

  always_comb
    if (!lock_seen || (monitor_fresh && !monitor_good)) lose_cause = CAUSE_CLOCK;
    else if (settings_overdue)                          lose_cause = CAUSE_SETTINGS;
    else                                                lose_cause = CAUSE_TRAINING;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                    loss_cause <= CAUSE_NONE;
    else if (lose)                 loss_cause <= lose_cause;
    else if (watchdog_cause != '0) loss_cause <= watchdog_cause;
    else if (cause_clear)          loss_cause <= CAUSE_NONE;

  // Lost flags on the core reset, so a watchdog reset of the link keeps
  // them until the link is ready again or the host clears them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost        <= 1'b0;
      lost_sticky <= 1'b0;
    end else begin
      if (link_ready)   lost        <= 1'b0;
      if (status_clear) lost_sticky <= 1'b0;
      if (lose) begin
        lost        <= 1'b1;
        lost_sticky <= 1'b1;
      end
    end

  // ------------------------------------------------------------------
  // Settings handshake and bring-up
  // ------------------------------------------------------------------
  // Every bring-up sends a snapshot taken after the link is armed. A link
  // reset or a core reset therefore always ends with the current settings.
  typedef enum logic [1:0] {
    BRING_DOWN,
    BRING_START,
    BRING_UP
  } bring_t;

  bring_t      bring;
  logic        pending;
  logic        handshake_idle;
  logic        link_up;
  logic        start_send;
  logic        change_send;
  logic        refill_done;
  logic        refill_active;
  logic [10:0] refill_next;

  assign link_up        = (supervise == SUPERVISE_UP);
  assign handshake_idle = !request && !acknowledge_seen;
  assign start_send     = (bring == BRING_DOWN) && link_up && refill_done && armed_seen && session &&
                          handshake_idle;
  assign change_send    = (bring == BRING_UP) && link_up && running_seen && pending && handshake_idle;

  // No reset on the payload. A core reset must not change it while the link
  // may still be taking it.
  always_ff @(posedge clk)
    if (start_send || change_send)
      payload <= {cfg_silicon_mode, cfg_rx_enable, cfg_tx_enable, cfg_round_trip};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bring   <= BRING_DOWN;
      request <= 1'b0;
      pending <= 1'b0;
      session <= 1'b0;
    end else begin
      if (cfg_update) pending <= 1'b1;

      case (bring)
        BRING_DOWN: begin
          request <= 1'b0;
          session <= !running_seen;
          if (start_send) begin
            request <= 1'b1;
            pending <= 1'b0;
            bring   <= BRING_START;
          end
        end

        BRING_START: begin
          if (acknowledge_seen) request <= 1'b0;
          if (!link_up) begin
            request <= 1'b0;
            bring   <= BRING_DOWN;
          end else if (handshake_idle && running_seen) begin
            bring <= BRING_UP;
          end else if (handshake_idle && armed_seen) begin
            bring <= BRING_DOWN;
          end
        end

        BRING_UP: begin
          if (acknowledge_seen) request <= 1'b0;
          if (!link_up || !running_seen) begin
            request <= 1'b0;
            bring   <= BRING_DOWN;
          end else if (change_send) begin
            request <= 1'b1;
            pending <= 1'b0;
          end
        end

        default: bring <= BRING_DOWN;
      endcase
    end

  assign link_ready = link_up && (bring == BRING_UP) && running_seen;

  // The acknowledge comes only once a change is in force, so every setting
  // given to this side has taken effect while the handshake is idle.
  assign settings_current = link_ready && !pending && !cfg_update && handshake_idle;

  // Handshake time-out. A change taken in a boundary cycle waits one whole
  // symbol, and a link that runs past SETTINGS_TIMEOUT is dropped as lost.
  localparam int TIMER_W = $clog2(SETTINGS_TIMEOUT + 1);

  logic [TIMER_W-1:0] handshake_time;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                          handshake_time <= '0;
    else if (!link_up || handshake_idle) handshake_time <= '0;
    else if (!settings_overdue)          handshake_time <= handshake_time + 1'b1;

  assign settings_overdue = (handshake_time == TIMER_W'(SETTINGS_TIMEOUT));

  // ------------------------------------------------------------------
  // TX copy refill
  // ------------------------------------------------------------------
  // A refill pass is one write per address from 0 to 2047 in order. The
  // request rises only after the link is released from its reset, and a
  // pass cut by another reset starts again.
  assign refill_active     = link_up && (bring == BRING_DOWN) && !refill_done && !running_seen;
  assign txcopy_refill_req = refill_active;
  assign txcopy_accept     = ((bring == BRING_DOWN) && !running_seen) ||
                             ((bring == BRING_UP) && tx_idle_seen && handshake_idle && !pending);

  assign copy_write_enable  = txcopy_wr_en && txcopy_accept;
  assign copy_write_address = txcopy_wr_addr;
  assign copy_write_data    = txcopy_wr_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refill_done <= 1'b0;
      refill_next <= '0;
    end else if (!link_up) begin
      refill_done <= 1'b0;
      refill_next <= '0;
    end else if (refill_active && copy_write_enable) begin
      if (txcopy_wr_addr == refill_next) begin
        refill_next <= refill_next + 11'd1;
        if (refill_next == 11'd2047) refill_done <= 1'b1;
      end else begin
        refill_next <= (txcopy_wr_addr == 11'd0) ? 11'd1 : 11'd0;
      end
    end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------
  assign link_status = {lane_quiet_seen, lane_trained_seen, lost_sticky, lost, refill_active,
                        running_seen, armed_seen, aligned_seen, trained_seen, lock_seen};

  // ------------------------------------------------------------------
  // Lane training result
  // ------------------------------------------------------------------
  // Taps and offsets change only at the end of a scan and cross bit by bit.
  // A word is taken only when two successive samples agree, so it never
  // mixes two scans. Offset 13 is reported as -1.
  logic [3:0][6:0]  lane_tap_seen;
  logic [3:0][3:0]  lane_offset_seen;
  logic [3:0][15:0] lane_word;
  logic [3:0][15:0] lane_word_last;

  selt_sync #(.WIDTH(44)) lane_sync (
    .clk   (clk),
    .rst_n (supervise_rst_n),
    .d     ({lane_tap, lane_offset}),
    .q     ({lane_tap_seen, lane_offset_seen})
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lane_words
    assign lane_word[lane] = {lane_trained_seen[lane], lane_quiet_seen[lane], 3'b000,
                              (lane_offset_seen[lane] == 4'd13) ? 3'b111 : lane_offset_seen[lane][2:0],
                              1'b0, lane_tap_seen[lane]};
  end

  always_ff @(posedge clk or negedge supervise_rst_n)
    if (!supervise_rst_n) begin
      lane_word_last <= '0;
      lane_result    <= '0;
    end else begin
      lane_word_last <= lane_word;
      if (lane_word == lane_word_last) lane_result <= lane_word;
    end

endmodule
