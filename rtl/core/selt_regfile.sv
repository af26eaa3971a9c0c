// ------------------------------------------------------------------
// selt_regfile.sv - register bus slave and register map
// ------------------------------------------------------------------
module selt_regfile #(
  parameter bit SILICON_MODE = 1'b0,
  parameter int REVISION     = 1
) (
  input  logic        core_clk,
  input  logic        bus_rst_n,
  input  logic        core_rst_n,

  // register bus
  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [31:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,

  // software resets and clock status
  output logic        soft_reset_core,
  output logic        soft_reset_mem,
  output logic        soft_reset_eth,
  output logic [2:0]  soft_reset_fe,
  input  logic [5:0]  domain_in_reset,
  input  logic        pll_locked,

  // links
  input  logic [15:0] link_status [3],
  input  logic [2:0]  link_ready,
  input  logic [2:0]  fe_running,
  input  logic [2:0]  clock_present,
  input  logic [2:0]  fe_hold,
  input  logic [7:0]  relock_count [3],
  output logic [10:0] round_trip,
  output logic [11:0] tx_enable,
  output logic [11:0] rx_enable,
  output logic [3:0]  train_log2,
  output logic [2:0]  fe_reset,
  output logic [2:0]  status_clear,

  // link diagnostics
  input  logic [2:0][3:0][15:0] lane_train,
  input  logic [2:0][2:0]       loss_cause,
  output logic [2:0]            loss_cause_clear,

  // sequencer
  output logic        seq_start,
  output logic        seq_abort,
  output logic [1:0]  seq_operation,
  output logic [1:0]  seq_standard,
  output logic [11:0] port_mask,
  output logic [4:0]  avg_log2,
  output logic [7:0]  settle,
  output logic [1:0]  noise_shift,
  input  logic        seq_busy,
  input  logic        seq_done,
  input  logic [11:0] seq_error_set,
  input  logic [3:0]  seq_state,
  input  logic [11:0] active_ports,
  input  logic [11:0] port_flagged,
  input  logic [7:0]  port_flags [12],
  input  logic [11:0] port_rx_disabled,
  input  logic [11:0] port_noise_record,
  input  logic [2:0]  ref_valid [12],
  input  logic        symbol_write_allowed,
  input  logic        settings_write_allowed,
  input  logic [11:0] lane_overflow,

  // post-processing settings and results
  output logic [6:0]  den_floor,
  output logic [10:0] search_start,
  output logic [10:0] search_stop,
  output logic [7:0]  merge_distance,
  input  logic        table_rd_en,
  input  logic [6:0]  table_rd_addr,
  output logic [31:0] table_rd_data,
  input  logic        result_wr_en,
  input  logic [3:0]  result_wr_port,
  input  logic [4:0]  result_wr_index,
  input  logic [31:0] result_wr_data,

  // test-symbol player
  output logic        sym_req_valid,
  input  logic        sym_req_ready,
  output logic        sym_req_write,
  output logic [10:0] sym_req_addr,
  output logic [13:0] sym_req_wdata,
  input  logic        sym_rsp_valid,
  input  logic [13:0] sym_rsp_rdata,

  // trace unit
  output logic        trace_reg_write,
  output logic [2:0]  trace_reg_index,
  output logic [31:0] trace_reg_wdata,
  input  logic [31:0] trace_reg_rdata
);

  localparam logic [31:0] ID_VALUE    = 32'h5345_4C54;
  localparam logic [31:0] BUILD_VALUE = {8'(REVISION), 8'd12, 4'd0, 4'd3, 7'd0, SILICON_MODE};

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------
  typedef enum logic [2:0] {
    T_NONE, T_REG, T_THRESHOLD, T_LENGTH, T_RESULT, T_SYMBOL
  } target_t;

  typedef enum logic [2:0] {
    BUS_IDLE, BUS_DECODE, BUS_TABLE, BUS_RAM_WAIT, BUS_SYMBOL, BUS_SYMBOL_WAIT, BUS_RESPOND
  } bus_t;

  bus_t        bus;
  logic        req_write;
  logic [31:0] req_addr;
  logic [31:0] req_wdata;
  target_t     target;
  logic        settings_target;
  logic        always_target;
  logic        engine_blocked;
  logic        core_reset_pending;

  logic        bus_running;

  // not ready while the bus side is in reset
  always_ff @(posedge core_clk or negedge bus_rst_n)
    if (!bus_rst_n) bus_running <= 1'b0;
    else            bus_running <= 1'b1;

  assign reg_req_ready = bus_running && (bus == BUS_IDLE);

  always_ff @(posedge core_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else if (reg_req_valid && reg_req_ready) begin
      req_write <= reg_req_write;
      req_addr  <= reg_req_addr;
      req_wdata <= reg_req_wdata;
    end

  always_comb begin
    target          = T_NONE;
    settings_target = 1'b0;
    always_target   = 1'b0;
    if (req_addr[31:14] == '0 && req_addr[1:0] == 2'b00) begin
      casez (req_addr[13:0])
        14'h0000, 14'h0004, 14'h0008, 14'h000C: begin
          target        = T_REG;
          always_target = 1'b1;
        end
        14'h0010, 14'h0030, 14'h0034, 14'h0038, 14'h0040, 14'h0044, 14'h0048,
        14'h0060, 14'h0064, 14'h0068, 14'h0070,
        14'h0080, 14'h0084, 14'h0088, 14'h008C, 14'h0090,
        14'h00A0, 14'h00A4, 14'h00A8, 14'h00AC, 14'h00B0, 14'h00B4, 14'h00B8:
          target = T_REG;
        14'h0020, 14'h0024, 14'h0028, 14'h002C, 14'h004C, 14'h0050, 14'h0054, 14'h0058, 14'h005C,
        14'h0074, 14'h0078: begin
          target          = T_REG;
          settings_target = 1'b1;
        end
        14'b00_0100_????_????: begin
          target          = T_THRESHOLD;
          settings_target = 1'b1;
        end
        14'b00_0101_????_????: begin
          target          = T_LENGTH;
          settings_target = 1'b1;
        end
        14'b01_????_????_????:
          if (req_addr[11:7] < 5'd12 && req_addr[6:2] < 5'd20) target = T_RESULT;
        14'b1?_????_????_??00:
          target = T_SYMBOL;
        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Bus sequence
  // ----------------------------------------------------------------
  logic        reject;
  logic        settings_rejected;
  logic        symbol_rejected;
  logic        write_strobe;
  logic [31:0] reg_read_data;
  logic [31:0] ram_read_data;
  logic        table_host_rd;
  logic [31:0] table_ram_data;
  logic [31:0] result_ram_data;
  logic        reset_write;

  always_comb begin
    settings_rejected = req_write && settings_target && !settings_write_allowed;
    symbol_rejected   = req_write && target == T_SYMBOL && !symbol_write_allowed;
    reject            = (target == T_NONE) || (!always_target && engine_blocked) ||
                        settings_rejected || symbol_rejected;
  end

  assign write_strobe = (bus == BUS_DECODE) && req_write && !reject && target == T_REG;
  assign reset_write  = (bus == BUS_DECODE) && req_write && target == T_REG && req_addr[13:0] == 14'h0008;

  always_ff @(posedge core_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      bus           <= BUS_IDLE;
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
      reg_rsp_error <= 1'b0;
      sym_req_valid <= 1'b0;
    end else begin
      case (bus)
        BUS_IDLE:
          if (reg_req_valid) bus <= BUS_DECODE;

        BUS_DECODE:
          if (reject) begin
            reg_rsp_error <= 1'b1;
            reg_rsp_rdata <= '0;
            reg_rsp_valid <= 1'b1;
            bus           <= BUS_RESPOND;
          end else if (target == T_REG) begin
            reg_rsp_error <= 1'b0;
            reg_rsp_rdata <= req_write ? 32'd0 : reg_read_data;
            reg_rsp_valid <= 1'b1;
            bus           <= BUS_RESPOND;
          end else if (target == T_SYMBOL) begin
            sym_req_valid <= 1'b1;
            bus           <= BUS_SYMBOL;
          end else if (target == T_RESULT) begin
            if (req_write) begin
              reg_rsp_error <= 1'b0;
              reg_rsp_rdata <= '0;
              reg_rsp_valid <= 1'b1;
              bus           <= BUS_RESPOND;
            end else begin
              bus <= BUS_RAM_WAIT;
            end
          end else begin
            bus <= BUS_TABLE;
          end

        BUS_TABLE:
          if (!table_rd_en) begin
            if (req_write) begin
              reg_rsp_error <= 1'b0;
              reg_rsp_rdata <= '0;
              reg_rsp_valid <= 1'b1;
              bus           <= BUS_RESPOND;
            end else begin
              bus <= BUS_RAM_WAIT;
            end
          end

        BUS_RAM_WAIT: begin
          reg_rsp_error <= 1'b0;
          reg_rsp_rdata <= ram_read_data;
          reg_rsp_valid <= 1'b1;
          bus           <= BUS_RESPOND;
        end

        BUS_SYMBOL:
          if (sym_req_ready) begin
            sym_req_valid <= 1'b0;
            bus           <= BUS_SYMBOL_WAIT;
          end

        BUS_SYMBOL_WAIT:
          if (sym_rsp_valid) begin
            reg_rsp_error <= 1'b0;
            reg_rsp_rdata <= req_write ? 32'd0 : {{18{sym_rsp_rdata[13]}}, sym_rsp_rdata};
            reg_rsp_valid <= 1'b1;
            bus           <= BUS_RESPOND;
          end

        default:
          if (reg_rsp_ready) begin
            reg_rsp_valid <= 1'b0;
            bus           <= BUS_IDLE;
          end
      endcase

      // a core reset in flight ends any access to the engine
      if ((bus == BUS_SYMBOL || bus == BUS_SYMBOL_WAIT) && !core_rst_n) begin
        sym_req_valid <= 1'b0;
        reg_rsp_error <= 1'b1;
        reg_rsp_rdata <= '0;
        reg_rsp_valid <= 1'b1;
        bus           <= BUS_RESPOND;
      end
    end

  assign sym_req_write = req_write;
  assign sym_req_addr  = req_addr[12:2];
  assign sym_req_wdata = req_wdata[13:0];

  // ----------------------------------------------------------------
  // Software resets
  // ----------------------------------------------------------------
  // Resets take effect after the response to their write has been
  // taken, so the host always sees the write complete.
  logic [5:0] reset_armed;

  always_ff @(posedge core_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      reset_armed        <= '0;
      soft_reset_core    <= 1'b0;
      soft_reset_mem     <= 1'b0;
      soft_reset_eth     <= 1'b0;
      soft_reset_fe      <= '0;
      core_reset_pending <= 1'b0;
    end else begin
      soft_reset_core <= 1'b0;
      soft_reset_mem  <= 1'b0;
      soft_reset_eth  <= 1'b0;
      soft_reset_fe   <= '0;

      if (reset_write) begin
        reset_armed <= req_wdata[5:0];
        if (req_wdata[0]) core_reset_pending <= 1'b1;
      end else if (bus == BUS_RESPOND && reg_rsp_ready && reset_armed != '0) begin
        {soft_reset_fe, soft_reset_eth, soft_reset_mem, soft_reset_core} <= reset_armed;
        reset_armed <= '0;
      end

      if (core_reset_pending && !core_rst_n && reset_armed == '0) core_reset_pending <= 1'b0;
    end

  assign engine_blocked = !core_rst_n || core_reset_pending;

  // ----------------------------------------------------------------
  // Engine registers
  // ----------------------------------------------------------------
  logic [31:0] scratch;
  logic [1:0]  operation_reg;
  logic [1:0]  standard_reg;
  logic        done_sticky;
  logic [11:0] error_sticky;
  logic [11:0] lane_overflow_sticky;
  logic        write_done;
  logic        write_error;
  logic        write_control;

  assign write_control = write_strobe && req_addr[13:0] == 14'h0040;
  assign write_done    = write_strobe && req_addr[13:0] == 14'h0044;
  assign write_error   = write_strobe && req_addr[13:0] == 14'h0048;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      scratch       <= '0;
      round_trip    <= '0;
      tx_enable     <= 12'hFFF;
      rx_enable     <= 12'hFFF;
      train_log2    <= 4'd6;
      fe_reset      <= '0;
      port_mask     <= '0;
      avg_log2      <= '0;
      settle        <= 8'd2;
      den_floor     <= 7'd48;
      search_start  <= 11'd1;
      search_stop   <= 11'd2046;
      merge_distance <= 8'd48;
      noise_shift   <= 2'd2;
      operation_reg <= '0;
      standard_reg  <= '0;
      seq_start     <= 1'b0;
      seq_abort     <= 1'b0;
    end else begin
      seq_start <= 1'b0;
      seq_abort <= 1'b0;
      if (write_strobe) begin
        case (req_addr[13:0])
          14'h0010: scratch      <= req_wdata;
          14'h0020: round_trip   <= req_wdata[10:0];
          14'h0024: tx_enable    <= req_wdata[11:0];
          14'h0028: rx_enable    <= req_wdata[11:0];
          14'h002C: begin
            train_log2 <= req_wdata[3:0];
            fe_reset   <= req_wdata[6:4];
          end
          14'h0040: begin
            operation_reg <= req_wdata[5:4];
            standard_reg  <= req_wdata[9:8];
            seq_start     <= req_wdata[0];
            seq_abort     <= req_wdata[1];
          end
          14'h004C: port_mask    <= req_wdata[11:0];
          14'h0050: avg_log2     <= req_wdata[4:0];
          14'h0054: settle       <= req_wdata[7:0];
          14'h0058: den_floor    <= req_wdata[6:0];
          14'h005C: begin
            search_start <= req_wdata[10:0];
            search_stop  <= req_wdata[26:16];
          end
          14'h0074: merge_distance <= req_wdata[7:0];
          14'h0078: noise_shift    <= req_wdata[1:0];
          default: ;
        endcase
      end
    end

  assign seq_operation = operation_reg;
  assign seq_standard  = standard_reg;

  // trace registers live in the trace unit
  assign trace_reg_write = write_strobe && req_addr[13:5] == 9'h004;
  assign trace_reg_index = req_addr[4:2];
  assign trace_reg_wdata = req_wdata;

  // Sticky bits: a hardware set in the same cycle as a host clear wins,
  // so no event is lost. START clears DONE before the new run can set it.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      done_sticky          <= 1'b0;
      error_sticky         <= '0;
      lane_overflow_sticky <= '0;
    end else begin
      if (seq_done)
        done_sticky <= 1'b1;
      else if ((write_done && req_wdata[1]) || (write_control && req_wdata[0]))
        done_sticky <= 1'b0;

      error_sticky <= (write_error ? error_sticky & ~req_wdata[11:0] : error_sticky) | seq_error_set |
                      {2'b00,
                       (bus == BUS_DECODE) && symbol_rejected && !engine_blocked,
                       (bus == BUS_DECODE) && settings_rejected && !engine_blocked,
                       8'd0};

      lane_overflow_sticky <= lane_overflow;
    end

  // the lost flag and the loss cause are held in the link and cleared there
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      status_clear     <= '0;
      loss_cause_clear <= '0;
    end else begin
      for (int f = 0; f < 3; f++) begin
        status_clear[f]     <= write_strobe && req_addr[13:0] == 14'h0030 + 14'(4 * f) && req_wdata[16];
        loss_cause_clear[f] <= write_strobe && req_addr[13:0] == 14'h00B8 && req_wdata[8 * f + 7];
      end
    end

  // ----------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------
  logic [11:0] ref_open;
  logic [11:0] ref_short;
  logic [11:0] ref_load;

  for (genvar p = 0; p < 12; p++) begin : g_ref
    assign ref_open[p]  = ref_valid[p][0];
    assign ref_short[p] = ref_valid[p][1];
    assign ref_load[p]  = ref_valid[p][2];
  end

  function automatic logic [31:0] link_word(input logic [1:0] f);
    return {relock_count[f], 3'd0, link_status[f][15:12], link_status[f][7], link_status[f][11:8],
            fe_hold[f], clock_present[f], fe_running[f], link_ready[f], link_status[f][7:0]};
  endfunction

  always_comb begin
    reg_read_data = '0;
    case (req_addr[13:0])
      14'h0000: reg_read_data = ID_VALUE;
      14'h0004: reg_read_data = BUILD_VALUE;
      14'h0008: reg_read_data = {26'd0, domain_in_reset};
      14'h000C: reg_read_data = {25'd0, fe_running, clock_present, pll_locked};
      14'h0010: reg_read_data = scratch;
      14'h0020: reg_read_data = {21'd0, round_trip};
      14'h0024: reg_read_data = {20'd0, tx_enable};
      14'h0028: reg_read_data = {20'd0, rx_enable};
      14'h002C: reg_read_data = {25'd0, fe_reset, train_log2};
      14'h0030: reg_read_data = link_word(2'd0);
      14'h0034: reg_read_data = link_word(2'd1);
      14'h0038: reg_read_data = link_word(2'd2);
      14'h0040: reg_read_data = {22'd0, standard_reg, 2'd0, operation_reg, 4'd0};
      14'h0044: reg_read_data = {4'd0, active_ports, 8'd0, seq_state, 1'b0,
                                 symbol_write_allowed, done_sticky, seq_busy};
      14'h0048: reg_read_data = {20'd0, error_sticky};
      14'h004C: reg_read_data = {20'd0, port_mask};
      14'h0050: reg_read_data = {27'd0, avg_log2};
      14'h0054: reg_read_data = {24'd0, settle};
      14'h0058: reg_read_data = {25'd0, den_floor};
      14'h005C: reg_read_data = {5'd0, search_stop, 5'd0, search_start};
      14'h0060: reg_read_data = {20'd0, ref_open};
      14'h0064: reg_read_data = {20'd0, ref_short};
      14'h0068: reg_read_data = {20'd0, ref_load};
      14'h0070: reg_read_data = {20'd0, port_flagged};
      14'h0074: reg_read_data = {24'd0, merge_distance};
      14'h0078: reg_read_data = {30'd0, noise_shift};
      14'h00A0: reg_read_data = {lane_train[0][1], lane_train[0][0]};
      14'h00A4: reg_read_data = {lane_train[0][3], lane_train[0][2]};
      14'h00A8: reg_read_data = {lane_train[1][1], lane_train[1][0]};
      14'h00AC: reg_read_data = {lane_train[1][3], lane_train[1][2]};
      14'h00B0: reg_read_data = {lane_train[2][1], lane_train[2][0]};
      14'h00B4: reg_read_data = {lane_train[2][3], lane_train[2][2]};
      14'h00B8: reg_read_data = {13'd0, loss_cause[2], 5'd0, loss_cause[1], 5'd0, loss_cause[0]};
      14'h0080, 14'h0084, 14'h0088, 14'h008C, 14'h0090:
                reg_read_data = trace_reg_rdata;
      default: ;
    endcase
  end

  // ----------------------------------------------------------------
  // Threshold and length tables
  // ----------------------------------------------------------------
  logic        table_wr_en;
  logic [6:0]  table_host_addr;
  logic [31:0] table_wr_data;

  assign table_host_addr = {target == T_LENGTH, req_addr[7:2]};

  // unlisted bits of the length entries are stored as zero
  always_comb begin
    if (target == T_THRESHOLD)
      table_wr_data = {{14{req_wdata[17]}}, req_wdata[17:0]};
    else if (req_addr[3:2] == 2'd3)
      table_wr_data = req_wdata;
    else if (req_addr[3:2] == 2'd2)
      table_wr_data = {15'd0, req_wdata[16:0]};
    else
      table_wr_data = {16'd0, req_wdata[15:0]};
  end
  assign table_wr_en     = (bus == BUS_TABLE) && !table_rd_en && req_write;
  assign table_host_rd   = (bus == BUS_TABLE) && !table_rd_en && !req_write;

  selt_ram_sdp #(.WIDTH(32), .DEPTH(128)) tables (
    .clk     (core_clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_host_addr),
    .wr_data (table_wr_data),
    .rd_en   (table_rd_en || table_host_rd),
    .rd_addr (table_rd_en ? table_rd_addr : table_host_addr),
    .rd_data (table_ram_data)
  );

  assign table_rd_data = table_ram_data;

  // ----------------------------------------------------------------
  // Per-port results
  // ----------------------------------------------------------------
  logic       result_host_rd;
  logic [8:0] result_host_addr;
  logic [8:0] result_wr_addr;
  logic       result_read_last;
  logic [3:0] result_port;
  logic [4:0] result_index;

  assign result_port      = req_addr[10:7];
  assign result_index     = req_addr[6:2];
  assign result_host_addr = {result_port, result_index};
  assign result_wr_addr   = {result_wr_port, result_wr_index};
  assign result_host_rd   = (bus == BUS_DECODE) && !reject && target == T_RESULT && !req_write;

  selt_ram_sdp #(.WIDTH(32), .DEPTH(512)) results (
    .clk     (core_clk),
    .wr_en   (result_wr_en),
    .wr_addr (result_wr_addr),
    .wr_data (result_wr_data),
    .rd_en   (result_host_rd),
    .rd_addr (result_host_addr),
    .rd_data (result_ram_data)
  );

  always_ff @(posedge core_clk or negedge bus_rst_n)
    if (!bus_rst_n) result_read_last <= 1'b0;
    else if (bus == BUS_DECODE) result_read_last <= (target == T_RESULT);

  // The flags word merges the sequencer's port flags and the lane
  // overflow of the port's counted symbols into the low bits of the
  // stored word.
  always_comb begin
    if (!result_read_last)
      ram_read_data = table_ram_data;
    else if (result_index == 5'd19)
      ram_read_data = {result_ram_data[31:16], 5'd0, port_noise_record[result_port],
                       port_rx_disabled[result_port], lane_overflow_sticky[result_port],
                       port_flags[result_port]};
    else
      ram_read_data = result_ram_data;
  end

endmodule
