// ------------------------------------------------------------------
// selt_link_ooc.sv - front-end links and bridges on real pins
// ------------------------------------------------------------------
module selt_link_ooc #(
  parameter int LINKS = 1
) (
  input  logic               core_clk,
  input  logic               core_rst_pin_n,
  input  logic               cfg_serial,
  input  logic [LINKS-1:0]   fe_rx_clk,
  input  logic [4*LINKS-1:0] fe_rx_data,
  output logic [4*LINKS-1:0] fe_tx_data,
  output logic [LINKS-1:0]   fe_tx_clk,
  output logic [LINKS-1:0]   fe_reset_n,
  output logic               status_out
);

  logic core_rst_n;

  selt_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .rst_out_n (core_rst_n)
  );

  // ------------------------------------------------------------------
  // Settings loaded serially
  // ------------------------------------------------------------------
  logic [25:0] settings;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) settings <= '0;
    else             settings <= {settings[24:0], cfg_serial};

  // ------------------------------------------------------------------
  // Player stand-in
  // ------------------------------------------------------------------
  logic [LINKS-1:0] refill_request;
  logic [LINKS-1:0] accept;
  logic             write_enable;
  logic [10:0]      write_address;
  logic [13:0]      write_data;

  assign write_enable = |refill_request || settings[25];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      write_address <= '0;
      write_data    <= 14'h1;
    end else if (write_enable) begin
      write_address <= write_address + 11'd1;
      write_data    <= {write_data[12:0], write_data[13] ^ write_data[12] ^ write_data[10]};
    end

  // ------------------------------------------------------------------
  // Links, bridges and a reader per port
  // ------------------------------------------------------------------
  logic [15:0]        core_time;
  logic [4*LINKS-1:0] port_check;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_time <= '0;
    else             core_time <= core_time + 16'd1;

  for (genvar fe = 0; fe < LINKS; fe++) begin : front_end
    logic             link_ready;
    logic [7:0]       link_status;
    logic             sclk;
    logic             sclk_rst_n;
    logic [3:0]       window_valid;
    logic [10:0]      window_index;
    logic [3:0][13:0] window_sample;
    logic             window_kept;
    logic [2:0]       loss_cause;
    logic [3:0][15:0] lane_result;

    selt_fe_link #(
      .EDGE_BRIDGE    (LINKS == 2 && fe == 0),
      .CLOCK_LANE_BEL (fe == 0 ? "X0/Y11/IOLOGICA" : "X0/Y92/IOLOGICC")
    ) link (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .link_rst_n        (1'b1),
      .cfg_round_trip    (settings[10:0]),
      .cfg_tx_enable     (settings[14:11]),
      .cfg_rx_enable     (settings[18:15]),
      .cfg_silicon_mode  (1'b0),
      .cfg_update        (settings[19]),
      .cfg_train_log2    (settings[23:20]),
      .cfg_fe_reset      (settings[24]),
      .status_clear      (settings[22]),
      .link_ready        (link_ready),
      .link_status       (link_status),
      .cause_clear       (settings[21]),
      .watchdog_cause    (settings[2:0]),
      .loss_cause        (loss_cause),
      .lane_result       (lane_result),
      .txcopy_wr_en      (write_enable),
      .txcopy_wr_addr    (write_address),
      .txcopy_wr_data    (write_data),
      .txcopy_refill_req (refill_request[fe]),
      .txcopy_accept     (accept[fe]),
      .fe_rx_clk         (fe_rx_clk[fe]),
      .fe_rx_data        (fe_rx_data[4*fe +: 4]),
      .fe_tx_data        (fe_tx_data[4*fe +: 4]),
      .fe_tx_clk         (fe_tx_clk[fe]),
      .fe_reset_n        (fe_reset_n[fe]),
      .fe_sclk           (sclk),
      .fe_sclk_rst_n     (sclk_rst_n),
      .sample_phase      (),
      .sample_counter    (),
      .window_valid      (window_valid),
      .window_index      (window_index),
      .window_sample     (window_sample),
      .window_kept       (window_kept)
    );

    for (genvar port = 0; port < 4; port++) begin : lane
      logic        slot_ready;
      logic [15:0] slot_stamp;
      logic        read_enable;
      logic [10:0] read_address;
      logic [15:0] read_data;
      logic        release_slot;
      logic        overrun;
      logic        abort;
      logic [15:0] sum;

      selt_bridge bridge (
        .wr_clk       (sclk),
        .wr_rst_n     (sclk_rst_n),
        .wr_valid     (window_valid[port]),
        .wr_index     (window_index),
        .wr_sample    (window_sample[port]),
        .wr_kept      (window_kept),
        .rd_clk       (core_clk),
        .rd_rst_n     (core_rst_n),
        .core_time    (core_time),
        .slot_ready   (slot_ready),
        .slot_stamp   (slot_stamp),
        .rd_en        (read_enable),
        .rd_addr      (read_address),
        .rd_data      (read_data),
        .slot_release (release_slot),
        .overrun      (overrun),
        .slot_abort   (abort)
      );

      always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
          read_enable  <= 1'b0;
          read_address <= '0;
          release_slot <= 1'b0;
          sum          <= '0;
        end else begin
          release_slot <= 1'b0;
          read_enable  <= slot_ready && !release_slot && !abort;
          if (read_enable) read_address <= read_address + 11'd1;
          if (read_enable && read_address == 11'd2047) release_slot <= 1'b1;
          sum <= sum + read_data + slot_stamp;
        end

      assign port_check[4*fe + port] = ^{sum, overrun, link_status, link_ready, loss_cause, lane_result[port]};
    end
  end

  always_ff @(posedge core_clk)
    status_out <= ^{port_check, accept};

endmodule
