// ------------------------------------------------------------------
// selt_mem_system.sv - SDRAM subsystem: ports, arbiter, controller, pins
// ------------------------------------------------------------------
module selt_mem_system #(
  parameter int INIT_CYCLES = 21600,
  parameter bit ECP5_CELLS  = 1'b1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        sdram_pll_clk,

  // engine client, core_clk
  input  logic        engine_req_valid,
  output logic        engine_req_ready,
  input  logic        engine_req_write,
  input  logic [23:0] engine_req_addr,
  input  logic [8:0]  engine_req_len,
  input  logic        engine_wr_valid,
  output logic        engine_wr_ready,
  input  logic [15:0] engine_wr_data,
  output logic        engine_rd_valid,
  input  logic        engine_rd_ready,
  output logic [15:0] engine_rd_data,
  output logic        engine_abort,
  output logic        engine_writes_idle,

  // host client, host_clk
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [23:0] host_req_addr,
  input  logic [8:0]  host_req_len,
  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [15:0] host_wr_data,
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [15:0] host_rd_data,
  output logic        host_abort,

  // trace writer, core_clk
  input  logic        trace_valid,
  input  logic [15:0] trace_data,
  output logic        trace_ready,
  input  logic        trace_start = 1'b0,
  output logic        trace_started,
  output logic        trace_gap,
  output logic [15:0] trace_lost,
  output logic        trace_empty,

  // SDRAM pins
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

  // ================================================================
  // Client ports
  // ================================================================
  logic        e_req_valid, e_req_ready, e_req_write, e_wr_take, e_wr_mask, e_rd_valid;
  logic [23:0] e_req_addr;
  logic [8:0]  e_req_len;
  logic [15:0] e_wr_data, e_rd_data;
  logic        h_req_valid, h_req_ready, h_req_write, h_wr_take, h_wr_mask, h_rd_valid;
  logic [23:0] h_req_addr;
  logic [8:0]  h_req_len;
  logic [15:0] h_wr_data, h_rd_data;

  selt_mem_client_port engine_port (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req_valid   (engine_req_valid),
    .req_ready   (engine_req_ready),
    .req_write   (engine_req_write),
    .req_addr    (engine_req_addr),
    .req_len     (engine_req_len),
    .wr_valid    (engine_wr_valid),
    .wr_ready    (engine_wr_ready),
    .wr_data     (engine_wr_data),
    .rd_valid    (engine_rd_valid),
    .rd_ready    (engine_rd_ready),
    .rd_data     (engine_rd_data),
    .abort       (engine_abort),
    .wr_idle     (engine_writes_idle),
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
    .m_req_valid (e_req_valid),
    .m_req_ready (e_req_ready),
    .m_req_write (e_req_write),
    .m_req_addr  (e_req_addr),
    .m_req_len   (e_req_len),
    .m_wr_take   (e_wr_take),
    .m_wr_data   (e_wr_data),
    .m_wr_mask   (e_wr_mask),
    .m_rd_valid  (e_rd_valid),
    .m_rd_data   (e_rd_data)
  );

  // The host port's crossings sit between the memory system and the host
  // port across the top of the die, so each status synchronizer has a
  // third stage that the placer can put next to the logic it feeds.
  selt_mem_client_port #(.SYNC_STAGES (3)) host_port (
    .clk         (host_clk),
    .rst_n       (host_rst_n),
    .req_valid   (host_req_valid),
    .req_ready   (host_req_ready),
    .req_write   (host_req_write),
    .req_addr    (host_req_addr),
    .req_len     (host_req_len),
    .wr_valid    (host_wr_valid),
    .wr_ready    (host_wr_ready),
    .wr_data     (host_wr_data),
    .rd_valid    (host_rd_valid),
    .rd_ready    (host_rd_ready),
    .rd_data     (host_rd_data),
    .abort       (host_abort),
    .wr_idle     (),
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
    .m_req_valid (h_req_valid),
    .m_req_ready (h_req_ready),
    .m_req_write (h_req_write),
    .m_req_addr  (h_req_addr),
    .m_req_len   (h_req_len),
    .m_wr_take   (h_wr_take),
    .m_wr_data   (h_wr_data),
    .m_wr_mask   (h_wr_mask),
    .m_rd_valid  (h_rd_valid),
    .m_rd_data   (h_rd_data)
  );

  // ================================================================
  // Arbiter
  // ================================================================
  logic        cmd_valid, cmd_ready, cmd_write, wr_take, wr_mask, rd_valid;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_len;
  logic [1:0]  cmd_tag, wr_tag, rd_tag;
  logic [15:0] wr_data, rd_data;

  selt_mem_arbiter arbiter (
    .clk              (mem_clk),
    .rst_n            (mem_rst_n),
    .trace_clk        (core_clk),
    .trace_rst_n      (core_rst_n),
    .trace_valid      (trace_valid),
    .trace_data       (trace_data),
    .trace_ready      (trace_ready),
    .trace_gap        (trace_gap),
    .trace_lost       (trace_lost),
    .trace_empty      (trace_empty),
    .trace_start      (trace_start),
    .trace_started    (trace_started),
    .trace_addr       (),
    .engine_req_valid (e_req_valid),
    .engine_req_ready (e_req_ready),
    .engine_req_write (e_req_write),
    .engine_req_addr  (e_req_addr),
    .engine_req_len   (e_req_len),
    .engine_wr_take   (e_wr_take),
    .engine_wr_data   (e_wr_data),
    .engine_wr_mask   (e_wr_mask),
    .engine_rd_valid  (e_rd_valid),
    .engine_rd_data   (e_rd_data),
    .host_req_valid   (h_req_valid),
    .host_req_ready   (h_req_ready),
    .host_req_write   (h_req_write),
    .host_req_addr    (h_req_addr),
    .host_req_len     (h_req_len),
    .host_wr_take     (h_wr_take),
    .host_wr_data     (h_wr_data),
    .host_wr_mask     (h_wr_mask),
    .host_rd_valid    (h_rd_valid),
    .host_rd_data     (h_rd_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_len          (cmd_len),
    .cmd_tag          (cmd_tag),
    .wr_take          (wr_take),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_data          (rd_data),
    .host_deferred    ()
  );

  // ================================================================
  // Controller and pins
  // ================================================================
  logic        c_cke, c_cs_n, c_ras_n, c_cas_n, c_we_n, c_drive;
  logic [1:0]  c_ba, c_dqm;
  logic [12:0] c_a;
  logic [15:0] c_dq_out, c_dq_in;

  selt_sdram_ctrl #(.INIT_CYCLES (INIT_CYCLES)) controller (
    .clk            (mem_clk),
    .rst_n          (mem_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_len        (cmd_len),
    .cmd_tag        (cmd_tag),
    .wr_take        (wr_take),
    .wr_tag         (wr_tag),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_last        (),
    .rd_data        (rd_data),
    .init_done      (),
    .burst_active   (),
    .sdram_cke      (c_cke),
    .sdram_cs_n     (c_cs_n),
    .sdram_ras_n    (c_ras_n),
    .sdram_cas_n    (c_cas_n),
    .sdram_we_n     (c_we_n),
    .sdram_ba       (c_ba),
    .sdram_a        (c_a),
    .sdram_dqm      (c_dqm),
    .sdram_dq_out   (c_dq_out),
    .sdram_dq_drive (c_drive),
    .sdram_dq_in    (c_dq_in)
  );

  selt_sdram_phy #(.ECP5_CELLS (ECP5_CELLS)) phy (
    .mem_clk       (mem_clk),
    .sdram_pll_clk (sdram_pll_clk),
    .cke           (c_cke),
    .cs_n          (c_cs_n),
    .ras_n         (c_ras_n),
    .cas_n         (c_cas_n),
    .we_n          (c_we_n),
    .ba            (c_ba),
    .a             (c_a),
    .dqm           (c_dqm),
    .dq_out        (c_dq_out),
    .dq_drive      (c_drive),
    .dq_in         (c_dq_in),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

endmodule
