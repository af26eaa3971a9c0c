// ------------------------------------------------------------------
// selt_eth_rgmii_rx.sv - RGMII receive capture, ECP5 IDDRX1F
// ------------------------------------------------------------------
module selt_eth_rgmii_rx #(
  parameter int DATA_DELAY_TAPS = 100
) (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error
);

  logic [3:0] delayed_data;
  logic       delayed_ctl;
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

  // DDR capture
  // The PHY delays RXC by its internal RGMII delay. Data is delayed here by
  // the insertion delay of the RXC clock tree, so the 2 ns lag holds at the
  // IDDRX1F.
  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY_TAPS)) data_delay (
      .A (rgmii_rxd[i]),
      .Z (delayed_data[i])
    );

    IDDRX1F data_capture (
      .D    (delayed_data[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rise_data[i]),
      .Q1   (fall_data[i])
    );
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY_TAPS)) ctl_delay (
    .A (rgmii_rx_ctl),
    .Z (delayed_ctl)
  );

  IDDRX1F ctl_capture (
    .D    (delayed_ctl),
    .SCLK (rx_clk),
    .RST  (1'b0),
    .Q0   (rise_ctl),
    .Q1   (fall_ctl)
  );

  // byte and status
  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      rx_data  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_data  <= {fall_data, rise_data};
      rx_valid <= rise_ctl;
      rx_error <= rise_ctl ^ fall_ctl;
    end

endmodule
