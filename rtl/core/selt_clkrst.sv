// ------------------------------------------------------------------
// selt_clkrst.sv - board PLL and per-domain reset control
// ------------------------------------------------------------------
module selt_clkrst #(
  parameter int SOFT_RESET_CYCLES = 16,
  parameter int ETH_RESET_DELAY   = 4096
) (
  input  logic       osc_clk,
  input  logic       button_n,

  output logic       core_clk,
  output logic       mem_clk,
  output logic       sdram_clk,
  output logic       pll_locked,

  input  logic       eth_rx_clk,
  input  logic       eth_tx_clk,

  // software resets, pulses in core_clk
  input  logic       soft_reset_core,
  input  logic       soft_reset_mem,
  input  logic       soft_reset_eth,
  input  logic [2:0] soft_reset_fe,

  // link supervision holds, core_clk
  input  logic [2:0] fe_hold,

  output logic       por_rst_n,
  output logic       core_rst_n,
  output logic       host_rst_n,
  output logic       mem_rst_n,
  output logic       eth_rx_rst_n,
  output logic       eth_tx_rst_n,
  output logic [2:0] link_rst_n,
  output logic [5:0] domain_in_reset
);

  // ----------------------------------------------------------------
  // Board PLL
  // ----------------------------------------------------------------
  // VCO 432 MHz = 27 MHz x 2 (CLKFB_DIV) x 8 (CLKOP_DIV), feedback from CLKOP.
  // CLKOS2 lags CLKOS by 2 7/8 VCO periods (6.656 ns) for the SDRAM clock
  // pin. Half a cycle would leave no read data hold margin.
  logic clkop;
  logic clkos;
  logic clkos2;
  logic lock;

  (* FREQUENCY_PIN_CLKI   = "27"  *)
  (* FREQUENCY_PIN_CLKOP  = "54"  *)
  (* FREQUENCY_PIN_CLKOS  = "108" *)
  (* FREQUENCY_PIN_CLKOS2 = "108" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (7),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (4),
    .CLKOS2_CPHASE    (5),
    .CLKOS2_FPHASE    (7)
  ) pll (
    .CLKI         (osc_clk),
    .CLKFB        (clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clkop),
    .CLKOS        (clkos),
    .CLKOS2       (clkos2),
    .CLKOS3       (),
    .LOCK         (lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign core_clk  = clkop;
  assign mem_clk   = clkos;
  assign sdram_clk = clkos2;

  // ----------------------------------------------------------------
  // Power-on reset
  // ----------------------------------------------------------------
  logic board_rst_n;

  assign board_rst_n = button_n & lock;

  selt_reset_sync por_sync (.clk(core_clk), .rst_in_n(board_rst_n), .rst_out_n(por_rst_n));

  selt_sync lock_sync (.clk(core_clk), .rst_n(por_rst_n), .d(lock), .q(pll_locked));

  // ----------------------------------------------------------------
  // Software reset stretchers
  // ----------------------------------------------------------------
  localparam int STRETCH_W = $clog2(SOFT_RESET_CYCLES + 1);
  localparam int DELAY_W   = $clog2(ETH_RESET_DELAY + 1);

  logic                 eth_request_due;
  logic [5:0]           request;
  logic [5:0]           active;
  logic [STRETCH_W-1:0] remaining [6];

  assign request = {soft_reset_fe, eth_request_due, soft_reset_mem, soft_reset_core};

  for (genvar d = 0; d < 6; d++) begin : g_stretch
    always_ff @(posedge core_clk or negedge por_rst_n)
      if (!por_rst_n) begin
        remaining[d] <= '0;
        active[d]    <= 1'b0;
      end else if (request[d]) begin
        remaining[d] <= STRETCH_W'(SOFT_RESET_CYCLES);
        active[d]    <= 1'b1;
      end else if (remaining[d] != '0) begin
        remaining[d] <= remaining[d] - 1'b1;
      end else begin
        active[d]    <= 1'b0;
      end
  end

  // Delay the Ethernet reset so that the reply to the write that asked
  // for it leaves the PHY before the host port is cleared.
  logic               eth_pending;
  logic [DELAY_W-1:0] eth_delay;

  always_ff @(posedge core_clk or negedge por_rst_n)
    if (!por_rst_n) begin
      eth_pending     <= 1'b0;
      eth_delay       <= '0;
      eth_request_due <= 1'b0;
    end else begin
      eth_request_due <= 1'b0;
      if (soft_reset_eth && !eth_pending) begin
        eth_pending <= 1'b1;
        eth_delay   <= DELAY_W'(ETH_RESET_DELAY);
      end else if (eth_pending) begin
        if (eth_delay == '0) begin
          eth_pending     <= 1'b0;
          eth_request_due <= 1'b1;
        end else begin
          eth_delay <= eth_delay - 1'b1;
        end
      end
    end

  // ----------------------------------------------------------------
  // Domain resets
  // ----------------------------------------------------------------
  // Each source is a core_clk flop, so the asynchronous assertion is
  // glitch free. Release is synchronous to the domain's own clock.
  logic       core_source_n;
  logic       mem_source_n;
  logic       eth_source_n;
  logic [2:0] fe_source_n;

  always_ff @(posedge core_clk or negedge por_rst_n)
    if (!por_rst_n) begin
      core_source_n <= 1'b0;
      mem_source_n  <= 1'b0;
      eth_source_n  <= 1'b0;
      fe_source_n   <= '0;
    end else begin
      core_source_n <= !active[0];
      mem_source_n  <= !active[1];
      eth_source_n  <= !active[2];
      fe_source_n   <= ~(active[5:3] | fe_hold);
    end

  selt_reset_sync core_sync   (.clk(core_clk),   .rst_in_n(core_source_n), .rst_out_n(core_rst_n));
  selt_reset_sync host_sync   (.clk(core_clk),   .rst_in_n(eth_source_n),  .rst_out_n(host_rst_n));
  selt_reset_sync mem_sync    (.clk(mem_clk),    .rst_in_n(mem_source_n),  .rst_out_n(mem_rst_n));
  selt_reset_sync eth_rx_sync (.clk(eth_rx_clk), .rst_in_n(eth_source_n),  .rst_out_n(eth_rx_rst_n));
  selt_reset_sync eth_tx_sync (.clk(eth_tx_clk), .rst_in_n(eth_source_n),  .rst_out_n(eth_tx_rst_n));

  // Link resets stay in core_clk. The link synchronizes them and sequences
  // its own PLL, edge clock and divider resets from there.
  assign link_rst_n = fe_source_n;

  // reset status seen from core_clk
  logic mem_rst_seen_n;
  logic eth_rst_seen_n;

  selt_sync #(.WIDTH(2)) status_sync (
    .clk   (core_clk),
    .rst_n (por_rst_n),
    .d     ({mem_rst_n, eth_rx_rst_n & eth_tx_rst_n}),
    .q     ({mem_rst_seen_n, eth_rst_seen_n})
  );

  assign domain_in_reset = {~fe_source_n, !eth_rst_seen_n || !host_rst_n, !mem_rst_seen_n, !core_rst_n};

endmodule
