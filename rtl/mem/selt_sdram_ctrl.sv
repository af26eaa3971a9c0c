// ------------------------------------------------------------------
// selt_sdram_ctrl.sv - SDR SDRAM controller, page bursts, close per burst
// ------------------------------------------------------------------
module selt_sdram_ctrl #(
  // cycles of mem_clk at 108 MHz
  parameter int INIT_CYCLES  = 21600,
  parameter int REFRESH_GAP  = 768,
  parameter int CAS_LATENCY  = 3,
  parameter int T_RCD        = 2,
  parameter int T_RP         = 2,
  parameter int T_RAS        = 5,
  parameter int T_RC         = 7,
  parameter int T_WR         = 2,
  parameter int T_RFC        = 8,
  parameter int T_MRD        = 2,
  parameter int READ_DELAY   = CAS_LATENCY + 4,
  parameter int TAG_W        = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // burst requests
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic             cmd_write,
  input  logic [23:0]      cmd_addr,
  input  logic [8:0]       cmd_len,
  input  logic [TAG_W-1:0] cmd_tag,

  // write data, taken in the cycle wr_take is high
  output logic             wr_take,
  output logic [TAG_W-1:0] wr_tag,
  input  logic [15:0]      wr_data,
  input  logic             wr_mask,

  // read data
  output logic             rd_valid,
  output logic [TAG_W-1:0] rd_tag,
  output logic             rd_last,
  output logic [15:0]      rd_data,

  // status
  output logic             init_done,
  output logic             burst_active,

  // to the I/O cells
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [1:0]       sdram_dqm,
  output logic [15:0]      sdram_dq_out,
  output logic             sdram_dq_drive,
  input  logic [15:0]      sdram_dq_in
);

  // ----------------------------------------------------------------
  // Commands {ras_n, cas_n, we_n}
  // ----------------------------------------------------------------
  localparam logic [2:0] NOP       = 3'b111;
  localparam logic [2:0] ACTIVE    = 3'b011;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] TERMINATE = 3'b110;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] LOAD_MODE = 3'b000;

  // full-page burst, sequential, CAS latency, burst writes
  localparam logic [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b111};

  localparam int WAIT_W = $clog2(INIT_CYCLES + 1);

  // A reset after the first initialization can leave a row open, and the
  // power-up wait would keep it open beyond tRAS(max). Such a reset closes
  // every bank early in the wait, T_WR + 6 cycles after it ends, with DQM
  // high since the reset; the wait then only repeats the power-up delay.
  localparam int CLOSE_AT = INIT_CYCLES - T_WR - 6;

  typedef enum logic [3:0] {
    S_POWER_UP, S_INIT_PRECHARGE, S_INIT_REFRESH, S_INIT_MODE, S_IDLE,
    S_ROW_WAIT, S_BURST, S_TERMINATE, S_PRECHARGE, S_NEXT_ROW, S_READY
  } state_t;

  state_t             state;
  logic [WAIT_W-1:0]  wait_count;
  logic [3:0]         since_active;
  logic [3:0]         recovery;
  logic [1:0]         init_refreshes;
  logic               warm;
  logic               close_rows;

  // ----------------------------------------------------------------
  // Refresh timer
  // ----------------------------------------------------------------
  localparam int REFRESH_W = $clog2(REFRESH_GAP);

  logic [REFRESH_W-1:0] refresh_timer;
  logic [2:0]           refresh_owed;
  logic                 refresh_issue;
  logic                 refresh_tick;

  assign refresh_tick = (refresh_timer == REFRESH_W'(REFRESH_GAP - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_owed  <= '0;
    end else begin
      if (!init_done || refresh_tick) refresh_timer <= '0;
      else                            refresh_timer <= refresh_timer + 1'b1;

      if (init_done && refresh_tick && !refresh_issue && refresh_owed != '1)
        refresh_owed <= refresh_owed + 1'b1;
      else if (refresh_issue && !refresh_tick)
        refresh_owed <= refresh_owed - 1'b1;
    end

  // ----------------------------------------------------------------
  // Burst bookkeeping
  // ----------------------------------------------------------------
  logic [23:0]      burst_addr;
  logic [8:0]       burst_left;
  logic [9:0]       segment_left;
  logic             burst_write;
  logic [TAG_W-1:0] burst_tag;
  logic [9:0]       row_room;
  logic [9:0]       segment_length;

  assign row_room       = 10'd512 - {1'b0, burst_addr[8:0]};
  assign segment_length = ({1'b0, burst_left} < row_room) ? {1'b0, burst_left} : row_room;

  // a bank may be activated or refreshed
  logic bank_ready;
  assign bank_ready = (recovery == '0) && (since_active >= 4'(T_RC - 1));

  // Requests are taken only in S_READY, a state of its own, so the ready
  // output is one state decode.
  assign cmd_ready     = (state == S_READY);
  assign refresh_issue = (state == S_IDLE) && bank_ready && (wait_count == '0) && (refresh_owed != '0);
  assign wr_tag        = burst_tag;
  assign burst_active  = (state != S_IDLE) && (state != S_READY);

  // The write word is taken in every S_BURST cycle of a write. The take
  // is decided a cycle ahead and registered, to keep the client FIFO
  // pop off the state decode.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) wr_take <= 1'b0;
    else        wr_take <= burst_write && ((state == S_ROW_WAIT && wait_count == '0)
                                           || (state == S_BURST && segment_left != 10'd1));

  // ----------------------------------------------------------------
  // Command sequencer
  // ----------------------------------------------------------------
  // warm is set by the first initialization and kept through resets; the
  // configuration clears it, so the true power-up issues no command
  // before its wait.
  initial warm = 1'b0;

  always_ff @(posedge clk)
    if (init_done) warm <= 1'b1;

  assign close_rows = (state == S_POWER_UP) && warm && (wait_count == WAIT_W'(CLOSE_AT));

  logic [2:0]  command;
  logic [1:0]  bank;
  logic [12:0] address;
  logic [1:0]  mask;
  logic        drive;
  logic        read_word;
  logic        read_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= S_POWER_UP;
      wait_count     <= WAIT_W'(INIT_CYCLES);
      since_active   <= '1;
      recovery       <= '0;
      init_refreshes <= '0;
      init_done      <= 1'b0;
      burst_addr     <= '0;
      burst_left     <= '0;
      segment_left   <= '0;
      burst_write    <= 1'b0;
      burst_tag      <= '0;
    end else begin
      if (since_active != '1) since_active <= since_active + 1'b1;
      if (recovery != '0)     recovery     <= recovery - 1'b1;
      if (wait_count != '0)   wait_count   <= wait_count - 1'b1;

      case (state)
        // initialization
        S_POWER_UP:
          if (wait_count == '0) state <= S_INIT_PRECHARGE;

        S_INIT_PRECHARGE: begin
          recovery <= 4'(T_RP - 1);
          state    <= S_INIT_REFRESH;
        end

        S_INIT_REFRESH:
          if (recovery == '0) begin
            recovery       <= 4'(T_RFC - 1);
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 2'd1) state <= S_INIT_MODE;
          end

        S_INIT_MODE:
          if (recovery == '0) begin
            wait_count <= WAIT_W'(T_MRD);
            state      <= S_IDLE;
            init_done  <= 1'b1;
          end

        // idle: refresh first, then wait for a burst
        S_IDLE:
          if (refresh_issue)                                  recovery <= 4'(T_RFC - 1);
          else if (wait_count == '0 && refresh_owed == '0)    state    <= S_READY;

        S_READY:
          if (cmd_valid) begin
            burst_addr  <= cmd_addr;
            burst_left  <= cmd_len;
            burst_write <= cmd_write;
            burst_tag   <= cmd_tag;
            state       <= S_NEXT_ROW;
          end else if (refresh_owed != '0) begin
            state <= S_IDLE;
          end

        S_NEXT_ROW:
          if (bank_ready) begin
            since_active <= '0;
            segment_left <= segment_length;
            wait_count   <= WAIT_W'(T_RCD - 2);
            state        <= S_ROW_WAIT;
          end

        S_ROW_WAIT:
          if (wait_count == '0) state <= S_BURST;

        S_BURST: begin
          segment_left    <= segment_left - 1'b1;
          burst_left      <= burst_left - 1'b1;
          burst_addr      <= burst_addr + 1'b1;
          if (segment_left == 10'd1) state <= S_TERMINATE;
        end

        S_TERMINATE: begin
          wait_count <= WAIT_W'(T_WR - 2);
          state      <= S_PRECHARGE;
        end

        S_PRECHARGE:
          if (wait_count == '0 && since_active >= 4'(T_RAS - 1)) begin
            recovery <= 4'(T_RP - 1);
            if (burst_left != '0)         state <= S_NEXT_ROW;
            else if (refresh_owed == '0)  state <= S_READY;
            else                          state <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end

  // ----------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------
  logic column_start, first_word;
  assign column_start = (state == S_ROW_WAIT) && (wait_count == '0);

  // DQM stays high until the mode register is loaded. A reset does not end
  // a full-page write burst, which resumes when CKE returns and would
  // otherwise write the idle bus into the open row and meet the
  // PRECHARGE ALL of the initialization without tWR.
  always_comb begin
    command   = NOP;
    bank      = burst_addr[10:9];
    address   = '0;
    mask      = {2{!init_done}};
    drive     = 1'b0;
    read_word = 1'b0;
    read_last = 1'b0;

    case (state)
      S_POWER_UP:
        if (close_rows) begin
          command     = PRECHARGE;
          address[10] = 1'b1;
        end

      S_INIT_PRECHARGE: begin
        command     = PRECHARGE;
        address[10] = 1'b1;
      end

      S_INIT_REFRESH:
        if (recovery == '0) command = REFRESH;

      S_INIT_MODE:
        if (recovery == '0) begin
          command = LOAD_MODE;
          bank    = 2'b00;
          address = MODE_WORD;
        end

      S_IDLE:
        if (refresh_issue) command = REFRESH;

      S_NEXT_ROW:
        if (bank_ready) begin
          command = ACTIVE;
          address = burst_addr[23:11];
        end

      S_BURST: begin
        command   = NOP;
        mask      = {2{burst_write & wr_mask}};
        drive     = burst_write;
        read_word = !burst_write;
        read_last = (burst_left == 9'd1);
      end

      S_TERMINATE: begin
        command = TERMINATE;
        mask    = {2{burst_write}};
      end

      // All banks are closed because the burst address may already have
      // moved into the next bank at the end of a row.
      S_PRECHARGE:
        if (wait_count == '0 && since_active >= 4'(T_RAS - 1)) begin
          command     = PRECHARGE;
          address[10] = 1'b1;
        end

      default: ;
    endcase

    // column command with the first word of each segment
    if (state == S_BURST && first_word) begin
      command      = burst_write ? WRITE : READ;
      address[8:0] = burst_addr[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) first_word <= 1'b0;
    else        first_word <= column_start;

  // ----------------------------------------------------------------
  // Command and data registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sdram_cke      <= 1'b0;
      sdram_cs_n     <= 1'b1;
      sdram_ras_n    <= 1'b1;
      sdram_cas_n    <= 1'b1;
      sdram_we_n     <= 1'b1;
      sdram_ba       <= '0;
      sdram_a        <= '0;
      sdram_dqm      <= 2'b11;
      sdram_dq_out   <= '0;
      sdram_dq_drive <= 1'b0;
    end else begin
      sdram_cke                                  <= 1'b1;
      sdram_cs_n                                 <= (state == S_POWER_UP) && !close_rows;
      {sdram_ras_n, sdram_cas_n, sdram_we_n}     <= command;
      sdram_ba                                   <= bank;
      sdram_a                                    <= address;
      sdram_dqm                                  <= mask;
      sdram_dq_out                               <= wr_data;
      sdram_dq_drive                             <= drive;
    end

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------
  // A word read in decision cycle c leaves the input cell READ_DELAY
  // cycles later: two register stages to the pin, CAS latency, the
  // capture edge one cycle after the data edge and the hand-over
  // register of the input cell.
  logic [READ_DELAY-1:0] pipe_valid;
  logic [READ_DELAY-1:0] pipe_last;
  logic [TAG_W-1:0]      pipe_tag [READ_DELAY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
      for (int i = 0; i < READ_DELAY; i++) pipe_tag[i] <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_DELAY-2:0], read_word};
      pipe_last  <= {pipe_last[READ_DELAY-2:0], read_word & read_last};
      pipe_tag[0] <= burst_tag;
      for (int i = 1; i < READ_DELAY; i++) pipe_tag[i] <= pipe_tag[i-1];
    end

  assign rd_data  = sdram_dq_in;
  assign rd_valid = pipe_valid[READ_DELAY-1];
  assign rd_last  = pipe_last[READ_DELAY-1];
  assign rd_tag   = pipe_tag[READ_DELAY-1];

endmodule
