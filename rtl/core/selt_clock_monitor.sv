// ------------------------------------------------------------------
// selt_clock_monitor.sv - front-end clock check and link supervision
// ------------------------------------------------------------------
module selt_clock_monitor #(
  parameter int WINDOW_LOG2   = 14,
  parameter int EXPECTED      = 2680,
  parameter int TOLERANCE     = 168,
  parameter int HOLD_CYCLES   = 256,
  parameter int TIMEOUT_LOG2  = 22
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pll_locked,

  input  logic [2:0] fe_sclk,
  input  logic [2:0] fe_sclk_rst_n,

  input  logic [2:0] link_trained,
  input  logic [2:0] link_ready,

  output logic [2:0] clock_present,
  output logic [2:0] fe_hold,
  output logic [2:0] fe_running,
  output logic [2:0] fe_lost,
  output logic [7:0] relock_count [3],
  output logic [2:0] watchdog_cause [3]
);

  localparam int COUNT_W = $clog2(EXPECTED + TOLERANCE + 2);

  // ----------------------------------------------------------------
  // Window timer
  // ----------------------------------------------------------------
  logic [WINDOW_LOG2-1:0] window;
  logic                   window_end;

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) window <= '0;
    else        window <= window + 1'b1;

  assign window_end = &window;

  for (genvar f = 0; f < 3; f++) begin : g_fe

    // --------------------------------------------------------------
    // Divided clock in the front-end domain
    // --------------------------------------------------------------
    // Bit 3 holds each level for eight sclk cycles (6.1 core cycles), so
    // every level survives the two-flop synchronizer.
    logic [3:0] divider;

    always_ff @(posedge fe_sclk[f] or negedge fe_sclk_rst_n[f])
      if (!fe_sclk_rst_n[f]) divider <= '0;
      else                   divider <= divider + 1'b1;

    logic level;
    logic level_last;

    selt_sync level_sync (.clk(core_clk), .rst_n(rst_n), .d(divider[3]), .q(level));

    always_ff @(posedge core_clk or negedge rst_n)
      if (!rst_n) level_last <= 1'b0;
      else        level_last <= level;

    // --------------------------------------------------------------
    // Edge count per window
    // --------------------------------------------------------------
    logic [COUNT_W-1:0] edges;
    logic               in_range;
    logic [1:0]         good_windows;
    logic [1:0]         bad_windows;
    logic               clock_bad;

    assign in_range = (edges >= COUNT_W'(EXPECTED - TOLERANCE)) &&
                      (edges <= COUNT_W'(EXPECTED + TOLERANCE));

    always_ff @(posedge core_clk or negedge rst_n)
      if (!rst_n) begin
        edges            <= '0;
        good_windows     <= '0;
        bad_windows      <= '0;
        clock_present[f] <= 1'b0;
      end else if (window_end) begin
        edges <= '0;
        if (!in_range) begin
          good_windows     <= '0;
          clock_present[f] <= 1'b0;
          if (bad_windows != 2'd2) bad_windows <= bad_windows + 1'b1;
        end else if (good_windows != 2'd2) begin
          good_windows <= good_windows + 1'b1;
        end else begin
          clock_present[f] <= 1'b1;
        end
        if (in_range) bad_windows <= '0;
      end else if (level != level_last && edges != '1) begin
        edges <= edges + 1'b1;
      end

    // --------------------------------------------------------------
    // Link supervision
    // --------------------------------------------------------------
    // The link retrains on its own after a loss. The watchdog resets it
    // only when its status disagrees with this monitor or when bring-up
    // stalls, and the reset is a timed pulse, because the link needs its
    // reset released to restart the PLL that makes fe_sclk.
    typedef enum logic [1:0] {WATCH, PULSE, BACKOFF} watchdog_t;

    watchdog_t             state;
    logic [TIMEOUT_LOG2:0] timer;
    logic [TIMEOUT_LOG2:0] not_ready_time;
    logic                  ready_last;
    logic                  disagree;
    logic                  stalled;

    // two bad windows in a row, so a partial first window is never a loss
    assign clock_bad = (bad_windows == 2'd2);
    assign disagree  = link_ready[f] && (clock_bad || !link_trained[f]);
    assign stalled  = not_ready_time[TIMEOUT_LOG2] && clock_present[f] && pll_locked;

    always_ff @(posedge core_clk or negedge rst_n)
      if (!rst_n) begin
        state             <= WATCH;
        timer             <= '0;
        not_ready_time    <= '0;
        ready_last        <= 1'b0;
        fe_lost[f]        <= 1'b0;
        relock_count[f]   <= '0;
        watchdog_cause[f] <= '0;
      end else begin
        ready_last <= link_ready[f];

        // Reported in the first cycle of the reset. A disagreement with the
        // clock present means the link has lost lock or training, which the
        // link reports itself.
        watchdog_cause[f] <= '0;
        if (state == WATCH && stalled)                    watchdog_cause[f] <= 3'd4;
        if (state == WATCH && link_ready[f] && clock_bad) watchdog_cause[f] <= 3'd1;

        fe_lost[f] <= ready_last && !link_ready[f];
        if (link_ready[f] && !ready_last && relock_count[f] != '1)
          relock_count[f] <= relock_count[f] + 1'b1;

        if (link_ready[f] || state != WATCH) not_ready_time <= '0;
        else if (!not_ready_time[TIMEOUT_LOG2]) not_ready_time <= not_ready_time + 1'b1;

        timer <= timer + 1'b1;
        case (state)
          WATCH:
            if (disagree || stalled) begin
              state <= PULSE;
              timer <= '0;
            end

          PULSE:
            if (timer == (TIMEOUT_LOG2+1)'(HOLD_CYCLES)) begin
              state <= BACKOFF;
              timer <= '0;
            end

          default:
            if (timer[TIMEOUT_LOG2]) state <= WATCH;
        endcase
      end

    assign fe_hold[f]    = (state == PULSE);
    assign fe_running[f] = link_ready[f];

  end

endmodule
