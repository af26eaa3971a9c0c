// ------------------------------------------------------------------
// selt_eth_host.sv - gigabit Ethernet host port
// ------------------------------------------------------------------
module selt_eth_host #(
  parameter logic [47:0] LOCAL_MAC    = 48'h02_53_45_4C_54_01,
  parameter logic [31:0] LOCAL_IP     = 32'hC0_A8_01_32,
  parameter logic [15:0] LOCAL_PORT   = 16'd4660,
  parameter int          QUIET_CYCLES = 25_000_000,
  parameter int          ROUND_CYCLES = 1_500
) (
  // RGMII
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic        phy_clk125,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  // resets, each released in its own clock
  input  logic        eth_rx_rst_n,
  input  logic        eth_tx_rst_n,

  // register bus
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [31:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  output logic        reg_rsp_ready,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error,

  // memory client, eth_tx_clk side
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [23:0] mem_req_addr,
  output logic [8:0]  mem_req_len,
  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [15:0] mem_wr_data,
  input  logic        mem_rd_valid,
  output logic        mem_rd_ready,
  input  logic [15:0] mem_rd_data,
  input  logic        mem_abort
);

  wire eth_rx_clk = rgmii_rxc;
  wire eth_tx_clk = phy_clk125;

  // block reads only
  assign mem_req_write = 1'b0;
  assign mem_wr_valid  = 1'b0;
  assign mem_wr_data   = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_wr_ready = mem_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // ================================================================
  // Receive path, eth_rx_clk
  // ================================================================

  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_error;
  logic       ring_wr_valid;
  logic [7:0] ring_wr_data;
  logic       ring_wr_last;
  logic       ring_wr_commit;
  logic       ring_wr_discard;
  logic        item_notice;
  logic [15:0] item_length;
  logic [23:0] item_address;

  selt_eth_rgmii_rx rgmii_rx (
    .rx_clk       (eth_rx_clk),
    .rx_rst_n     (eth_rx_rst_n),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error)
  );

  selt_eth_mac_rx #(.LOCAL_MAC(LOCAL_MAC)) mac_rx (
    .rx_clk     (eth_rx_clk),
    .rx_rst_n   (eth_rx_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_error   (rx_error),
    .wr_valid   (ring_wr_valid),
    .wr_data    (ring_wr_data),
    .wr_last    (ring_wr_last),
    .wr_commit  (ring_wr_commit),
    .wr_discard (ring_wr_discard),
    .item_notice  (item_notice),
    .item_length  (item_length),
    .item_address (item_address)
  );

  // ================================================================
  // Frame crossing
  // ================================================================

  logic       ring_alive;
  logic       ring_frame_ready;
  logic       ring_available;
  logic       ring_rd_en;
  logic [7:0] ring_rd_data;
  logic       ring_rd_last;
  logic       ring_release;
  logic [10:0] ring_release_count;

  selt_eth_rx_ring ring (
    .rx_clk         (eth_rx_clk),
    .rx_rst_n       (eth_rx_rst_n),
    .wr_valid       (ring_wr_valid),
    .wr_data        (ring_wr_data),
    .wr_last        (ring_wr_last),
    .wr_commit      (ring_wr_commit),
    .wr_discard     (ring_wr_discard),
    .tx_clk         (eth_tx_clk),
    .tx_rst_n       (eth_tx_rst_n),
    .rd_alive       (ring_alive),
    .rd_frame_ready (ring_frame_ready),
    .rd_available   (ring_available),
    .rd_en          (ring_rd_en),
    .rd_data        (ring_rd_data),
    .rd_last        (ring_rd_last),
    .rd_release       (ring_release),
    .rd_release_count (ring_release_count)
  );

  // ================================================================
  // Engine and transmit path, eth_tx_clk
  // ================================================================

  logic        tx_start;
  logic        tx_arp;
  logic [47:0] tx_peer_mac;
  logic [31:0] tx_peer_ip;
  logic [15:0] tx_peer_port;
  logic [9:0]  tx_payload_words;
  logic        tx_early;
  logic [9:0]  tx_ready_words;
  logic        tx_cut;
  logic        tx_busy;
  logic        tx_spoiled;
  logic        reply_rd_en;
  logic [9:0]  reply_rd_addr;
  logic [15:0] reply_rd_data;
  logic [7:0]  tx_data;
  logic        tx_enable;

  logic        bus_alive;
  logic        bus_abort;
  logic        bus_waiting;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [31:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  selt_eth_engine #(
    .LOCAL_IP     (LOCAL_IP),
    .LOCAL_PORT   (LOCAL_PORT),
    .QUIET_CYCLES (QUIET_CYCLES),
    .ROUND_CYCLES (ROUND_CYCLES)
  ) engine (
    .clk              (eth_tx_clk),
    .rst_n            (eth_tx_rst_n),
    .ring_alive       (ring_alive),
    .ring_frame_ready (ring_frame_ready),
    .ring_available   (ring_available),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_data     (ring_rd_data),
    .ring_rd_last     (ring_rd_last),
    .ring_release     (ring_release),
    .ring_release_count (ring_release_count),
    .item_notice      (item_notice),
    .item_length_rx   (item_length),
    .item_address_rx  (item_address),
    .tx_start         (tx_start),
    .tx_arp           (tx_arp),
    .tx_peer_mac      (tx_peer_mac),
    .tx_peer_ip       (tx_peer_ip),
    .tx_peer_port     (tx_peer_port),
    .tx_payload_words (tx_payload_words),
    .tx_early         (tx_early),
    .tx_ready_words   (tx_ready_words),
    .tx_cut           (tx_cut),
    .tx_busy          (tx_busy),
    .tx_spoiled       (tx_spoiled),
    .reply_rd_en      (reply_rd_en),
    .reply_rd_addr    (reply_rd_addr),
    .reply_rd_data    (reply_rd_data),
    .bus_alive        (bus_alive),
    .bus_abort        (bus_abort),
    .bus_waiting      (bus_waiting),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_error        (rsp_error),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_addr     (mem_req_addr),
    .mem_req_len      (mem_req_len),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_data      (mem_rd_data),
    .mem_abort        (mem_abort)
  );

  selt_eth_mac_tx #(
    .LOCAL_MAC  (LOCAL_MAC),
    .LOCAL_IP   (LOCAL_IP),
    .LOCAL_PORT (LOCAL_PORT)
  ) mac_tx (
    .tx_clk         (eth_tx_clk),
    .tx_rst_n       (eth_tx_rst_n),
    .start          (tx_start),
    .arp            (tx_arp),
    .peer_mac       (tx_peer_mac),
    .peer_ip        (tx_peer_ip),
    .peer_port      (tx_peer_port),
    .payload_words  (tx_payload_words),
    .early          (tx_early),
    .ready_words    (tx_ready_words),
    .cut            (tx_cut),
    .busy           (tx_busy),
    .spoiled        (tx_spoiled),
    .buffer_rd_en   (reply_rd_en),
    .buffer_rd_addr (reply_rd_addr),
    .buffer_rd_data (reply_rd_data),
    .tx_data        (tx_data),
    .tx_enable      (tx_enable)
  );

  selt_eth_rgmii_tx rgmii_tx (
    .tx_clk       (eth_tx_clk),
    .tx_data      (tx_data),
    .tx_enable    (tx_enable),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txc    (rgmii_txc)
  );

  // ================================================================
  // Register bus crossing
  // ================================================================

  selt_eth_reg_master reg_master (
    .tx_clk        (eth_tx_clk),
    .tx_rst_n      (eth_tx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bus_alive     (bus_alive),
    .bus_abort     (bus_abort),
    .waiting       (bus_waiting),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error),
    .reg_req_valid (reg_req_valid),
    .reg_req_ready (reg_req_ready),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_ready (reg_rsp_ready),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error)
  );

endmodule
