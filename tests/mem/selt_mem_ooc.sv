// ------------------------------------------------------------------
// selt_mem_ooc.sv - SDRAM subsystem without pins, for timing alone
// ------------------------------------------------------------------
module selt_mem_ooc #(
  parameter int INIT_CYCLES = 21600
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        mem_clk,
  input  logic        mem_rst_n,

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

  // host client, host_clk, block reads only as in the image
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [23:0] host_req_addr,
  input  logic [8:0]  host_req_len,
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [15:0] host_rd_data,
  output logic        host_abort,

  // trace writer, core_clk
  input  logic        trace_valid,
  input  logic [15:0] trace_data,
  output logic        trace_ready,

  // controller outputs, registered
  output logic        c_cke,
  output logic        c_cs_n,
  output logic        c_ras_n,
  output logic        c_cas_n,
  output logic        c_we_n,
  output logic [1:0]  c_ba,
  output logic [12:0] c_a,
  output logic [1:0]  c_dqm,
  output logic [15:0] c_dq_out,
  output logic        c_drive,
  input  logic [15:0] c_dq_in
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

  selt_mem_client_port host_port (
    .clk         (host_clk),
    .rst_n       (host_rst_n),
    .req_valid   (host_req_valid),
    .req_ready   (host_req_ready),
    .req_write   (1'b0),
    .req_addr    (host_req_addr),
    .req_len     (host_req_len),
    .wr_valid    (1'b0),
    .wr_ready    (),
    .wr_data     (16'd0),
    .rd_valid    (host_rd_valid),
    .rd_ready    (host_rd_ready),
    .rd_data     (host_rd_data),
    .abort       (host_abort),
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
    .trace_gap        (),
    .trace_lost       (),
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
  // Controller
  // ================================================================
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

endmodule
