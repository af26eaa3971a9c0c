// ------------------------------------------------------------------
// eth_early_tb.sv - host port early reply and read ahead bench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module eth_early_tb;

  typedef logic [7:0] bytes_t [$];

  typedef struct packed {
    logic [7:0]  opcode;
    logic [15:0] length;
    logic [31:0] address;
    logic [31:0] data;
  } item_t;

  typedef item_t items_t [$];

  localparam logic [47:0] PORT_MAC  = 48'h02_53_45_4C_54_01;
  localparam logic [31:0] PORT_IP   = 32'hC0_A8_01_32;
  localparam logic [15:0] PORT_UDP  = 16'd4660;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_22;
  localparam logic [31:0] HOST_IP   = 32'hC0_A8_01_0B;
  localparam logic [15:0] HOST_UDP  = 16'd50123;
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;

  localparam int QUIET = 2000;
  localparam int ROUND = 1500;

  localparam logic [7:0] REG_READ   = 8'h01;
  localparam logic [7:0] REG_WRITE  = 8'h02;
  localparam logic [7:0] BLOCK_READ = 8'h03;

  localparam logic [7:0] OK             = 8'h00;
  localparam logic [7:0] BAD_REQUEST    = 8'h01;
  localparam logic [7:0] ITEM_ERROR     = 8'h03;
  localparam logic [7:0] SESSION_CLOSED = 8'h04;
  localparam logic [7:0] BUS_ERROR      = 8'h01;
  localparam logic [7:0] MEM_ABORT      = 8'h03;

  // host rounds in eth_tx_clk cycles: 1,117 and 1,260 mem_clk cycles, and
  // a round longer than ROUND_CYCLES
  localparam int AVERAGE_ROUND = 1293;
  localparam int LONGEST_ROUND = 1458;
  localparam int LONG_ROUND    = 1800;
  localparam int HOST_SLOT     = 302;

  // first-word latency spread that ROUND_CYCLES leaves room for, 0.3 us
  localparam int LATENCY_SPREAD = 40;

  // requests per round setting of the traffic case
  localparam int TRAFFIC = 80;

  // ================================================================
  // Clocks and resets
  // ================================================================

  logic phy_clk125 = 1'b0;
  logic core_clk   = 1'b0;
  logic rxc        = 1'b0;
  logic rx_rst_n   = 1'b0;
  logic tx_rst_n   = 1'b0;
  logic core_rst_n = 1'b0;

  always #4.0   phy_clk125 = !phy_clk125;
  always #9.259 core_clk   = !core_clk;

  // ================================================================
  // Device under test and models
  // ================================================================

  logic [3:0]  rgmii_rxd    = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;

  logic        reg_req_valid, reg_req_ready, reg_req_write;
  logic [31:0] reg_req_addr, reg_req_wdata, reg_rsp_rdata;
  logic        reg_rsp_valid, reg_rsp_ready, reg_rsp_error;

  logic        mem_req_valid, mem_req_ready, mem_req_write;
  logic [23:0] mem_req_addr;
  logic [8:0]  mem_req_len;
  logic        mem_wr_valid;
  logic [15:0] mem_wr_data;
  logic        mem_rd_valid, mem_rd_ready, mem_abort;
  logic [15:0] mem_rd_data;

  int          period        = AVERAGE_ROUND;
  int          busy          = AVERAGE_ROUND - HOST_SLOT;
  int          latency       = 12;
  int          spread        = 0;
  int          generation    = 1;
  logic [23:0] hold_address  = '1;
  int          hold_after    = 0;
  int          hold_cycles   = 0;
  logic [23:0] abort_address = '1;
  int          abort_after   = 0;

  selt_eth_host #(.QUIET_CYCLES(QUIET), .ROUND_CYCLES(ROUND)) dut (
    .rgmii_rxc     (rxc),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .phy_clk125    (phy_clk125),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .eth_rx_rst_n  (rx_rst_n),
    .eth_tx_rst_n  (tx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_req_valid (reg_req_valid),
    .reg_req_ready (reg_req_ready),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_ready (reg_rsp_ready),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_len   (mem_req_len),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (1'b0),
    .mem_wr_data   (mem_wr_data),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_data   (mem_rd_data),
    .mem_abort     (mem_abort)
  );

  eth_reg_slave slave (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .hold          (1'b0),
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

  eth_round_memory memory (
    .clk           (phy_clk125),
    .rst_n         (tx_rst_n),
    .period        (period),
    .busy          (busy),
    .latency       (latency),
    .spread        (spread),
    .generation    (generation),
    .hold_address  (hold_address),
    .hold_after    (hold_after),
    .hold_cycles   (hold_cycles),
    .abort_address (abort_address),
    .abort_after   (abort_after),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_len   (mem_req_len),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_data   (mem_rd_data),
    .mem_abort     (mem_abort)
  );

  // ================================================================
  // Checks and planted faults
  // ================================================================

  // +plant=NAME plants a bad input, and +known=FAULT names an RTL fault
  // that has been reported, so that its checks are counted apart. A known
  // fault that is no longer seen fails, to have it taken off the list.
  int    passed = 0;
  int    failed = 0;
  int    known  = 0;
  string plant  = "";
  string known_faults = "";

  function automatic bit listed(input string fault);
    string padded = {",", known_faults, ","};
    string wanted = {",", fault, ","};
    if (fault == "") return 1'b0;
    for (int i = 0; i + wanted.len() <= padded.len(); i++)
      if (padded.substr(i, i + wanted.len() - 1) == wanted) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check(input bit condition, input string name, input string fault = "");
    if (listed(fault) && !condition) begin
      known++;
      $display("KNOWN %s: %s", fault, name);
    end else if (listed(fault)) begin
      failed++;
      $display("FAIL %t: %s, known fault %s no longer seen", $realtime, name, fault);
    end else if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %t: %s", $realtime, name);
    end
  endtask

  // ================================================================
  // Memory port log
  // ================================================================

  logic [23:0] request_address [$];
  int          request_length  [$];
  realtime     request_time    [$];
  realtime     taken_time      [int];
  realtime     abort_time      [$];
  logic [23:0] reading;
  int          read_index;
  int          bad_requests    = 0;
  int          writes          = 0;

  always @(posedge phy_clk125) begin
    if (mem_req_valid && mem_req_ready) begin
      request_address.push_back(mem_req_addr);
      request_length.push_back(int'(mem_req_len));
      request_time.push_back($realtime);
      if (mem_req_len == 9'd0 || mem_req_len > 9'd256 || 25'(mem_req_addr) + 25'(mem_req_len) > 25'h100_0000)
        bad_requests++;
      reading    = mem_req_addr;
      read_index = 0;
    end
    if (mem_rd_valid && mem_rd_ready) begin
      taken_time[int'(reading + 24'(read_index))] = $realtime;
      read_index++;
    end
    if (mem_abort) abort_time.push_back($realtime);
    if (mem_req_write || mem_wr_valid) writes++;
  end

  function automatic int requests_at(input logic [23:0] address, input int length, input int from);
    int count = 0;
    for (int i = from; i < request_address.size(); i++)
      if (request_address[i] == address && request_length[i] == length) count++;
    return count;
  endfunction

  // ================================================================
  // Frame building
  // ================================================================

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [31:0] crc_register(input bytes_t data, input int count);
    logic [31:0] crc = '1;
    for (int k = 0; k < count; k++)
      for (int i = 0; i < 8; i++)
        crc = (crc[0] ^ data[k][i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count,
                                           input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = 0; i < count; i += 2) begin
      sum += {data[first+i], (i + 1 < count) ? data[first+i+1] : 8'h00};
      sum = sum[15:0] + sum[31:16];
    end
    sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // preamble, SFD, frame padded to 60 bytes, then the FCS low byte first
  function automatic bytes_t on_wire(input bytes_t frame, input bit bad_fcs);
    bytes_t      wire_bytes;
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = ~crc_register(frame, frame.size());
    if (bad_fcs) fcs ^= 32'h0001_0000;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    return wire_bytes;
  endfunction

  function automatic bytes_t udp_frame(input logic [47:0] to_mac, input logic [47:0] from_mac,
                                       input logic [31:0] from_ip, input logic [31:0] to_ip,
                                       input logic [15:0] from_port, input logic [15:0] to_port,
                                       input logic [15:0] identification, input logic [15:0] udp_checksum_xor,
                                       input bit with_udp_checksum, input bytes_t payload);
    bytes_t      frame;
    logic [15:0] ip_length = 16'(28 + payload.size());
    logic [15:0] checksum;
    put48(frame, to_mac);
    put48(frame, from_mac);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, ip_length);
    put16(frame, identification);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, from_ip);
    put32(frame, to_ip);
    checksum = ~ones_sum(frame, 14, 20, 0);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put16(frame, from_port);
    put16(frame, to_port);
    put16(frame, ip_length - 16'd20);
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    if (with_udp_checksum) begin
      checksum = ~ones_sum(frame, 34, int'(ip_length) - 20,
                           32'(from_ip[31:16]) + 32'(from_ip[15:0]) + 32'(to_ip[31:16]) + 32'(to_ip[15:0])
                           + 32'd17 + 32'(ip_length - 16'd20));
      if (checksum == 16'h0000) checksum = 16'hFFFF;
      checksum ^= udp_checksum_xor;
      frame[40] = checksum[15:8];
      frame[41] = checksum[7:0];
    end
    return frame;
  endfunction

  function automatic bytes_t request_payload(input logic [15:0] session, input logic [15:0] sequence_number,
                                             input items_t items, input bit open);
    bytes_t payload;
    put16(payload, 16'h5E17);
    put16(payload, session);
    put16(payload, sequence_number);
    payload.push_back({7'd0, open});
    payload.push_back(8'(items.size()));
    foreach (items[i]) begin
      payload.push_back(items[i].opcode);
      payload.push_back(8'h00);
      put16(payload, items[i].length);
      put32(payload, items[i].address);
      put32(payload, items[i].data);
    end
    return payload;
  endfunction

  function automatic item_t block(input logic [23:0] address, input int length);
    return '{opcode: BLOCK_READ, length: 16'(length), address: {8'h00, address}, data: 32'h0};
  endfunction

  function automatic item_t register_read(input logic [31:0] address);
    return '{opcode: REG_READ, length: 16'h0, address: address, data: 32'h0};
  endfunction

  function automatic item_t register_write(input logic [31:0] address, input logic [31:0] value);
    return '{opcode: REG_WRITE, length: 16'h0, address: address, data: value};
  endfunction

  function automatic item_t unknown_item();
    return '{opcode: 8'h07, length: 16'h0, address: 32'h0, data: 32'h0};
  endfunction

  // ================================================================
  // Expected replies, from the protocol text
  // ================================================================

  // plain registers of the slave below 0x40, unmapped from 0x100
  logic [31:0] shadow [16];

  // An expected reply holds its wire bytes and, for each wire byte, the
  // SDRAM address of the block word it carries, or -1.
  typedef struct {
    bytes_t wire_bytes;
    int     source [$];
  } reply_t;

  function automatic reply_t reply_frame(input bytes_t payload, input int payload_source [$]);
    reply_t reply;
    bytes_t frame = udp_frame(HOST_MAC, PORT_MAC, PORT_IP, HOST_IP, PORT_UDP, HOST_UDP, 16'h0000, 16'h0000, 1'b0,
                              payload);
    reply.wire_bytes = on_wire(frame, 1'b0);
    if (plant == "expected_byte") reply.wire_bytes[60] ^= 8'h01;
    for (int i = 0; i < 50; i++) reply.source.push_back(-1);
    foreach (payload_source[i]) reply.source.push_back(payload_source[i]);
    while (reply.source.size() < reply.wire_bytes.size()) reply.source.push_back(-1);
    return reply;
  endfunction

  // Reply of a request that runs. A block read at failed_address ends
  // with MEM_ABORT after delivered words, the rest reading as zero.
  function automatic reply_t run_reply(input logic [15:0] session, input logic [15:0] sequence_number,
                                       input items_t items, input int contents, input logic [7:0] flags = 8'h00,
                                       input logic [23:0] failed_address = '1, input int delivered = 0);
    bytes_t      payload;
    int          source [$];
    logic [7:0]  status = OK;
    logic [7:0]  item_status;
    logic [31:0] value;
    put16(payload, 16'h5E17);
    put16(payload, session);
    put16(payload, sequence_number);
    payload.push_back(8'h00);
    payload.push_back(flags);
    put16(payload, 16'(items.size()));
    for (int i = 0; i < 10; i++) source.push_back(-1);
    foreach (items[k]) begin
      item_status = OK;
      payload.push_back(items[k].opcode);
      case (items[k].opcode)
        REG_READ: begin
          value = 32'h0;
          if (items[k].address < 32'h40) value = shadow[items[k].address[5:2]];
          else item_status = BUS_ERROR;
          payload.push_back(item_status);
          put16(payload, 16'd4);
          put32(payload, value);
          for (int i = 0; i < 8; i++) source.push_back(-1);
        end
        REG_WRITE: begin
          if (items[k].address < 32'h40) shadow[items[k].address[5:2]] = items[k].data;
          else item_status = BUS_ERROR;
          payload.push_back(item_status);
          put16(payload, 16'd0);
          for (int i = 0; i < 4; i++) source.push_back(-1);
        end
        default: begin
          logic [23:0] address = items[k].address[23:0];
          int          words   = (address == failed_address) ? delivered : int'(items[k].length);
          if (address == failed_address) item_status = MEM_ABORT;
          payload.push_back(item_status);
          put16(payload, 16'(2 * items[k].length));
          for (int i = 0; i < 4; i++) source.push_back(-1);
          for (int j = 0; j < int'(items[k].length); j++) begin
            put16(payload, (j < words) ? memory.word_at(address + 24'(j), contents) : 16'h0000);
            source.push_back((j < words) ? int'(address + 24'(j)) : -1);
            source.push_back((j < words) ? int'(address + 24'(j)) : -1);
          end
        end
      endcase
      if (item_status != OK) status = ITEM_ERROR;
    end
    payload[6] = status;
    return reply_frame(payload, source);
  endfunction

  // reply of a request that does not run, header only
  function automatic reply_t refusal(input logic [15:0] session, input logic [15:0] sequence_number,
                                     input logic [7:0] status, input logic [7:0] flags);
    bytes_t payload;
    int     source [$];
    put16(payload, 16'h5E17);
    put16(payload, session);
    put16(payload, sequence_number);
    payload.push_back(status);
    payload.push_back(flags);
    put16(payload, 16'h0000);
    for (int i = 0; i < 10; i++) source.push_back(-1);
    return reply_frame(payload, source);
  endfunction

  // ================================================================
  // PHY receive side
  // ================================================================

  // Each symbol is {last byte, error, valid, data}. RXC runs 100 ppm slow
  // of the transmit reference and is delayed 2 ns from the data by the PHY.
  logic [10:0] line [$];
  realtime     received_end [$];

  initial begin : phy_receive
    logic [10:0] symbol;
    forever begin
      symbol = (line.size() > 0) ? line.pop_front() : 11'h000;
      rgmii_rxd    = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      #2.0002 rxc = 1'b1;
      #2.0002 rgmii_rxd    = symbol[7:4];
      rgmii_rx_ctl = symbol[8] ^ symbol[9];
      #2.0002 rxc = 1'b0;
      #2.0002;
      if (symbol[10]) received_end.push_back($realtime);
    end
  end

  // damage: 0 none, 1 bad FCS, 2 bad UDP checksum
  task automatic send_request(input logic [15:0] session, input logic [15:0] sequence_number,
                              input items_t items, input bit open = 1'b0, input int damage = 0,
                              input logic [47:0] to_mac = PORT_MAC);
    bytes_t payload;
    bytes_t frame;
    bytes_t symbols;
    if (plant == "no_damage") damage = 0;
    payload = request_payload(session, sequence_number, items, open);
    frame   = udp_frame(to_mac, HOST_MAC, HOST_IP, PORT_IP, HOST_UDP, PORT_UDP, 16'h1000 + sequence_number,
                        (damage == 2) ? 16'h0040 : 16'h0000, 1'b1, payload);
    symbols = on_wire(frame, damage == 1);
    foreach (symbols[i]) line.push_back({(i == symbols.size() - 1), 2'b01, symbols[i]});
    for (int i = 0; i < 12; i++) line.push_back(11'h000);
  endtask

  // ================================================================
  // PHY transmit side
  // ================================================================

  class frame_c;
    bytes_t  data;
    realtime times [$];
    realtime start;
    realtime stop;
    int      gap;
    bit      error;
  endclass

  frame_c  frames [$];
  frame_c  current;
  logic [3:0] low_nibble;
  logic    enable_rise;
  int      idle_bytes = 1000;

  always @(posedge rgmii_txc) begin
    #2.0;
    low_nibble  = rgmii_txd;
    enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2.0;
    if (enable_rise) begin
      if (current == null) begin
        current       = new();
        current.start = $realtime;
        current.gap   = idle_bytes;
      end
      current.data.push_back({rgmii_txd, low_nibble});
      current.times.push_back($realtime);
      if (rgmii_tx_ctl != enable_rise) current.error = 1'b1;
      current.stop = $realtime;
      idle_bytes = 0;
    end else begin
      idle_bytes++;
      if (current != null) begin
        frames.push_back(current);
        current = null;
      end
    end
  end

  task automatic next_frame(output frame_c frame, input realtime timeout_ns);
    realtime limit = $realtime + timeout_ns;
    frame = null;
    while (frames.size() == 0 && $realtime < limit) #50;
    if (frames.size() > 0) frame = frames.pop_front();
  endtask

  // ================================================================
  // Frame checks
  // ================================================================

  function automatic bit fcs_good(input frame_c frame);
    bytes_t body;
    int     size = frame.data.size();
    if (size < 72) return 1'b0;
    for (int i = 8; i < size - 4; i++) body.push_back(frame.data[i]);
    return {frame.data[size-1], frame.data[size-2], frame.data[size-3], frame.data[size-4]}
           == ~crc_register(body, body.size());
  endfunction

  function automatic bit exact(input frame_c frame, input reply_t want);
    if (frame == null) return 1'b0;
    if (frame.error || frame.data.size() != want.wire_bytes.size()) return 1'b0;
    foreach (want.wire_bytes[i]) if (frame.data[i] != want.wire_bytes[i]) return 1'b0;
    return fcs_good(frame);
  endfunction

  // A spoiled frame is a shorter prefix of the reply, closed by the CRC
  // register itself in place of its complement.
  function automatic bit spoiled(input frame_c frame, input reply_t want);
    bytes_t body;
    int     size;
    if (frame == null) return 1'b0;
    if (frame.error) return 1'b0;
    size = frame.data.size();
    if (size < 13 || size >= want.wire_bytes.size()) return 1'b0;
    for (int i = 0; i < size - 4; i++) if (frame.data[i] != want.wire_bytes[i]) return 1'b0;
    for (int i = 8; i < size - 4; i++) body.push_back(frame.data[i]);
    return {frame.data[size-1], frame.data[size-2], frame.data[size-3], frame.data[size-4]}
           == crc_register(body, body.size());
  endfunction

  function automatic void describe(input frame_c frame, input reply_t want);
    bytes_t body;
    int     size;
    int     first_difference = -1;
    if (frame == null) begin
      $display("    no frame");
      return;
    end
    size = frame.data.size();
    for (int i = 0; i < size && i < want.wire_bytes.size(); i++)
      if (first_difference < 0 && frame.data[i] != want.wire_bytes[i]) first_difference = i;
    for (int i = 8; i < size - 4; i++) body.push_back(frame.data[i]);
    $display("    frame of %0d bytes against %0d, first difference at byte %0d, last four %h, CRC %h, FCS %h, error %0d", size,
             want.wire_bytes.size(), first_difference,
             {frame.data[size-1], frame.data[size-2], frame.data[size-3], frame.data[size-4]},
             crc_register(body, body.size()), ~crc_register(body, body.size()), frame.error);
  endfunction

  // every byte of a block word leaves after the port took that word, the
  // last four bytes being the FCS or the CRC
  function automatic bit after_words(input frame_c frame, input reply_t want);
    if (frame == null) return 1'b0;
    for (int i = 0; i < frame.data.size() - 4 && i < want.source.size(); i++)
      if (want.source[i] >= 0)
        if (!taken_time.exists(want.source[i]) || frame.times[i] <= taken_time[want.source[i]]) return 1'b0;
    return 1'b1;
  endfunction

  // A read taken ahead for a request that does not run may wait in the
  // port until the next frame is taken, so only its SDRAM reads must end.
  task automatic wait_memory_read(input string name);
    realtime limit = $realtime + 60000.0;
    repeat (4) @(posedge phy_clk125);
    while (!memory.all_read() && $realtime < limit) @(posedge phy_clk125);
    check(memory.all_read(), name);
  endtask

  task automatic check_exact(input frame_c frame, input reply_t want, input string name, input string fault = "");
    check(exact(frame, want), name, fault);
    if (!exact(frame, want)) describe(frame, want);
  endtask

  // request that runs: one frame, the reply
  task automatic expect_plain(input reply_t want, input string name, output frame_c frame, input string fault = "");
    next_frame(frame, 100000.0);
    check_exact(frame, want, name, fault);
  endtask

  // request that must not be answered
  task automatic expect_silence(input realtime span, input string name);
    frame_c frame;
    next_frame(frame, span);
    check(frame == null, name);
  endtask

  task automatic wait_frame_start(input realtime timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (current == null && $realtime < limit) #8;
  endtask

  // Each test of a frame handles a missing frame itself, because the
  // simulator does not always cut an && short before a null handle.

  // the frame starts at least 100 ns before the port takes the word
  function automatic bit started_before(input frame_c frame, input logic [23:0] address);
    if (frame == null) return 1'b0;
    if (!taken_time.exists(int'(address))) return 1'b0;
    return taken_time[int'(address)] - frame.start > 100.0;
  endfunction

  function automatic bit started_after(input frame_c frame, input logic [23:0] address);
    if (frame == null) return 1'b0;
    if (!taken_time.exists(int'(address))) return 1'b0;
    return frame.start > taken_time[int'(address)];
  endfunction

  function automatic bit gap_after(input frame_c frame);
    if (frame == null) return 1'b0;
    return frame.gap >= 12;
  endfunction

  function automatic bit sent_during(input frame_c frame, input realtime moment);
    if (frame == null) return 1'b0;
    return moment > frame.start && moment < frame.stop;
  endfunction

  // ================================================================
  // Case 6 traffic
  // ================================================================

  int traffic_sequence = 100;

  function automatic items_t random_items();
    items_t items;
    int     bytes = 10;
    int     count = $urandom_range(1, 3);
    for (int k = 0; k < count; k++) begin
      int          choice  = $urandom_range(0, 9);
      int          length  = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 256) : 256;
      logic [23:0] address = 24'($urandom_range(0, 24'hFF_FEFF));
      if (choice < 2 && k < count - 1) begin
        items.push_back(register_write(32'(4 * $urandom_range(0, 15)), $urandom()));
        bytes += 4;
      end else if (choice < 3) begin
        items.push_back(register_read(32'(4 * $urandom_range(0, 15))));
        bytes += 8;
      end else if (bytes + 4 + 2 * length <= 1472) begin
        items.push_back(block(address, length));
        bytes += 4 + 2 * length;
      end
    end
    if (items.size() == 0) items.push_back(block(24'h000100, 256));
    return items;
  endfunction

  // The host sends each request as soon as the previous reply has left,
  // so the requests meet the rounds at whatever phase the replies give.
  task automatic traffic(input int round, input int latency_spread, input int requests, input string label,
                         output int wrong, output int lost, output int late, output int spoilt,
                         output int early, output int phases_hit);
    bit          phase_seen [8];
    frame_c      frame;
    reply_t      want;
    items_t      items;
    realtime     first_start;
    logic [23:0] last_word;
    period = round;
    busy   = round - HOST_SLOT;
    spread = latency_spread;
    wrong  = 0;
    lost   = 0;
    late   = 0;
    spoilt = 0;
    early  = 0;
    for (int i = 0; i < requests; i++) begin
      items = random_items();
      traffic_sequence++;
      want = run_reply(16'h5A01, 16'(traffic_sequence), items, generation);
      if (plant == "aligned_host")
        while (int'($realtime / 8.0) % round != 0) #8;
      received_end = {};
      send_request(16'h5A01, 16'(traffic_sequence), items, 1'b0, (plant == "unanswered" && i == requests / 2) ? 1 : 0);
      next_frame(frame, 100000.0);
      first_start = 0.0;
      if (frame != null) first_start = frame.start;
      if (spoiled(frame, want)) begin
        spoilt++;
        if (!after_words(frame, want)) late++;
        next_frame(frame, 100000.0);
      end
      if (frame == null) lost++;
      else begin
        if (!exact(frame, want)) begin
          wrong++;
          $display("%s: request %0d", label, traffic_sequence);
          describe(frame, want);
        end
        if (!after_words(frame, want)) late++;
      end
      last_word = items[items.size() - 1].address[23:0] + 24'(items[items.size() - 1].length) - 24'd1;
      if (items[items.size() - 1].opcode == BLOCK_READ && taken_time.exists(int'(last_word))
          && first_start < taken_time[int'(last_word)]) early++;
      if (received_end.size() > 0) phase_seen[(int'(received_end[0] / 8.0) % round) * 8 / round] = 1'b1;
    end
    phases_hit = 0;
    foreach (phase_seen[b]) phases_hit += phase_seen[b];
    spread = 0;
    $display("%s: %0d requests, %0d early frames, %0d of them spoiled, %0d of 8 phases", label, requests, early,
             spoilt, phases_hit);
  endtask

  // ================================================================
  // Cases
  // ================================================================

  initial begin : cases
    frame_c      frame, second_frame;
    reply_t      want, other;
    items_t      items, later_items;
    int          first_request;
    int          wrong, lost, late, spoilt, early, phases;
    logic [15:0] session = 16'h5A01;

    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("known=%s", known_faults));
    $timeformat(-9, 0, " ns", 0);
    foreach (shadow[i]) shadow[i] = 32'h0;
    if (plant == "stalled_memory") busy = 100_000_000;

    #100;
    rx_rst_n = 1'b1;
    @(negedge phy_clk125) tx_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    #2000;

    // -- Closed port: the read ahead is discarded -------------------
    items = '{block(24'h0A0000, 64)};
    first_request = request_address.size();
    send_request(session, 16'd1, items);
    expect_plain(refusal(session, 16'd1, SESSION_CLOSED, 8'h01), "closed port answers SESSION_CLOSED", frame);
    check(requests_at(24'h0A0000, 64, first_request) >= 1, "closed port: first block read taken ahead");
    wait_memory_read("closed port: read ahead read from the SDRAM");
    generation = 2;

    // -- Session opened after the quiet time ------------------------
    while ($realtime < 8.0 * (QUIET + 200)) #100;
    want = run_reply(session, 16'd1, items, generation, 8'h01);
    send_request(session, 16'd1, items, 1'b1);
    expect_plain(want, "closed port: opening request returns the words read after the refusal", frame);

    // -- Case 1: early reply ends with a good FCS --------------------
    // The host sends the next request while the early frame is on the line.
    generation  = 3;
    items       = '{block(24'h010000, 256), block(24'h010100, 256)};
    later_items = '{register_write(32'h8, 32'hA5A5_0001), block(24'h011000, 120), block(24'h011200, 256)};
    want        = run_reply(session, 16'd2, items, generation);
    other       = run_reply(session, 16'd3, later_items, generation);
    send_request(session, 16'd2, items);
    wait_frame_start(100000.0);
    send_request(session, 16'd3, later_items);
    next_frame(frame, 100000.0);
    check_exact(frame, want, "case 1: reply of two 256-word reads exact");
    check(started_before(frame, 24'h010100 + 24'd255), "case 1: reply starts before the last word is delivered");
    check(after_words(frame, want), "case 1: no block byte leaves before its word is taken");
    next_frame(frame, 100000.0);
    check_exact(frame, other, "case 1: request sent during the early frame answered after it, exact");
    check(started_before(frame, 24'h011200 + 24'd255),
          "case 1: reply of a write and two reads starts before the last word is delivered");
    check(after_words(frame, other), "case 1: no block byte after a write leaves before its word is taken");
    if (plant == "extra_request") send_request(session, 16'd3, later_items);
    expect_silence(20000.0, "case 1: one frame for each request");

    generation = 4;
    send_request(session, 16'd3, later_items);
    expect_plain(other, "case 1: repeat answered with the bytes of the early frame", frame);

    // -- Case 2: last words held beyond the round --------------------
    items        = '{block(24'h020000, 256), block(24'h020100, 256)};
    want         = run_reply(session, 16'd4, items, generation);
    hold_address = 24'h020100;
    hold_after   = 100;
    hold_cycles  = (plant == "no_hold") ? 0 : 2500;
    send_request(session, 16'd4, items);
    next_frame(frame, 100000.0);
    check(spoiled(frame, want), "case 2: early frame spoiled when words are held back");
    check(after_words(frame, want), "case 2: spoiled frame sends no word before it is taken");

    // the host sends its next request as soon as the spoiled frame ends
    items = '{block(24'h021000, 64)};
    other = run_reply(session, 16'd5, items, generation);
    send_request(session, 16'd5, items);
    next_frame(second_frame, 100000.0);
    check_exact(second_frame, want, "case 2: whole reply follows the spoiled frame");
    check(gap_after(second_frame), "case 2: reply 12 bytes or more after the spoiled frame");
    expect_plain(other, "case 2: request sent during the reply answered after it", frame);

    items        = '{block(24'h022000, 256), block(24'h022100, 256)};
    want         = run_reply(session, 16'd6, items, generation);
    hold_address = 24'h022100;
    hold_after   = 0;
    send_request(session, 16'd6, items);
    next_frame(frame, 100000.0);
    check(spoiled(frame, want), "case 2: early frame spoiled when the last read starts late");
    next_frame(frame, 100000.0);
    check_exact(frame, want, "case 2: whole reply follows the late read");
    hold_address = '1;

    // -- Case 3: block read aborted while the early frame is sent ----
    // The early frame carries the header with status OK, so it is a prefix
    // of the reply as it would have been without the abort.
    items         = '{block(24'h030000, 256), block(24'h030100, 256)};
    other         = run_reply(session, 16'd7, items, generation);
    want          = run_reply(session, 16'd7, items, generation, 8'h00, 24'h030100, 100);
    abort_address = (plant == "no_abort") ? 24'hFFFFFF : 24'h030100;
    abort_after   = 100;
    abort_time    = {};
    send_request(session, 16'd7, items);
    next_frame(frame, 100000.0);
    check(abort_time.size() == 1 && sent_during(frame, abort_time[0]),
          "case 3: abort arrives while the early frame is on the line");
    check(spoiled(frame, other), "case 3: early frame spoiled by the abort");
    if (frame != null)
      if (abort_time.size() == 1)
        $display("case 3: spoiled frame of %0d bytes ends %0.0f ns after the abort", frame.data.size(),
                 frame.stop - abort_time[0]);
    next_frame(frame, 100000.0);
    check_exact(frame, want, "case 3: reply with ITEM_ERROR and MEM_ABORT, missing words zero");
    check(gap_after(frame), "case 3: reply 12 bytes or more after the spoiled frame");
    if (frame != null) $display("case 3: reply %0d bytes after the spoiled frame", frame.gap);
    abort_address = '1;
    send_request(session, 16'd7, items);
    expect_plain(want, "case 3: repeat answered with the stored ITEM_ERROR reply", frame);

    // a failed item before the last read keeps the reply back
    items = '{block(24'h031000, 256), register_read(32'h2000), block(24'h031100, 256)};
    want  = run_reply(session, 16'd8, items, generation);
    send_request(session, 16'd8, items);
    next_frame(frame, 100000.0);
    check_exact(frame, want, "case 3: reply after a failed register item exact");
    check(started_after(frame, 24'h031100 + 24'd255), "case 3: no early start after a failed item");

    // -- Case 4: read ahead discarded --------------------------------
    // a damaged frame whose first block read is announced
    items = '{block(24'h040000, 256), register_read(32'h0), register_read(32'h4)};
    first_request = request_address.size();
    received_end  = {};
    send_request(session, 16'd9, items, 1'b0, 1);
    expect_silence(30000.0, "case 4: frame with a bad FCS dropped");
    check(requests_at(24'h040000, 256, first_request) == 1 && received_end.size() == 1
          && request_time[first_request] < received_end[0],
          "case 4: first block read asked for while the frame arrives");
    wait_memory_read("case 4: read ahead of the damaged frame read from the SDRAM");
    items = '{block(24'h041000, 200)};
    want  = run_reply(session, 16'd9, items, generation);
    send_request(session, 16'd9, items);
    expect_plain(want, "case 4: next request with another block read returns its own words", frame);

    // a repeat whose words are read ahead again, then changed
    items = '{block(24'h042000, 128)};
    want  = run_reply(session, 16'd10, items, generation);
    send_request(session, 16'd10, items);
    expect_plain(want, "case 4: block read before the repeat", frame);
    generation    = 5;
    first_request = request_address.size();
    send_request(session, 16'd10, items);
    expect_plain(want, "case 4: repeat returns the stored words, not the words read ahead", frame);
    check(requests_at(24'h042000, 128, first_request) >= 1, "case 4: repeat taken ahead");
    wait_memory_read("case 4: read ahead of the repeat read from the SDRAM");
    generation = 6;
    want = run_reply(session, 16'd11, items, generation);
    send_request(session, 16'd11, items);
    expect_plain(want, "case 4: next request of the same block read returns the words read for it", frame);

    // an older sequence
    items         = '{block(24'h043000, 96)};
    first_request = request_address.size();
    send_request(session, (plant == "older_is_newer") ? 16'd20 : 16'd10, items);
    expect_silence(30000.0, "case 4: older sequence dropped");
    check(requests_at(24'h043000, 96, first_request) >= 1, "case 4: older sequence taken ahead");
    wait_memory_read("case 4: read ahead of the older sequence read from the SDRAM");
    generation = 7;
    want = run_reply(session, 16'd12, items, generation);
    send_request(session, 16'd12, items);
    expect_plain(want, "case 4: block read after an older sequence returns new words", frame);

    // a bad request
    items         = '{block(24'h044000, 64), unknown_item()};
    first_request = request_address.size();
    send_request(session, 16'd13, items);
    expect_plain(refusal(session, 16'd13, BAD_REQUEST, 8'h00), "case 4: bad request answered BAD_REQUEST", frame);
    check(requests_at(24'h044000, 64, first_request) >= 1, "case 4: bad request taken ahead");
    wait_memory_read("case 4: read ahead of the bad request read from the SDRAM");
    generation = 8;
    items = '{block(24'h044000, 64)};
    want  = run_reply(session, 16'd14, items, generation);
    send_request(session, 16'd14, items);
    expect_plain(want, "case 4: block read after a bad request returns new words", frame);

    // -- Case 5: memory changes between a dropped request and its resend
    items         = '{block(24'h050000, 256)};
    first_request = request_address.size();
    send_request(session, 16'd15, items, 1'b0, 1);
    expect_silence(30000.0, "case 5: request with a bad FCS dropped");
    check(requests_at(24'h050000, 256, first_request) == 1, "case 5: dropped request taken ahead");
    wait_memory_read("case 5: read ahead of the dropped request read from the SDRAM");
    generation    = 9;
    want          = run_reply(session, 16'd15, items, generation);
    first_request = request_address.size();
    send_request(session, 16'd15, items);
    expect_plain(want, "case 5: resend after a bad FCS returns the new words", frame, "stale_read_ahead");
    $display("case 5: %0d reads for the resend after a bad FCS", requests_at(24'h050000, 256, first_request));
    check(requests_at(24'h050000, 256, first_request) >= 1, "case 5: resend after a bad FCS reads the SDRAM again",
          "stale_read_ahead");

    items         = '{block(24'h051000, 200), block(24'h051100, 256)};
    first_request = request_address.size();
    send_request(session, 16'd16, items, 1'b0, 2);
    expect_silence(30000.0, "case 5: request with a bad UDP checksum dropped");
    check(requests_at(24'h051000, 200, first_request) == 1, "case 5: request with a bad UDP checksum taken ahead");
    wait_memory_read("case 5: read ahead of the bad UDP checksum read from the SDRAM");
    generation    = 10;
    want          = run_reply(session, 16'd16, items, generation);
    first_request = request_address.size();
    send_request(session, 16'd16, items);
    expect_plain(want, "case 5: resend after a bad UDP checksum returns the new words", frame);
    $display("case 5: %0d reads for the resend after a bad UDP checksum", requests_at(24'h051000, 200, first_request));
    check(requests_at(24'h051000, 200, first_request) >= 1, "case 5: resend after a bad UDP checksum reads the SDRAM again");

    // -- Items that are not taken ahead ------------------------------
    items         = '{block(24'h060000, 256), register_read(32'h0), register_read(32'h4)};
    want          = run_reply(session, 16'd17, items, generation);
    first_request = request_address.size();
    received_end  = {};
    send_request(session, 16'd17, items, 1'b0, 0, (plant == "broadcast_as_unicast") ? PORT_MAC : BROADCAST);
    expect_plain(want, "broadcast request answered", frame);
    check(requests_at(24'h060000, 256, first_request) == 1 && received_end.size() == 1
          && request_time[first_request] > received_end[0], "broadcast request read only after it has arrived");

    first_request = request_address.size();
    send_request(session, 16'd18, '{block(24'h061000, (plant == "length_one") ? 1 : 0)});
    expect_plain(refusal(session, 16'd18, BAD_REQUEST, 8'h00), "block read of 0 words refused", frame);
    check(request_address.size() == first_request, "block read of 0 words not taken ahead");

    first_request = request_address.size();
    items = '{block(24'h062000, 16)};
    if (plant != "low_address") items[0].address[24] = 1'b1;
    send_request(session, 16'd19, items);
    expect_plain(refusal(session, 16'd19, BAD_REQUEST, 8'h00), "block read above the SDRAM refused", frame);
    check(request_address.size() == first_request, "block read above the SDRAM not taken ahead");

    // -- Case 6: back-to-back requests against busy rounds -----------
    traffic(AVERAGE_ROUND, 0, TRAFFIC, "case 6 average round", wrong, lost, late, spoilt, early, phases);
    check(wrong == 0, "case 6: every reply exact at the average round");
    check(lost == 0, "case 6: every request answered at the average round");
    check(late == 0, "case 6: no word sent before it is taken at the average round");
    check(early > 0 && spoilt == 0, "case 6: early frames, none spoiled, at the average round");
    check(phases >= 6, "case 6: requests at six or more phases of the average round");

    traffic((plant == "round_over_budget") ? LONG_ROUND : LONGEST_ROUND, LATENCY_SPREAD, TRAFFIC,
            "case 6 longest round", wrong, lost, late, spoilt, early, phases);
    check(wrong == 0, "case 6: every reply exact at the longest round");
    check(lost == 0, "case 6: every request answered at the longest round");
    check(late == 0, "case 6: no word sent before it is taken at the longest round");
    check(early > 0 && spoilt == 0, "case 6: early frames, none spoiled, at the longest round and latency spread");
    check(phases >= 6, "case 6: requests at six or more phases of the longest round");

    traffic(LONG_ROUND, 0, TRAFFIC, "case 6 long round", wrong, lost, late, spoilt, early, phases);
    check(wrong == 0, "case 6: every reply exact at a round over ROUND_CYCLES");
    check(lost == 0, "case 6: every request answered at a round over ROUND_CYCLES");
    check(late == 0, "case 6: no word sent before it is taken at a round over ROUND_CYCLES");
    check(spoilt > 0, "case 6: rounds over ROUND_CYCLES spoil early frames");

    // -- Whole run ---------------------------------------------------
    expect_silence(20000.0, "no frame left over");
    check(bad_requests == 0 && writes == 0, "every memory request a read of 1 to 256 words in range");

    $display("%0d known", known);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
