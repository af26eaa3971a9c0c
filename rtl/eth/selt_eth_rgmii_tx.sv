// ------------------------------------------------------------------
// selt_eth_rgmii_tx.sv - RGMII transmit drive, ECP5 ODDRX1F
// ------------------------------------------------------------------
module selt_eth_rgmii_tx (
  input  logic       tx_clk,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  // DDR drive
  // TXC leaves edge-aligned with the data. The PHY adds its internal
  // transmit delay, so no DELAYG is placed here.
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_drive (
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .SCLK (tx_clk),
      .RST  (1'b0),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F ctl_drive (
    .D0   (tx_enable),
    .D1   (tx_enable),
    .SCLK (tx_clk),
    .RST  (1'b0),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F clock_drive (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (tx_clk),
    .RST  (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
