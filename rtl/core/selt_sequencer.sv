// ------------------------------------------------------------------
// selt_sequencer.sv - measurement sequence and link settings
// ------------------------------------------------------------------
module selt_sequencer #(
  parameter int GUARD_CYCLES = 32768
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // control from the register file
  input  logic        start_request,
  input  logic        abort_request,
  input  logic [1:0]  operation,
  input  logic [1:0]  standard,
  input  logic [11:0] port_mask,
  input  logic [4:0]  avg_log2,
  input  logic [7:0]  settle,
  input  logic [10:0] round_trip,
  input  logic [11:0] tx_enable,
  input  logic [11:0] rx_enable,
  input  logic [1:0]  cfg_noise_shift,

  // link settings
  output logic [10:0] cfg_round_trip,
  output logic [3:0]  cfg_tx_enable [3],
  output logic [3:0]  cfg_rx_enable [3],
  output logic [2:0]  cfg_update,
  input  logic [2:0]  fe_running,
  input  logic [2:0]  settings_current,
  input  logic        mem_in_reset,
  input  logic        mem_writes_idle,
  input  logic        mem_abort,

  // lanes and averagers
  output logic [1:0]  noise_shift,
  output logic        avg_mode,
  output logic [11:0] avg_start,
  output logic [11:0] avg_abort,
  output logic [7:0]  avg_settle,
  output logic [4:0]  avg_log2_out,
  input  logic [11:0] avg_done,
  input  logic [11:0] avg_overflow,
  input  logic [11:0] avg_lane_overflow,

  // post-processing commands
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_op,
  output logic [3:0]  cmd_port,
  output logic [1:0]  cmd_standard,
  input  logic        cmd_done,
  input  logic        cmd_error,

  // status
  output logic        busy,
  output logic        done,
  output logic        noise_run,
  output logic        guard_running,
  output logic [11:0] error_set,
  output logic [3:0]  state_code,
  output logic [11:0] active_ports,
  output logic [11:0] port_flagged,
  output logic [7:0]  port_flags [12],
  output logic [11:0] port_rx_disabled,
  output logic [11:0] port_noise_record,
  output logic [11:0] port_lane_overflow,
  output logic [2:0]  ref_valid [12],
  output logic        symbol_write_allowed,
  output logic        settings_write_allowed
);

  localparam logic [1:0] OP_STORE_REF   = 2'd0;
  localparam logic [1:0] OP_STORE_MEAS  = 2'd1;
  localparam logic [1:0] OP_CALIBRATE   = 2'd2;
  localparam logic [1:0] OP_STORE_NOISE = 2'd3;

  // run operations
  localparam logic [1:0] OPERATION_MEASURE = 2'd0;
  localparam logic [1:0] OPERATION_STORE   = 2'd1;
  localparam logic [1:0] OPERATION_NOISE   = 2'd2;

  // error causes
  localparam int ERR_BUSY      = 0;
  localparam int ERR_STANDARD  = 1;
  localparam int ERR_AVG_LOG2  = 2;
  localparam int ERR_NO_PORT   = 3;
  localparam int ERR_NO_REF    = 4;
  localparam int ERR_LOST      = 5;
  localparam int ERR_POST      = 6;
  localparam int ERR_ABORTED   = 7;
  localparam int ERR_OPERATION = 10;
  localparam int ERR_RX        = 11;

  // port flags
  localparam int FLAG_LOST     = 0;
  localparam int FLAG_ABORTED  = 1;
  localparam int FLAG_OVERFLOW = 2;
  localparam int FLAG_NO_REF   = 3;
  localparam int FLAG_POST     = 4;
  localparam int FLAG_RESULT   = 5;

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    APPLY      = 4'd1,
    AVERAGE    = 4'd2,
    STOP       = 4'd3,
    NEXT_PORT  = 4'd4,
    ISSUE      = 4'd5,
    WAIT_CMD   = 4'd6,
    FINISH     = 4'd7,
    GUARD      = 4'd8
  } state_t;

  state_t      state;
  logic [11:0] tx_run;
  logic        op_store_ref;
  logic        op_noise;
  logic [1:0]  op_standard;
  logic        aborting;
  logic [3:0]  port;
  logic        second_command;
  logic        command_ended;
  logic        command_failed;
  logic        writes_drained;
  logic        lane_flags_live;
  logic [1:0]  done_ignore;

  localparam int GUARD_W = $clog2(GUARD_CYCLES + 1);

  logic [GUARD_W-1:0] guard_count;

  assign state_code    = state;
  assign busy          = (state != IDLE);
  assign avg_settle    = settle;
  assign avg_log2_out  = avg_log2;
  assign avg_mode      = op_noise;
  assign noise_run     = busy && op_noise;
  assign guard_running = (state == GUARD);

  // ----------------------------------------------------------------
  // Front-end flags
  // ----------------------------------------------------------------
  logic [11:0] running_ports;

  assign running_ports = {{4{fe_running[2]}}, {4{fe_running[1]}}, {4{fe_running[0]}}};
  assign port_flagged  = ~running_ports;

  // ----------------------------------------------------------------
  // Link settings sender
  // ----------------------------------------------------------------
  // A link acknowledges a change only once it is in force and shows that
  // on settings_current. In the cycles before the link control has the
  // change as pending, the sender counts the link as changing itself.
  logic [18:0] sent [3];
  logic [18:0] wanted [3];
  logic [2:0]  fresh;
  logic [2:0]  link_returned;
  logic [2:0]  settings_changing;
  logic [2:0]  settled_links;
  logic [2:0]  fe_running_last;

  assign cfg_round_trip = round_trip;

  for (genvar f = 0; f < 3; f++) begin : g_link
    assign cfg_tx_enable[f] = tx_enable[4*f +: 4] & tx_run[4*f +: 4];
    assign cfg_rx_enable[f] = rx_enable[4*f +: 4];
    assign wanted[f]        = {round_trip, cfg_tx_enable[f], cfg_rx_enable[f]};
    assign link_returned[f] = fe_running[f] && !fe_running_last[f];

    assign settings_changing[f] = fresh[f] || wanted[f] != sent[f] || link_returned[f] || cfg_update[f];
    assign settled_links[f]     = settings_current[f] && !settings_changing[f];

    always_ff @(posedge core_clk or negedge rst_n)
      if (!rst_n) begin
        sent[f]            <= '0;
        fresh[f]           <= 1'b1;
        cfg_update[f]      <= 1'b0;
        fe_running_last[f] <= 1'b0;
      end else begin
        cfg_update[f]      <= 1'b0;
        fe_running_last[f] <= fe_running[f];

        if (fresh[f] || wanted[f] != sent[f] || link_returned[f]) begin
          sent[f]       <= wanted[f];
          fresh[f]      <= 1'b0;
          cfg_update[f] <= 1'b1;
        end
      end
  end

  assign settings_write_allowed = (state == IDLE);
  assign symbol_write_allowed   = (state == IDLE) && (tx_run == '0) && (&(~fe_running | settled_links));

  // ----------------------------------------------------------------
  // Reference bookkeeping
  // ----------------------------------------------------------------
  // References depend on L, so a change of ROUND_TRIP or a memory reset
  // marks every stored reference invalid.
  logic [10:0] round_trip_last;
  logic [11:0] missing_ref;
  logic        ref_store_ok;

  for (genvar p = 0; p < 12; p++) begin : g_ref
    assign missing_ref[p] = !(&ref_valid[p]);
  end

  // ----------------------------------------------------------------
  // Command end
  // ----------------------------------------------------------------
  // A command ends once post-processing has ended it and its writes have
  // reached the SDRAM. A memory reset can fall between two of its bursts,
  // where nothing is in flight to abort, so the rise of mem_in_reset fails
  // the command as an aborted transfer does. A command offered during the
  // reset waits at the client port and loses nothing.
  logic mem_in_reset_last;
  logic memory_met;
  logic command_end;
  logic end_failed;

  assign memory_met  = (mem_in_reset && !mem_in_reset_last) || mem_abort;
  assign command_end = (state == WAIT_CMD) && command_ended && writes_drained && mem_writes_idle;
  assign end_failed  = command_failed || memory_met;

  assign ref_store_ok = command_end && !end_failed && op_store_ref;

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      round_trip_last   <= '0;
      mem_in_reset_last <= 1'b1;
      for (int p = 0; p < 12; p++) ref_valid[p] <= '0;
    end else begin
      round_trip_last   <= round_trip;
      mem_in_reset_last <= mem_in_reset;
      if (mem_in_reset || round_trip != round_trip_last) begin
        for (int p = 0; p < 12; p++) ref_valid[p] <= '0;
      end else if (ref_store_ok) begin
        ref_valid[port][op_standard] <= 1'b1;
      end
    end

  // ----------------------------------------------------------------
  // Measurement sequence
  // ----------------------------------------------------------------
  logic [11:0] start_ports;
  logic [11:0] port_ref_stored;
  logic [11:0] lost_now;
  logic [11:0] remaining;
  logic [3:0]  first_remaining;
  logic        start_measure;
  logic        start_store;
  logic        start_noise;
  logic        capturing;

  assign start_measure = (operation == OPERATION_MEASURE);
  assign start_store   = (operation == OPERATION_STORE);
  assign start_noise   = (operation == OPERATION_NOISE);
  assign start_ports   = port_mask & running_ports & rx_enable & (start_measure ? ~missing_ref : 12'hFFF);
  assign lost_now      = active_ports & ~running_ports;

  // Once the averagers are done the sums are held in core_clk, so a loss
  // only counts while the run waits, guards or averages.
  assign capturing = (state == APPLY) || (state == GUARD) || (state == AVERAGE);

  always_comb begin
    first_remaining = '0;
    for (int p = 11; p >= 0; p--)
      if (remaining[p]) first_remaining = 4'(p);
  end

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      state             <= IDLE;
      tx_run            <= '0;
      active_ports      <= '0;
      remaining         <= '0;
      op_store_ref      <= 1'b0;
      op_noise          <= 1'b0;
      noise_shift       <= '0;
      op_standard       <= '0;
      aborting          <= 1'b0;
      port              <= '0;
      second_command    <= 1'b0;
      command_ended     <= 1'b0;
      command_failed    <= 1'b0;
      writes_drained    <= 1'b0;
      port_ref_stored   <= '0;
      done_ignore       <= '0;
      guard_count       <= '0;
      avg_start         <= '0;
      avg_abort         <= '0;
      cmd_valid         <= 1'b0;
      cmd_op            <= '0;
      cmd_port          <= '0;
      cmd_standard      <= '0;
      done              <= 1'b0;
      error_set         <= '0;
      port_rx_disabled  <= '0;
      port_noise_record <= '0;
      port_lane_overflow <= '0;
      lane_flags_live   <= 1'b0;
      for (int p = 0; p < 12; p++) port_flags[p] <= '0;
    end else begin
      avg_start <= '0;
      avg_abort <= '0;
      done      <= 1'b0;
      error_set <= '0;

      if (start_request && state != IDLE) error_set[ERR_BUSY] <= 1'b1;

      // a lost front end drops its ports from the capture
      if (capturing && lost_now != '0) begin
        active_ports <= active_ports & ~lost_now;
        remaining    <= remaining & ~lost_now;
        tx_run       <= tx_run & ~lost_now;
        avg_abort    <= lost_now;
        error_set[ERR_LOST] <= 1'b1;
        for (int p = 0; p < 12; p++)
          if (lost_now[p]) port_flags[p][FLAG_LOST] <= 1'b1;
      end

      if (abort_request && state != IDLE) aborting <= 1'b1;

      // The averagers clear their lane flag when they take avg_start, so
      // it is read for this run only from the third cycle of the averaging
      // on, and until the run ends, because the last symbol's flag follows
      // its avg_done.
      if (lane_flags_live)
        port_lane_overflow <= port_lane_overflow | (avg_lane_overflow & active_ports);

      case (state)
        IDLE:
          if (start_request) begin
            op_store_ref      <= start_store;
            op_noise          <= start_noise;
            noise_shift       <= start_noise ? cfg_noise_shift : 2'd0;
            op_standard       <= standard;
            aborting          <= 1'b0;
            port_rx_disabled  <= port_mask & ~rx_enable;
            port_noise_record <= '0;
            port_ref_stored   <= '0;
            port_lane_overflow <= '0;
            lane_flags_live   <= 1'b0;
            for (int p = 0; p < 12; p++) begin
              port_flags[p] <= '0;
              port_flags[p][FLAG_LOST]   <= port_mask[p] && !running_ports[p];
              port_flags[p][FLAG_NO_REF] <= port_mask[p] && start_measure && missing_ref[p];
            end
            if (operation == 2'd3) begin
              error_set[ERR_OPERATION] <= 1'b1;
              state <= FINISH;
            end else if (start_store && standard == 2'd3) begin
              error_set[ERR_STANDARD] <= 1'b1;
              state <= FINISH;
            end else if (avg_log2 > 5'd16) begin
              error_set[ERR_AVG_LOG2] <= 1'b1;
              state <= FINISH;
            end else begin
              if (start_measure && |(port_mask & missing_ref)) error_set[ERR_NO_REF] <= 1'b1;
              if (|(port_mask & ~rx_enable)) error_set[ERR_RX] <= 1'b1;
              if (start_ports == '0) begin
                error_set[ERR_NO_PORT] <= 1'b1;
                state <= FINISH;
              end else begin
                active_ports <= start_ports;
                tx_run       <= start_noise ? 12'd0 : start_ports;
                state        <= APPLY;
              end
            end
          end

        // Every running link is awaited, not only those with active ports,
        // because any transmitter reaches the measured lines as crosstalk.
        // A link that never acknowledges is reset by its own time-out and
        // stops running, so this wait always ends.
        APPLY:
          if (aborting || abort_request) begin
            state <= STOP;
          end else if ((~settled_links & fe_running) == '0) begin
            guard_count <= GUARD_W'(GUARD_CYCLES - 1);
            state       <= GUARD;
          end

        // Windows still in a bridge slot or the lane from before the last
        // transmit change must not count, so the averagers start only
        // after the guard.
        GUARD:
          if (aborting || abort_request) begin
            state <= STOP;
          end else if (guard_count == '0) begin
            avg_start   <= active_ports;
            done_ignore <= 2'd2;
            state       <= AVERAGE;
          end else begin
            guard_count <= guard_count - 1'b1;
          end

        // avg_done of the previous run stays high until the averager has
        // taken the start, so it is ignored for two cycles
        AVERAGE:
          if (aborting || abort_request) begin
            avg_abort <= active_ports;
            state     <= STOP;
          end else if (done_ignore != '0) begin
            done_ignore <= done_ignore - 1'b1;
            if (done_ignore == 2'd1) lane_flags_live <= 1'b1;
          end else if ((active_ports & ~avg_done) == '0) begin
            for (int p = 0; p < 12; p++)
              if (active_ports[p] && avg_overflow[p]) port_flags[p][FLAG_OVERFLOW] <= 1'b1;
            state <= STOP;
          end

        STOP: begin
          tx_run    <= '0;
          remaining <= (aborting || abort_request) ? '0 : active_ports;
          state     <= NEXT_PORT;
        end

        NEXT_PORT:
          if (aborting || remaining == '0) begin
            state <= FINISH;
          end else begin
            port           <= first_remaining;
            second_command <= 1'b0;
            command_ended  <= 1'b0;
            command_failed <= 1'b0;
            state          <= ISSUE;
          end

        // an abort between two commands ends the run before the next one
        ISSUE:
          if (!cmd_valid && (aborting || abort_request)) begin
            state <= FINISH;
          end else begin
            cmd_valid    <= 1'b1;
            cmd_port     <= port;
            cmd_standard <= op_standard;
            cmd_op       <= op_store_ref   ? OP_STORE_REF   :
                            op_noise       ? OP_STORE_NOISE :
                            second_command ? OP_CALIBRATE   : OP_STORE_MEAS;
            if (cmd_valid && cmd_ready) begin
              cmd_valid <= 1'b0;
              state     <= WAIT_CMD;
            end
          end

        // The end is taken after two cycles of idle writes, so an abort
        // that comes with the idle flag of a cleared port still counts.
        WAIT_CMD: begin
          if (cmd_done) begin
            command_ended <= 1'b1;
            if (cmd_error) command_failed <= 1'b1;
          end
          writes_drained <= command_ended && mem_writes_idle;

          if (command_end) begin
            command_ended  <= 1'b0;
            writes_drained <= 1'b0;
            if (end_failed) begin
              port_flags[port][FLAG_POST] <= 1'b1;
              error_set[ERR_POST]         <= 1'b1;
            end

            // an abort ends the run after STORE_MEAS, without its CALIBRATE
            if (!op_store_ref && !op_noise && !second_command && !end_failed &&
                !aborting && !abort_request && !missing_ref[port]) begin
              second_command <= 1'b1;
              command_failed <= 1'b0;
              state          <= ISSUE;
            end else begin
              // references lost since the START give no CALIBRATE
              if (!op_store_ref && !op_noise && !second_command && !end_failed &&
                  !aborting && !abort_request) begin
                port_flags[port][FLAG_POST] <= 1'b1;
                error_set[ERR_POST]         <= 1'b1;
              end
              if (!end_failed && op_noise)       port_noise_record[port]      <= 1'b1;
              if (!end_failed && op_store_ref)   port_ref_stored[port]        <= 1'b1;
              if (!end_failed && second_command) port_flags[port][FLAG_RESULT] <= 1'b1;
              remaining[port] <= 1'b0;
              state           <= NEXT_PORT;
            end
          end
        end

        // The run ends only once the engine's last write has reached the
        // SDRAM, so a host read that follows the done cannot overtake it.
        default: begin
          tx_run <= '0;
          if (mem_writes_idle) begin
            if (aborting) begin
              error_set[ERR_ABORTED] <= 1'b1;
              for (int p = 0; p < 12; p++)
                if (active_ports[p] && !port_flags[p][FLAG_RESULT] && !port_ref_stored[p] && !port_noise_record[p])
                  port_flags[p][FLAG_ABORTED] <= 1'b1;
            end
            active_ports <= '0;
            noise_shift  <= '0;
            done         <= 1'b1;
            state        <= IDLE;
          end
        end
      endcase

      if ((state == ISSUE || state == WAIT_CMD) && memory_met) command_failed <= 1'b1;
    end

endmodule
