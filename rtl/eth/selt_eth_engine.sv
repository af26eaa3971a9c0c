// ------------------------------------------------------------------
// selt_eth_engine.sv - request parser, repeat rule and executor
// ------------------------------------------------------------------
module selt_eth_engine
  import selt_eth_pkg::*;
#(
  parameter logic [31:0] LOCAL_IP     = 32'hC0_A8_01_32,
  parameter logic [15:0] LOCAL_PORT   = 16'd4660,
  parameter int          QUIET_CYCLES = 25_000_000,
  parameter int          ROUND_CYCLES = 1_500
) (
  input  logic        clk,
  input  logic        rst_n,

  // receive ring
  input  logic        ring_alive,
  input  logic        ring_frame_ready,
  input  logic        ring_available,
  output logic        ring_rd_en,
  input  logic [7:0]  ring_rd_data,
  input  logic        ring_rd_last,
  output logic        ring_release,
  output logic [10:0] ring_release_count,

  // first item announced by the receiver, eth_rx_clk
  input  logic        item_notice,
  input  logic [15:0] item_length_rx,
  input  logic [23:0] item_address_rx,

  // transmitter
  output logic        tx_start,
  output logic        tx_arp,
  output logic [47:0] tx_peer_mac,
  output logic [31:0] tx_peer_ip,
  output logic [15:0] tx_peer_port,
  output logic [9:0]  tx_payload_words,
  output logic        tx_early,
  output logic [9:0]  tx_ready_words,
  output logic        tx_cut,
  input  logic        tx_busy,
  input  logic        tx_spoiled,
  input  logic        reply_rd_en,
  input  logic [9:0]  reply_rd_addr,
  output logic [15:0] reply_rd_data,

  // register bus master
  input  logic        bus_alive,
  input  logic        bus_abort,
  output logic        bus_waiting,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [31:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,

  // memory client
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [23:0] mem_req_addr,
  output logic [8:0]  mem_req_len,
  input  logic        mem_rd_valid,
  output logic        mem_rd_ready,
  input  logic [15:0] mem_rd_data,
  input  logic        mem_abort
);

  typedef enum logic [4:0] {
    IDLE, COPY, CHECK, CLASSIFY, DECIDE, EARLY_HEADER, FETCH, DECODE, DISPATCH,
    REG_WAIT, BLOCK_LENGTH, MEM_REQUEST, MEM_DATA, ITEM_HEADER, NEXT_ITEM, REPLY_HEADER,
    UPDATE, SEND, SEND_WAIT, EARLY_WAIT, FINISH, DRAIN, DISCARD
  } state_t;

  state_t state;

  // ================================================================
  // Request and reply buffers
  // ================================================================

  logic        request_wr_en;
  logic [10:0] request_wr_addr;
  logic [7:0]  request_wr_data;
  logic        request_rd_en;
  logic [10:0] request_rd_addr;
  logic [7:0]  request_rd_data;

  selt_ram_sdp #(.WIDTH(8), .DEPTH(2048), .OUTPUT_REG(1'b1)) request_buffer (
    .clk     (clk),
    .wr_en   (request_wr_en),
    .wr_addr (request_wr_addr),
    .wr_data (request_wr_data),
    .rd_en   (request_rd_en),
    .rd_addr (request_rd_addr),
    .rd_data (request_rd_data)
  );

  logic        reply_wr_en;
  logic [9:0]  reply_wr_addr;
  logic [15:0] reply_wr_data;
  logic        data_wr_en;
  logic [9:0]  data_wr_addr;
  logic [15:0] data_wr_data;
  logic        ram_wr_en;
  logic [9:0]  ram_wr_addr;
  logic [15:0] ram_wr_data;

  // Block words and header words have write registers of their own, so
  // neither carries the other's enables. They never write in one cycle.
  assign ram_wr_en   = reply_wr_en | data_wr_en;
  assign ram_wr_addr = data_wr_en ? data_wr_addr : reply_wr_addr;
  assign ram_wr_data = data_wr_en ? data_wr_data : reply_wr_data;

  selt_ram_sdp #(.WIDTH(16), .DEPTH(1024), .OUTPUT_REG(1'b1)) reply_buffer (
    .clk     (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_en   (reply_rd_en),
    .rd_addr (reply_rd_addr),
    .rd_data (reply_rd_data)
  );

  // ================================================================
  // Receive parse state
  // ================================================================

  logic [2:0]  copy_stage;
  logic        copy_valid;
  logic [7:0]  data;
  logic        data_last;
  logic        match_00;
  logic        match_01;
  logic        match_04;
  logic        match_06;
  logic        match_08;
  logic        match_11;
  logic        match_45;
  logic        match_offset;
  logic [3:0]  match_ip;
  logic [1:0]  match_port;
  logic [10:0] index;
  logic [15:0] ether_type;
  logic        arp_ok;
  logic        ip_ok;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic [17:0] ip_sum_high;
  logic [17:0] ip_sum_low;
  logic [19:0] udp_sum_high;
  logic [19:0] udp_sum_low;
  logic [16:0] ip_folded;
  logic [16:0] udp_folded;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic [15:0] magic;
  logic [15:0] session;
  logic [15:0] sequence_number;
  logic        request_open;
  logic [7:0]  item_total;
  logic [3:0]  item_byte;
  logic [7:0]  parse_opcode;
  logic [15:0] parse_length;
  logic [23:0] parse_address;
  logic        items_bad;
  logic [15:0] reply_bytes;
  logic        reply_too_long;
  logic [10:0] udp_last;
  logic        in_udp;
  logic        in_items;
  logic [49:0] at;
  logic        after_header;
  logic        lengths_ok;
  logic        arp_length_ok;
  logic        format_bad;
  logic        session_match;
  logic        session_closed;
  logic [2:0]  check_step;
  logic        type_arp;
  logic        type_ipv4;
  logic        magic_ok;
  logic        udp_long_enough;
  logic        ip_length_small;
  logic        too_many_items;
  logic        ip_length_match;
  logic        frame_long_enough;
  logic [15:0] udp_expected;
  logic        ip_sum_ok;
  logic        udp_sum_ok;
  logic        arp_request;
  logic        host_request;
  logic [25:0] ip_total;
  logic [27:0] udp_total;
  logic [16:0] udp_extra;
  logic [10:0] frame_need;
  logic [15:0] ip_expected;
  logic [15:0] items_bytes;
  logic [15:0] item_reply_bytes;
  logic        length_bad;
  logic        range_bad;
  logic        item_bad;
  logic [24:0] block_end;

  // ================================================================
  // Kept state
  // ================================================================

  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES + 1);

  logic        kept_valid;
  logic [QUIET_WIDTH-1:0] quiet_count;
  logic        quiet;
  logic [15:0] kept_session;
  logic [15:0] kept_sequence;
  logic [9:0]  kept_words;
  logic [15:0] sequence_delta;

  // ================================================================
  // Execution state
  // ================================================================

  logic [7:0]  status;
  logic        status_ok;
  logic        item_block;
  logic        item_read;
  logic        item_write;
  logic [7:0]  flags;
  logic [6:0]  items_left;
  logic [10:0] item_addr;
  logic [3:0]  fetch_count;
  logic [2:0]  fetch_stage;
  logic [7:0]  fetched;
  logic [95:0] item_bytes;
  logic [7:0]  item_status;
  logic        item_failed;
  logic [9:0]  item_base;
  logic [9:0]  item_word [1:4];
  logic [9:0]  write_ptr;
  logic [31:0] read_value;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic [8:0]  words_left;
  logic [2:0]  header_step;

  // early reply
  localparam int FRAME_LEAD = 48;

  logic [9:0]  reply_words;
  logic        header_early;
  logic        first_word;
  logic [10:0] since_burst;
  logic        burst_restart;
  logic        block_done;
  logic        header_final;
  logic [11:0] frame_reach;
  logic        early_due;

  // first block read taken ahead
  logic        item_first;
  logic        ahead_pending;
  logic        ahead_taken;
  logic        ahead_aborted;
  logic [8:0]  ahead_words;
  logic        ahead_match;
  logic        same_opcode, same_length, same_address;
  logic        discard_resume;
  logic [23:0] ahead_address;
  logic [8:0]  ahead_length;
  logic        notice_seen, notice_previous, notice_held, notice_checked, notice_ok, notice_issue;
  logic [15:0] notice_length;
  logic [23:0] notice_address;

  // The receiver's held item is taken a few cycles after its toggle
  // arrives, and the next frame cannot change it for 79 byte times.
  selt_sync sync_item_notice (.clk (clk), .rst_n (rst_n), .d (item_notice), .q (notice_seen));

  wire [7:0]  item_opcode  = item_bytes[95:88];
  wire [14:0] item_length  = item_bytes[78:64];
  wire [31:0] item_address = item_bytes[63:32];
  wire [31:0] item_data    = item_bytes[31:0];

  assign ring_rd_en      = state == COPY && ring_available;
  assign copy_valid      = copy_stage[2];

  // A read enable that is the inverse of the write enable shows synthesis
  // that the ports never collide, so it adds no bypass logic behind the
  // slow block RAM output. The engine never reads a buffer it is writing.
  assign request_rd_en   = !request_wr_en;
  assign request_rd_addr = item_addr + 11'(fetch_count);

  // reply header word, with the status that the reply carries
  function automatic logic [15:0] header_word(input logic [2:0] step, input logic [7:0] reply_status,
                                              input logic [15:0] reply_count);
    case (step)
      3'd0:    return HOST_MAGIC;
      3'd1:    return session;
      3'd2:    return sequence_number;
      3'd3:    return {reply_status, flags};
      default: return reply_count;
    endcase
  endfunction

  wire request_ok = !format_bad && !reply_too_long && !session_closed;

  assign tx_cut = tx_early & item_failed;

  // ================================================================
  // Engine
  // ================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state              <= IDLE;
      copy_stage         <= '0;
      data               <= '0;
      data_last          <= 1'b0;
      match_00           <= 1'b0;
      match_01           <= 1'b0;
      match_04           <= 1'b0;
      match_06           <= 1'b0;
      match_08           <= 1'b0;
      match_11           <= 1'b0;
      match_45           <= 1'b0;
      match_offset       <= 1'b0;
      match_ip           <= '0;
      match_port         <= '0;
      ring_release_count <= '0;
      index              <= '0;
      ether_type         <= '0;
      arp_ok             <= 1'b0;
      ip_ok              <= 1'b0;
      ip_length          <= '0;
      udp_length         <= '0;
      udp_checksum       <= '0;
      ip_sum_high        <= '0;
      ip_sum_low         <= '0;
      udp_sum_high       <= '0;
      udp_sum_low        <= '0;
      ip_folded          <= '0;
      udp_folded         <= '0;
      peer_mac           <= '0;
      peer_ip            <= '0;
      peer_port          <= '0;
      arp_mac            <= '0;
      arp_ip             <= '0;
      magic              <= '0;
      session            <= '0;
      sequence_number    <= '0;
      request_open       <= 1'b0;
      item_total         <= '0;
      item_byte          <= '0;
      parse_opcode       <= '0;
      parse_length       <= '0;
      parse_address      <= '0;
      items_bad          <= 1'b0;
      reply_bytes        <= '0;
      reply_too_long     <= 1'b0;
      udp_last           <= '0;
      in_udp             <= 1'b0;
      in_items           <= 1'b0;
      at                 <= '0;
      after_header       <= 1'b0;
      lengths_ok         <= 1'b0;
      arp_length_ok      <= 1'b0;
      format_bad         <= 1'b0;
      session_match      <= 1'b0;
      session_closed     <= 1'b0;
      check_step         <= '0;
      type_arp           <= 1'b0;
      type_ipv4          <= 1'b0;
      magic_ok           <= 1'b0;
      udp_long_enough    <= 1'b0;
      ip_length_small    <= 1'b0;
      too_many_items     <= 1'b0;
      ip_length_match    <= 1'b0;
      frame_long_enough  <= 1'b0;
      udp_expected       <= '0;
      ip_sum_ok          <= 1'b0;
      udp_sum_ok         <= 1'b0;
      arp_request        <= 1'b0;
      host_request       <= 1'b0;
      ip_total           <= '0;
      udp_total          <= '0;
      udp_extra          <= '0;
      frame_need         <= '0;
      ip_expected        <= '0;
      items_bytes        <= '0;
      item_reply_bytes   <= '0;
      length_bad         <= 1'b0;
      range_bad          <= 1'b0;
      item_bad           <= 1'b0;
      block_end          <= '0;
      sequence_delta     <= '0;
      kept_valid         <= 1'b0;
      quiet_count        <= QUIET_WIDTH'(QUIET_CYCLES);
      quiet              <= 1'b1;
      kept_session       <= '0;
      kept_sequence      <= '0;
      kept_words         <= '0;
      status             <= '0;
      status_ok          <= 1'b0;
      item_block         <= 1'b0;
      item_read          <= 1'b0;
      item_write         <= 1'b0;
      bus_waiting        <= 1'b0;
      mem_rd_ready       <= 1'b0;
      flags              <= '0;
      items_left         <= '0;
      item_addr          <= '0;
      fetch_count        <= '0;
      fetch_stage        <= '0;
      fetched            <= '0;
      item_bytes         <= '0;
      item_status        <= '0;
      item_failed        <= 1'b0;
      item_base          <= '0;
      for (int k = 1; k <= 4; k++) item_word[k] <= '0;
      write_ptr          <= '0;
      read_value         <= '0;
      response_valid     <= 1'b0;
      response_error     <= 1'b0;
      response_data      <= '0;
      words_left         <= '0;
      header_step        <= '0;
      reply_words        <= '0;
      header_early       <= 1'b0;
      first_word         <= 1'b0;
      since_burst        <= '0;
      burst_restart      <= 1'b0;
      block_done         <= 1'b0;
      header_final       <= 1'b0;
      frame_reach        <= '0;
      early_due          <= 1'b0;
      item_first         <= 1'b0;
      ahead_pending      <= 1'b0;
      ahead_taken        <= 1'b0;
      ahead_aborted      <= 1'b0;
      ahead_words        <= '0;
      ahead_match        <= 1'b0;
      same_opcode        <= 1'b0;
      same_length        <= 1'b0;
      same_address       <= 1'b0;
      discard_resume     <= 1'b0;
      ahead_address      <= '0;
      ahead_length       <= '0;
      notice_previous    <= 1'b0;
      notice_held        <= 1'b0;
      notice_checked     <= 1'b0;
      notice_ok          <= 1'b0;
      notice_issue       <= 1'b0;
      notice_length      <= '0;
      notice_address     <= '0;
      tx_early           <= 1'b0;
      tx_ready_words     <= '0;
      ring_release       <= 1'b0;
      request_wr_en      <= 1'b0;
      request_wr_addr    <= '0;
      request_wr_data    <= '0;
      reply_wr_en        <= 1'b0;
      reply_wr_addr      <= '0;
      reply_wr_data      <= '0;
      data_wr_en         <= 1'b0;
      data_wr_addr       <= '0;
      data_wr_data       <= '0;
      tx_start           <= 1'b0;
      tx_arp             <= 1'b0;
      tx_peer_mac        <= '0;
      tx_peer_ip         <= '0;
      tx_peer_port       <= '0;
      tx_payload_words   <= '0;
      cmd_valid          <= 1'b0;
      cmd_write          <= 1'b0;
      cmd_addr           <= '0;
      cmd_wdata          <= '0;
      mem_req_valid      <= 1'b0;
      mem_req_addr       <= '0;
      mem_req_len        <= '0;
    end else begin
      // RAM output registers feed flops with no logic in front
      data      <= ring_rd_data;
      data_last <= ring_rd_last;
      fetched   <= request_rd_data;

      // The header byte compares run a cycle ahead, so the parser sees
      // each one as a flop beside data.
      match_00     <= ring_rd_data == 8'h00;
      match_01     <= ring_rd_data == 8'h01;
      match_04     <= ring_rd_data == 8'h04;
      match_06     <= ring_rd_data == 8'h06;
      match_08     <= ring_rd_data == 8'h08;
      match_11     <= ring_rd_data == 8'h11;
      match_45     <= ring_rd_data == 8'h45;
      match_offset <= ring_rd_data[5:0] == 6'd0;
      for (int k = 0; k < 4; k++) match_ip[k]   <= ring_rd_data == LOCAL_IP[8*(3-k) +: 8];
      for (int k = 0; k < 2; k++) match_port[k] <= ring_rd_data == LOCAL_PORT[8*(1-k) +: 8];

      // quiet time after reset
      if (quiet_count != '0) quiet_count <= quiet_count - 1'b1;
      quiet <= quiet_count != '0;

      ring_release  <= 1'b0;
      request_wr_en <= 1'b0;
      reply_wr_en   <= 1'b0;
      data_wr_en    <= 1'b0;
      tx_start      <= 1'b0;

      // The register response is taken a cycle late, off the crossing's
      // output. It comes only while REG_WAIT waits for it.
      response_valid <= rsp_valid;
      response_error <= rsp_error;
      response_data  <= rsp_rdata;

      // Reply words held from word 0, counted at the edge that writes the
      // next of them, so a read of them in the next cycle gets the new word.
      // Rewrites of earlier words after a failed item are not counted.
      if (ram_wr_en && ram_wr_addr == tx_ready_words) tx_ready_words <= tx_ready_words + 1'b1;

      // Cycles since the first word of the last burst, or since the
      // request or its last register item ended. The restart and the two
      // skip tests below are flops, because the states that use them
      // come at least a cycle after their inputs settle.
      burst_restart <= 1'b0;
      if (burst_restart)          since_burst <= '0;
      else if (since_burst != '1) since_burst <= since_burst + 1'b1;

      block_done   <= item_block && item_status == ITEM_OK;
      header_final <= header_early && !item_failed;

      // The reply starts early once the frame, started now, would reach
      // the first missing word ROUND_CYCLES after the last burst began,
      // by which time the next burst of the request has begun as well.
      // The sum and the compare take a cycle each, which only delays it.
      frame_reach <= 12'(since_burst) + {1'b0, tx_ready_words, 1'b0};
      early_due   <= (state == MEM_REQUEST || state == MEM_DATA) && items_left == 7'd1 && header_early
                     && !item_failed && !tx_early && frame_reach >= 12'(ROUND_CYCLES - FRAME_LEAD);

      // words of the item header, a cycle behind item_base and long before
      // the item's first write
      for (int k = 1; k <= 4; k++) item_word[k] <= item_base + 10'(k);

      // The item fields stand still from item byte 7 to byte 11, so their
      // compares with the read taken ahead run here, off the parser.
      same_opcode  <= parse_opcode == OP_BLOCK_READ;
      same_length  <= parse_length == {7'd0, ahead_length};
      same_address <= parse_address == ahead_address;

      // announced item, checked a cycle after it is taken
      notice_previous <= notice_seen;
      if (notice_seen != notice_previous) begin
        notice_held    <= 1'b1;
        notice_checked <= 1'b0;
        notice_length  <= item_length_rx;
        notice_address <= item_address_rx;
      end else if (notice_held) begin
        notice_checked <= 1'b1;
      end
      notice_ok    <= notice_length != 16'd0 && notice_length <= 16'(MAX_BLOCK_WORDS);
      notice_issue <= notice_held && notice_checked && notice_ok;

      // A read taken ahead is handed over while its frame still arrives.
      // An abort drops it, and no word of it comes any more.
      if (ahead_pending && mem_req_valid && mem_req_ready) begin
        mem_req_valid <= 1'b0;
        ahead_taken   <= 1'b1;
      end
      if (ahead_pending && mem_abort) begin
        mem_req_valid <= 1'b0;
        ahead_aborted <= 1'b1;
      end

      if (early_due && !tx_early && (state == MEM_REQUEST || state == MEM_DATA)) begin
        tx_start         <= 1'b1;
        tx_early         <= 1'b1;
        tx_payload_words <= reply_words;
      end

      case (state)

        // ------------------------------------------------------------
        // Take a frame
        // ------------------------------------------------------------

        // A read taken ahead on the receiver's notice waits for its frame.
        IDLE: begin
          copy_stage <= '0;
          if (ring_frame_ready) begin
            notice_held    <= 1'b0;
            state          <= COPY;
            index          <= '0;
            arp_ok         <= 1'b1;
            ip_ok          <= 1'b1;
            in_udp         <= 1'b0;
            in_items       <= 1'b0;
            request_open   <= 1'b0;
            at             <= 50'd1;
            after_header   <= 1'b0;
            ip_sum_high    <= '0;
            ip_sum_low     <= '0;
            udp_sum_high   <= '0;
            udp_sum_low    <= '0;
            udp_length     <= 16'd8;
            item_byte      <= '0;
            item_total     <= '0;
            items_bad      <= 1'b0;
            reply_bytes    <= 16'(HEADER_BYTES);
            reply_too_long <= 1'b0;
          end else if (notice_issue && notice_held && ahead_pending) begin
            // The frame of the read waiting here was dropped by the
            // receiver, so its words are discarded before the new notice.
            state <= DISCARD;
          end else if (notice_issue && !ahead_pending) begin
            notice_held   <= 1'b0;
            mem_req_valid <= 1'b1;
            mem_req_addr  <= notice_address;
            mem_req_len   <= notice_length[8:0];
            ahead_pending <= 1'b1;
            ahead_taken   <= 1'b0;
            ahead_aborted <= 1'b0;
            ahead_words   <= notice_length[8:0];
            ahead_address <= notice_address;
            ahead_length  <= notice_length[8:0];
          end
        end

        // A byte reaches the parser three cycles after its read, so up to
        // three bytes past the end of the frame are read and then given
        // back by the release.
        COPY: begin
          copy_stage <= {copy_stage[1:0], ring_rd_en};

          if (!ring_alive) begin
            state <= FINISH;
          end else if (copy_valid) begin
            request_wr_en   <= 1'b1;
            request_wr_addr <= index;
            request_wr_data <= data;
            index           <= index + 1'b1;
            at              <= {at[48:0], 1'b0};
            if (at[40]) after_header <= 1'b1;

            // link and network headers
            if (|at[11:6])  peer_mac   <= {peer_mac[39:0], data};
            if (|at[13:12]) ether_type <= {ether_type[7:0], data};

            if (at[14] && !match_00) arp_ok <= 1'b0;
            if (at[15] && !match_01) arp_ok <= 1'b0;
            if (at[16] && !match_08) arp_ok <= 1'b0;
            if (at[17] && !match_00) arp_ok <= 1'b0;
            if (at[18] && !match_06) arp_ok <= 1'b0;
            if (at[19] && !match_04) arp_ok <= 1'b0;
            if (at[20] && !match_00) arp_ok <= 1'b0;
            if (at[21] && !match_01) arp_ok <= 1'b0;
            if (|at[27:22]) arp_mac <= {arp_mac[39:0], data};
            if (|at[31:28]) arp_ip  <= {arp_ip[23:0], data};
            for (int k = 0; k < 4; k++)
              if (at[38+k] && !match_ip[k]) arp_ok <= 1'b0;

            if (at[14] && !match_45)     ip_ok <= 1'b0;
            if (at[20] && !match_offset) ip_ok <= 1'b0;
            if (at[21] && !match_00)     ip_ok <= 1'b0;
            if (at[23] && !match_11)     ip_ok <= 1'b0;
            for (int k = 0; k < 4; k++)
              if (at[30+k] && !match_ip[k]) ip_ok <= 1'b0;
            for (int k = 0; k < 2; k++)
              if (at[36+k] && !match_port[k]) ip_ok <= 1'b0;

            if (|at[17:16]) ip_length       <= {ip_length[7:0], data};
            if (|at[29:26]) peer_ip         <= {peer_ip[23:0], data};
            if (|at[35:34]) peer_port       <= {peer_port[7:0], data};
            if (|at[39:38]) udp_length      <= {udp_length[7:0], data};
            if (|at[41:40]) udp_checksum    <= {udp_checksum[7:0], data};
            if (|at[43:42]) magic           <= {magic[7:0], data};
            if (|at[45:44]) session         <= {session[7:0], data};
            if (|at[47:46]) sequence_number <= {sequence_number[7:0], data};
            if (at[48])     request_open    <= data[FLAG_OPEN_BIT];
            if (at[49])     item_total      <= data;
            if (at[49])     item_first      <= 1'b1;

            // checksums, high and low bytes kept apart and folded at the end
            if (|at[33:14]) begin
              if (index[0]) ip_sum_low  <= ip_sum_low  + 18'(data);
              else          ip_sum_high <= ip_sum_high + 18'(data);
            end
            if (at[25]) in_udp <= 1'b1;
            if (at[40]) udp_last <= 11'd33 + 11'(udp_length);
            if (after_header && index == udp_last) begin
              in_udp   <= 1'b0;
              in_items <= 1'b0;
            end
            if (in_udp) begin
              if (index[0]) udp_sum_low  <= udp_sum_low  + 20'(data);
              else          udp_sum_high <= udp_sum_high + 20'(data);
            end

            // request items
            if (at[49] && udp_last > 11'd49) in_items <= 1'b1;
            if (in_items) begin
              item_byte <= (item_byte == 4'd11) ? 4'd0 : item_byte + 1'b1;
              case (item_byte)
                4'd0: parse_opcode <= data;
                4'd2: parse_length[15:8] <= data;
                4'd3: parse_length[7:0]  <= data;
                4'd4: if (parse_opcode == OP_BLOCK_READ && !match_00) items_bad <= 1'b1;
                4'd5: parse_address[23:16] <= data;
                4'd6: parse_address[15:8]  <= data;
                4'd7: parse_address[7:0]   <= data;
                4'd8: begin
                  block_end <= 25'(parse_address) + 25'(parse_length);
                  case (parse_opcode)
                    OP_REG_READ:   item_reply_bytes <= 16'd8;
                    OP_REG_WRITE:  item_reply_bytes <= 16'd4;
                    OP_BLOCK_READ: item_reply_bytes <= 16'd4 + {parse_length[14:0], 1'b0};
                    default:       item_reply_bytes <= 16'd0;
                  endcase
                end
                // item verdict over the data bytes, one compare deep per byte
                4'd9: begin
                  length_bad <= parse_length == 16'd0 || parse_length > 16'(MAX_BLOCK_WORDS);
                  range_bad  <= block_end[24] && block_end[23:0] != 24'd0;
                end
                4'd10:
                  case (parse_opcode)
                    OP_REG_READ, OP_REG_WRITE: item_bad <= parse_address[1:0] != 2'd0;
                    OP_BLOCK_READ:             item_bad <= length_bad || range_bad;
                    default:                   item_bad <= 1'b1;
                  endcase
                4'd11: begin
                  reply_bytes <= reply_bytes + item_reply_bytes;
                  if (item_bad) items_bad <= 1'b1;
                  item_first <= 1'b0;

                  // A read taken ahead on the receiver's notice is kept only
                  // when it is this frame's first item.
                  if (item_first) ahead_match <= same_opcode && same_length && same_address;
                end
                default: ;
              endcase
            end
            if (data_last) begin
              ring_release       <= 1'b1;
              ring_release_count <= index + 1'b1;
              state              <= CHECK;
              check_step         <= '0;
            end
          end
        end

        // ------------------------------------------------------------
        // Check the frame
        // ------------------------------------------------------------

        // Sums, lengths and field compares take six steps, so every step
        // is one adder or one compare deep and the verdict is a flop.
        CHECK: begin
          check_step <= check_step + 1'b1;
          case (check_step)
            3'd0: begin
              ip_total        <= {ip_sum_high, 8'd0} + 26'(ip_sum_low);
              udp_total       <= {udp_sum_high, 8'd0} + 28'(udp_sum_low);
              udp_extra       <= 17'd17 + 17'(udp_length);
              frame_need      <= 11'd18 + 11'(ip_length);
              ip_expected     <= udp_length + 16'd20;
              items_bytes     <= {5'd0, item_total, 3'd0} + {6'd0, item_total, 2'd0};
              arp_length_ok   <= index >= 11'd64;
              type_arp        <= ether_type == TYPE_ARP;
              type_ipv4       <= ether_type == TYPE_IPV4;
              magic_ok        <= magic == HOST_MAGIC;
              udp_long_enough <= udp_length >= 16'd16;
              ip_length_small <= ip_length[15:11] == 5'd0;
              too_many_items  <= item_total > 8'(MAX_ITEMS);
              if (reply_bytes > 16'(MAX_REPLY_BYTES)) reply_too_long <= 1'b1;
            end
            3'd1: begin
              udp_total         <= udp_total + 28'(udp_extra);
              ip_folded         <= 17'(ip_total[15:0]) + 17'(ip_total[25:16]);
              ip_length_match   <= ip_length == ip_expected;
              frame_long_enough <= frame_need <= index;
              udp_expected      <= 16'd16 + items_bytes;
              session_match     <= kept_valid && session == kept_session;
              session_closed    <= !kept_valid && (!request_open || quiet);
              sequence_delta    <= sequence_number - kept_sequence;
            end
            3'd2: begin
              ip_folded  <= 17'(ip_folded[15:0]) + 17'(ip_folded[16]);
              udp_folded <= 17'(udp_total[15:0]) + 17'(udp_total[27:16]);
              lengths_ok <= udp_long_enough && ip_length_match && frame_long_enough && ip_length_small;
              format_bad <= items_bad || too_many_items || udp_length != udp_expected;
            end
            3'd3: begin
              udp_folded <= 17'(udp_folded[15:0]) + 17'(udp_folded[16]);
              ip_sum_ok  <= ip_folded[15:0] == 16'hFFFF;
            end
            3'd4: begin
              udp_sum_ok  <= (udp_checksum == 16'h0000 || udp_folded[15:0] == 16'hFFFF);
              arp_request <= type_arp && arp_ok && arp_length_ok;
            end
            default: begin
              host_request <= type_ipv4 && ip_ok && lengths_ok && ip_sum_ok && udp_sum_ok && magic_ok;
              state        <= CLASSIFY;
            end
          endcase
        end

        CLASSIFY: begin
          tx_peer_mac <= arp_request ? arp_mac : peer_mac;
          tx_peer_ip  <= arp_request ? arp_ip  : peer_ip;

          if (arp_request) begin
            tx_arp <= 1'b1;
            state  <= SEND;
          end else if (host_request) begin
            tx_arp       <= 1'b0;
            tx_peer_port <= peer_port;
            state        <= DECIDE;
          end else begin
            state <= FINISH;
          end
        end

        // ------------------------------------------------------------
        // Repeat rule
        // ------------------------------------------------------------

        DECIDE: begin
          flags       <= kept_valid ? 8'h00 : FLAG_FRESH;
          items_left  <= item_total[6:0];
          item_addr   <= 11'(ITEMS_OFFSET);
          item_failed <= 1'b0;
          write_ptr   <= 10'(HEADER_BYTES / 2);
          header_step <= '0;

          header_early   <= request_ok;
          reply_words    <= reply_bytes[10:1];
          burst_restart  <= 1'b1;
          tx_ready_words <= '0;

          // The length of a kept reply is loaded on every decision, because
          // no frame is on the wire here and every other reply loads its own
          // length before it starts. This keeps the sequence compare off
          // the load.
          tx_payload_words <= kept_words;

          if (!session_match) begin
            state <= state_t'(request_ok ? EARLY_HEADER : NEXT_ITEM);
          end else if (sequence_delta == 16'd0) begin
            state <= SEND;
          end else if (!sequence_delta[15]) begin
            state <= state_t'(request_ok ? EARLY_HEADER : NEXT_ITEM);
          end else begin
            state <= FINISH;
          end

          // A closed port runs nothing until a request opens a session,
          // so a retry after a port reset cannot run a second time. Opening
          // waits out the quiet time, so no datagram from before the reset
          // can reopen the session behind the host.
          status_ok <= !format_bad && !reply_too_long && !session_closed;
          if (session_closed)
            status <= STATUS_CLOSED;
          else if (format_bad)
            status <= STATUS_BAD;
          else if (reply_too_long)
            status <= STATUS_TOO_LONG;
          else
            status <= STATUS_OK;
        end

        // A request that runs gets its header before its items, with
        // status OK, so its reply can start before the last item ends.
        EARLY_HEADER: begin
          reply_wr_en   <= 1'b1;
          reply_wr_addr <= 10'(header_step);
          reply_wr_data <= header_word(header_step, STATUS_OK, 16'(item_total));
          header_step   <= header_step + 1'b1;
          if (header_step == 3'd4) begin
            header_step <= '0;
            state       <= NEXT_ITEM;
          end
        end

        // ------------------------------------------------------------
        // Items
        // ------------------------------------------------------------

        NEXT_ITEM: begin
          if (!status_ok || items_left == 7'd0) begin
            state <= REPLY_HEADER;
          end else begin
            state       <= FETCH;
            fetch_count <= '0;
            fetch_stage <= '0;
            item_base   <= write_ptr;
          end
        end

        FETCH: begin
          fetch_count <= fetch_count + 1'b1;
          fetch_stage <= {fetch_stage[1:0], fetch_count < 4'd12};
          if (fetch_stage[2]) item_bytes <= {item_bytes[87:0], fetched};
          if (fetch_count == 4'd14) begin
            state     <= DECODE;
            item_addr <= item_addr + 11'(ITEM_BYTES);
          end
        end

        // The opcode is decoded into flops first, because the dispatch
        // enables fan out to the whole register command.
        DECODE: begin
          item_block <= item_opcode == OP_BLOCK_READ;
          item_read  <= item_opcode == OP_REG_READ;
          item_write <= item_opcode == OP_REG_WRITE;
          state      <= DISPATCH;
        end

        // The write pointer moves past the item here, or past its header
        // when block words follow, so the item header needs no pointer.
        DISPATCH: begin
          item_status <= ITEM_OK;
          read_value  <= '0;
          write_ptr   <= item_read ? item_word[4] : item_word[2];
          if (item_block) begin
            reply_wr_en   <= 1'b1;
            reply_wr_addr <= item_base;
            reply_wr_data <= {item_opcode, ITEM_OK};
            words_left    <= item_length[8:0];
            state         <= BLOCK_LENGTH;
          end else if (bus_alive) begin
            cmd_valid   <= 1'b1;
            cmd_write   <= item_write;
            cmd_addr    <= item_address;
            cmd_wdata   <= item_data;
            bus_waiting <= 1'b1;
            state       <= REG_WAIT;
          end else begin
            item_status <= ITEM_BUS_RESET;
            state       <= ITEM_HEADER;
          end
        end

        // A reset of core_clk clears the crossing, so a lost response shows
        // as an abort or bus_alive low and never as a hang.
        REG_WAIT: begin
          if (cmd_valid && cmd_ready) cmd_valid <= 1'b0;
          if (response_valid) begin
            bus_waiting <= 1'b0;
            item_status <= response_error ? ITEM_BUS_ERROR : ITEM_OK;
            read_value  <= response_error ? 32'd0 : response_data;
            state       <= ITEM_HEADER;
          end else if (!bus_alive || bus_abort) begin
            cmd_valid   <= 1'b0;
            bus_waiting <= 1'b0;
            item_status <= ITEM_BUS_RESET;
            state       <= ITEM_HEADER;
          end
        end

        // The block item's header goes in ahead of its words, so an early
        // reply can run over it. It is written again only if the item fails.
        BLOCK_LENGTH: begin
          reply_wr_en   <= 1'b1;
          reply_wr_addr <= item_word[1];
          reply_wr_data <= {item_length, 1'b0};
          first_word    <= 1'b1;
          if (!ahead_pending) begin
            mem_req_valid <= 1'b1;
            mem_req_addr  <= item_address[23:0];
            mem_req_len   <= item_length[8:0];
            state         <= MEM_REQUEST;
          end else if (!ahead_match) begin
            discard_resume <= 1'b1;
            state          <= DISCARD;
          end else begin
            ahead_pending <= 1'b0;
            if (ahead_aborted || mem_abort) begin
              mem_req_valid <= 1'b0;
              item_status   <= ITEM_MEM_ABORT;
              state         <= DRAIN;
            end else if (ahead_taken || (mem_req_valid && mem_req_ready)) begin
              mem_req_valid <= 1'b0;
              mem_rd_ready  <= 1'b1;
              state         <= MEM_DATA;
            end else begin
              state <= MEM_REQUEST;
            end
          end
        end

        MEM_REQUEST: begin
          if (mem_abort) begin
            mem_req_valid <= 1'b0;
            item_status   <= ITEM_MEM_ABORT;
            state         <= DRAIN;
          end else if (mem_req_ready) begin
            mem_req_valid <= 1'b0;
            mem_rd_ready  <= 1'b1;
            state         <= MEM_DATA;
          end
        end

        MEM_DATA: begin
          if (mem_abort) begin
            mem_rd_ready <= 1'b0;
            item_status  <= ITEM_MEM_ABORT;
            state        <= DRAIN;
          end else if (mem_rd_valid) begin
            data_wr_en    <= 1'b1;
            data_wr_addr  <= write_ptr;
            data_wr_data  <= mem_rd_data;
            first_word    <= 1'b0;
            if (first_word) burst_restart <= 1'b1;
            write_ptr     <= write_ptr + 1'b1;
            words_left    <= words_left - 1'b1;
            if (words_left == 9'd1) begin
              mem_rd_ready <= 1'b0;
              state        <= ITEM_HEADER;
            end
          end
        end

        // words an aborted block read did not deliver read as zero
        DRAIN: begin
          if (words_left == 9'd0) begin
            state <= ITEM_HEADER;
          end else begin
            data_wr_en    <= 1'b1;
            data_wr_addr  <= write_ptr;
            data_wr_data  <= '0;
            write_ptr     <= write_ptr + 1'b1;
            words_left    <= words_left - 1'b1;
          end
        end

        ITEM_HEADER: begin
          if (block_done) begin
            items_left <= items_left - 1'b1;
            state      <= NEXT_ITEM;
          end else begin
            reply_wr_en <= 1'b1;
            header_step <= header_step + 1'b1;
            case (header_step)
              3'd0: begin
                reply_wr_addr <= item_base;
                reply_wr_data <= {item_opcode, item_status};
                if (item_status != ITEM_OK) item_failed <= 1'b1;
              end
              3'd1: begin
                reply_wr_addr <= item_word[1];
                reply_wr_data <= item_block ? {item_length, 1'b0}
                               : item_read  ? 16'd4 : 16'd0;
                if (!item_read) begin
                  header_step <= '0;
                  items_left  <= items_left - 1'b1;
                  state       <= NEXT_ITEM;
                  if (!item_block) burst_restart <= 1'b1;
                end
              end
              3'd2: begin
                reply_wr_addr <= item_word[2];
                reply_wr_data <= read_value[31:16];
              end
              default: begin
                reply_wr_addr <= item_word[3];
                reply_wr_data <= read_value[15:0];
                header_step   <= '0;
                items_left    <= items_left - 1'b1;
                burst_restart <= 1'b1;
                state         <= NEXT_ITEM;
              end
            endcase
          end
        end

        // ------------------------------------------------------------
        // Reply header and kept state
        // ------------------------------------------------------------

        // An early header stands unless an item failed.
        REPLY_HEADER: begin
          if (header_final) begin
            state <= UPDATE;
          end else begin
            reply_wr_en   <= 1'b1;
            reply_wr_addr <= 10'(header_step);
            reply_wr_data <= header_word(header_step, (status_ok && item_failed) ? STATUS_ITEM : status,
                                         status_ok ? 16'(item_total) : 16'd0);
            header_step   <= header_step + 1'b1;
            if (header_step == 3'd4) state <= UPDATE;
            if (!status_ok) write_ptr <= 10'(HEADER_BYTES / 2);
          end
        end

        UPDATE: begin
          if (!session_closed) begin
            kept_valid    <= 1'b1;
            kept_session  <= session;
            kept_sequence <= sequence_number;
            kept_words    <= write_ptr;
          end
          tx_payload_words <= write_ptr;
          state            <= state_t'(tx_early ? EARLY_WAIT : SEND);
        end

        // ------------------------------------------------------------
        // Transmit
        // ------------------------------------------------------------

        SEND: begin
          tx_start <= 1'b1;
          state    <= SEND_WAIT;
        end

        // The engine takes no frame while a reply is on the wire, because
        // the next request would overwrite the reply buffer under it.
        SEND_WAIT:
          if (!tx_start && !tx_busy) state <= FINISH;

        // A read taken ahead and not used by the frame just handled is
        // discarded before the next frame.
        FINISH:
          state <= state_t'(ahead_pending ? DISCARD : IDLE);

        // words of a read taken ahead for another item or for a request
        // that did not run
        DISCARD: begin
          if (ahead_aborted || mem_abort || ahead_words == '0) begin
            mem_rd_ready   <= 1'b0;
            ahead_pending  <= 1'b0;
            discard_resume <= 1'b0;
            state          <= state_t'(discard_resume ? BLOCK_LENGTH : IDLE);
          end else if (ahead_taken) begin
            mem_rd_ready <= 1'b1;
            if (mem_rd_valid && mem_rd_ready) begin
              ahead_words <= ahead_words - 1'b1;
              if (ahead_words == 9'd1) mem_rd_ready <= 1'b0;
            end
          end
        end

        // An early reply that the transmitter spoiled is sent again whole.
        EARLY_WAIT:
          if (!tx_busy) begin
            tx_early <= 1'b0;
            state    <= state_t'(tx_spoiled ? SEND : FINISH);
          end

        default:
          state <= IDLE;
      endcase
    end

endmodule
