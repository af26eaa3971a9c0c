// ------------------------------------------------------------------
// four_state_tb.sv - unknown control outputs of the image after reset
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module four_state_tb;

  // ================================================================
  // Run options
  // ================================================================
  longint run_us     = 200;
  longint check_from = 40;
  string  bad_pin    = "";

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("check_from_us=%d", check_from));
    void'($value$plusargs("bad_pin=%s", bad_pin));
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // ================================================================
  // Board
  // ================================================================
  logic osc_clk    = 1'b0;
  logic phy_clk125 = 1'b0;
  logic rgmii_rxc  = 1'b0;
  logic fe_clock   = 1'b0;
  logic button_n   = 1'b0;

  always #18519 osc_clk    = ~osc_clk;
  always #3999  phy_clk125 = ~phy_clk125;
  always #4001  rgmii_rxc  = ~rgmii_rxc;

  // forwarded clock of every front end, seven bits high and seven low
  always #14153 fe_clock = ~fe_clock;

  logic [7:0]  led;
  logic [11:0] fe_tx_data;
  logic [2:0]  fe_tx_clk;
  logic [2:0]  fe_reset_n;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;

  pullup (phy_mdio);

  selt_top dut (
    .osc_clk        (osc_clk),
    .button_n       (button_n),
    .led            (led),
    .fe_rx_clk      ({3{fe_clock}}),
    .fe_rx_data     (12'h000),
    .fe_tx_data     (fe_tx_data),
    .fe_tx_clk      (fe_tx_clk),
    .fe_reset_n     (fe_reset_n),
    .phy_clk125     (phy_clk125),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rx_ctl   (1'b0),
    .rgmii_rxd      (4'h0),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  selt_sdram_model sdram (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm), .dq (sdram_dq)
  );

  // ================================================================
  // Watched pins
  // ================================================================
  // DQ counts only where the image drives it, and MDIO is read through
  // its pull-up, so a driven unknown or a contention shows on both.
  localparam int GROUPS = 21;

  logic [15:0] dq_enable;
  logic [15:0] dq_driven;

  localparam int BITS = $bits({led, fe_tx_data, fe_tx_clk, fe_reset_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc,
                               phy_mdio, phy_reset_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                               sdram_we_n, sdram_ba, sdram_a, sdram_dqm, dq_enable, dq_driven});
  logic [BITS-1:0] pins;
  logic [BITS-1:0] pins_settled;

  // each enable is the inverse of its pad's tristate register
  for (genvar i = 0; i < 16; i++) begin : g_dq
    assign dq_enable[i] = !dut.memory.phy.gen_ecp5.gen_dq[i].pad_off;
    assign dq_driven[i] = dq_enable[i] === 1'b0 ? 1'b0 : sdram_dq[i];
  end

  assign pins = {led, fe_tx_data, fe_tx_clk, fe_reset_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_mdio,
                 phy_reset_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                 sdram_a, sdram_dqm, dq_enable, dq_driven};

  // Values are judged 1 ps after they change, so that zero-time steps
  // inside the primitive models are not taken for unknowns.
  assign #1 pins_settled = pins;

  function automatic string unknown_groups(input logic [BITS-1:0] value);
    string names [GROUPS] = '{"led", "fe_tx_data", "fe_tx_clk", "fe_reset_n", "rgmii_txc", "rgmii_tx_ctl",
                              "rgmii_txd", "phy_mdc", "phy_mdio", "phy_reset_n", "sdram_clk", "sdram_cke",
                              "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a",
                              "sdram_dqm", "dq_enable", "sdram_dq"};
    int    widths [GROUPS] = '{8, 12, 3, 3, 1, 1, 4, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 13, 2, 16, 16};
    int    top = BITS;
    string list = "";
    int    total = 0;
    for (int g = 0; g < GROUPS; g++) total += widths[g];
    if (total != BITS) $fatal(1, "pin groups cover %0d of %0d bits", total, BITS);
    for (int g = 0; g < GROUPS; g++) begin
      logic [BITS-1:0] field;
      field = (value >> (top - widths[g])) & ((BITS'(1) << widths[g]) - 1);
      if (^field === 1'bx) list = {list, " ", names[g]};
      top -= widths[g];
    end
    return list;
  endfunction

  // ================================================================
  // Checks
  // ================================================================
  bit     checking = 1'b0;
  int     unknowns = 0;
  longint release_ps;
  longint last_unknown_ps = 0;
  string  last_unknown = "";

  always @(pins_settled)
    if (^pins_settled === 1'bx) begin
      last_unknown_ps = $time;
      last_unknown    = unknown_groups(pins_settled);
      if (checking) begin
        unknowns++;
        if (unknowns <= 10) $display("FAIL %0t ns: unknown on%s", $time / 1000, last_unknown);
      end
    end

  int edges_tx_clk [3];
  int edges_txc;
  int edges_sdram_clk;

  for (genvar f = 0; f < 3; f++) begin : g_edges
    always @(posedge fe_tx_clk[f]) if (checking) edges_tx_clk[f]++;
  end

  always @(posedge rgmii_txc) if (checking) edges_txc++;
  always @(posedge sdram_clk) if (checking) edges_sdram_clk++;

  // last release of every domain reset
  logic [8:0] domain_rst_n;
  longint     released_ps;

  assign domain_rst_n = {dut.por_rst_n, dut.core_rst_n, dut.host_rst_n, dut.mem_rst_n, dut.eth_rx_rst_n,
                         dut.eth_tx_rst_n, dut.link_rst_n};

  always @(domain_rst_n) if (&domain_rst_n === 1'b1) released_ps = $time;

  // planted unknown on one pin group
  initial begin
    if (bad_pin != "") begin
      wait (checking);
      #(20_000_000);
      $display("%0t ns: unknown forced on %s", $time / 1000, bad_pin);
      if (bad_pin == "sdram_cke")       force sdram_cke     = 1'bx;
      else if (bad_pin == "fe_reset_n") force fe_reset_n[1] = 1'bx;
      else if (bad_pin == "rgmii_txd")  force rgmii_txd[2]  = 1'bz;
      else                              check(1'b0, {"unknown pin for +bad_pin: ", bad_pin});
    end
  end

  // ================================================================
  // Sequence
  // ================================================================
  initial begin
    $display("four-state run: %0d us, outputs checked from %0d us after the button release", run_us, check_from);
    #(1_000_000);
    button_n   = 1'b1;
    release_ps = $time;

    #(check_from * 1_000_000);
    if (^pins_settled === 1'bx)
      $display("FAIL %0t ns: unknown on%s when checks start", $time / 1000, unknown_groups(pins_settled));
    check(^pins_settled !== 1'bx, "every control output known when checks start");
    checking = 1'b1;

    #((run_us - check_from) * 1_000_000);
    checking = 1'b0;
    check(&domain_rst_n === 1'b1, $sformatf("every domain out of reset, last at %0.1f us after the button release",
                                             real'(released_ps - release_ps) / 1.0e6));
    check(unknowns == 0, $sformatf("%0d changes to an unknown control output after %0d us", unknowns, check_from));
    check(led[0] === 1'b1, "board PLL locked (led[0])");
    check(phy_reset_n === 1'b1, "PHY out of reset");
    check(sdram_cke === 1'b1, "SDRAM clock enable high after its power-up wait");
    for (int f = 0; f < 3; f++)
      check(edges_tx_clk[f] > 1000, $sformatf("front end %0d TX clock running, %0d edges", f, edges_tx_clk[f]));
    check(edges_txc > 1000, $sformatf("RGMII TX clock running, %0d edges", edges_txc));
    check(edges_sdram_clk > 1000, $sformatf("SDRAM clock running, %0d edges", edges_sdram_clk));
    $display("four-state run: %0d us simulated, domain resets released %0.1f us after the button",
             $time / 1_000_000, real'(released_ps - release_ps) / 1.0e6);
    $display("four-state run: last unknown %0.1f us after the button release, on%s",
             real'(last_unknown_ps - release_ps) / 1.0e6, last_unknown);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
