// ------------------------------------------------------------------
// eth_tb.sv - host port testbench on the RGMII pins
// ------------------------------------------------------------------
`timescale 1ns/1ps

module eth_tb;

  typedef logic [7:0] bytes_t [$];

  localparam logic [47:0] PORT_MAC  = 48'h02_53_45_4C_54_01;
  localparam logic [31:0] PORT_IP   = 32'hC0_A8_01_32;
  localparam logic [15:0] PORT_UDP  = 16'd4660;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP   = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_UDP  = 16'd50000;

  localparam logic [7:0]  OP_READ   = 8'h01;
  localparam logic [7:0]  OP_WRITE  = 8'h02;
  localparam logic [7:0]  OP_BLOCK  = 8'h03;
  localparam logic [31:0] EFFECT    = 32'h40;
  localparam int          QUIET     = 5000;

  // ================================================================
  // Clocks and resets
  // ================================================================

  // The PHY reference runs 100 ppm fast of the receive clock so the
  // frame crossing sees drift.
  logic rxc         = 1'b0;
  logic phy_clk125  = 1'b0;
  logic core_clk    = 1'b0;
  logic rx_rst_n    = 1'b0;
  logic tx_rst_n    = 1'b0;
  logic core_rst_n  = 1'b0;

  always #4.0     phy_clk125 = !phy_clk125;
  always #9.259   core_clk   = !core_clk;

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
  logic        slave_hold = 1'b0;

  logic        mem_req_valid, mem_req_ready, mem_req_write;
  logic [23:0] mem_req_addr;
  logic [8:0]  mem_req_len;
  logic        mem_wr_valid;
  logic [15:0] mem_wr_data;
  logic        mem_rd_valid, mem_rd_ready, mem_abort;
  logic [15:0] mem_rd_data;
  int          abort_after = -1;
  int          abort_request = 0;
  int          stall_request = 0;
  int          stall_cycles = 0;
  int          memory_generation = 0;
  bit          memory_fast = 1'b0;

  selt_eth_host #(.QUIET_CYCLES(QUIET)) dut (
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
    .hold          (slave_hold),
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

  eth_mem_model memory (
    .clk           (phy_clk125),
    .rst_n         (tx_rst_n),
    .abort_after   (abort_after),
    .abort_request (abort_request),
    .stall_request (stall_request),
    .stall_cycles  (stall_cycles),
    .generation    (memory_generation),
    .fast          (memory_fast),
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
  // Checks
  // ================================================================

  int  passed = 0;
  int  failed = 0;
  bit  invert = 1'b0;

  // +invert turns every check around, to show that each one can fail
  task automatic check(input bit condition, input string name);
    if (condition ^ invert) passed++;
    else begin
      failed++;
      $display("FAIL %t: %s", $time, name);
    end
  endtask

  // register bus requests taken, to see that a dropped frame makes none
  int bus_requests = 0;

  always @(posedge core_clk) if (reg_req_valid && reg_req_ready) bus_requests++;

  // version and header length bytes other than 0x45
  logic [7:0] odd_headers [4] = '{8'h46, 8'h4F, 8'h65, 8'h44};

  // ================================================================
  // Port resets
  // ================================================================

  realtime tx_release = 0.0;

  task automatic port_reset();
    @(negedge phy_clk125) tx_rst_n = 1'b0;
    #200;
    @(negedge phy_clk125) tx_rst_n = 1'b1;
    tx_release = $realtime;
  endtask

  task automatic wait_quiet_time();
    while ($realtime < tx_release + 8.0 * (QUIET + 10)) #100;
  endtask

  // ================================================================
  // Frame helpers
  // ================================================================

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[k])
      for (int i = 0; i < 8; i++)
        c = (c[0] ^ data[k][i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count,
                                           input logic [31:0] start);
    logic [31:0] s = start;
    for (int i = 0; i < count; i += 2) begin
      s += {data[first+i], (i + 1 < count) ? data[first+i+1] : 8'h00};
      s = s[15:0] + s[31:16];
    end
    s = s[15:0] + s[31:16];
    return s[15:0];
  endfunction

  function automatic void put16(ref bytes_t b, input logic [15:0] v);
    b.push_back(v[15:8]);
    b.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t b, input logic [31:0] v);
    put16(b, v[31:16]);
    put16(b, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t b, input logic [47:0] v);
    put16(b, v[47:32]);
    put32(b, v[31:0]);
  endfunction

  function automatic bytes_t item(input logic [7:0] opcode, input logic [15:0] length,
                                  input logic [31:0] address, input logic [31:0] data);
    bytes_t b;
    b.push_back(opcode);
    b.push_back(8'h00);
    put16(b, length);
    put32(b, address);
    put32(b, data);
    return b;
  endfunction

  function automatic bytes_t request(input logic [15:0] session, input logic [15:0] sequence_number,
                                     input bytes_t items, input int count, input bit open = 1'b0);
    bytes_t b;
    put16(b, 16'h5E17);
    put16(b, session);
    put16(b, sequence_number);
    b.push_back({7'd0, open});
    b.push_back(8'(count));
    foreach (items[i]) b.push_back(items[i]);
    return b;
  endfunction

  // damage: 1 IP checksum, 2 UDP checksum, 4 UDP checksum left zero, 5 another MAC.
  // A header length above 5 words adds NOP options ended by END, and the
  // checksums and lengths stay correct for any version and length byte.
  function automatic bytes_t udp_frame(input bytes_t payload, input int damage,
                                       input logic [7:0] version_length = 8'h45);
    bytes_t f;
    int header_bytes = (version_length[3:0] > 4'd5) ? 4 * int'(version_length[3:0]) : 20;
    logic [15:0] ip_length = 16'(header_bytes + 8 + payload.size());
    logic [15:0] checksum;
    int udp_start;
    put48(f, PORT_MAC);
    put48(f, HOST_MAC);
    put16(f, 16'h0800);
    put16(f, {version_length, 8'h00});
    put16(f, ip_length);
    put16(f, 16'h1234);
    put16(f, 16'h4000);
    put16(f, 16'h4011);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, PORT_IP);
    for (int i = 20; i < header_bytes; i++) f.push_back((i == header_bytes - 1) ? 8'h00 : 8'h01);
    checksum = ~ones_sum(f, 14, header_bytes, 0);
    if (damage == 1) checksum ^= 16'h0100;
    f[24] = checksum[15:8];
    f[25] = checksum[7:0];
    udp_start = f.size();
    put16(f, HOST_UDP);
    put16(f, PORT_UDP);
    put16(f, ip_length - 16'(header_bytes));
    put16(f, 16'h0000);
    foreach (payload[i]) f.push_back(payload[i]);
    checksum = ~ones_sum(f, udp_start, int'(ip_length) - header_bytes,
                         32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(PORT_IP[31:16])
                         + 32'(PORT_IP[15:0]) + 32'd17 + 32'(ip_length - 16'(header_bytes)));
    if (checksum == 16'h0000) checksum = 16'hFFFF;
    if (damage == 2) checksum ^= 16'h0040;
    if (damage == 4) checksum = 16'h0000;
    f[udp_start+6] = checksum[15:8];
    f[udp_start+7] = checksum[7:0];
    if (damage == 5) f[5] = f[5] ^ 8'h80;
    return f;
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target);
    bytes_t f;
    put48(f, 48'hFF_FF_FF_FF_FF_FF);
    put48(f, HOST_MAC);
    put16(f, 16'h0806);
    put16(f, 16'h0001);
    put16(f, 16'h0800);
    put16(f, 16'h0604);
    put16(f, 16'h0001);
    put48(f, HOST_MAC);
    put32(f, HOST_IP);
    put48(f, 48'h0);
    put32(f, target);
    return f;
  endfunction

  // ================================================================
  // PHY receive side: bytes onto the RGMII receive pins
  // ================================================================

  // Each entry is {error, valid, data}. The PHY delays RXC by 2 ns.
  logic [9:0] line [$];
  bit         rxc_running = 1'b1;

  task automatic send_raw(input bytes_t frame, input bit bad_fcs);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) line.push_back({2'b01, 8'h55});
    line.push_back({2'b01, 8'hD5});
    foreach (frame[i]) line.push_back({2'b01, frame[i]});
    for (int i = 0; i < 4; i++) line.push_back({2'b01, fcs[8*i +: 8]});
    for (int i = 0; i < 12; i++) line.push_back(10'h000);
  endtask

  initial begin : phy_receive
    logic [9:0] symbol;
    forever begin
      symbol = (line.size() > 0) ? line.pop_front() : 10'h000;
      rgmii_rxd    = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      #2.0 rxc = 1'b1;
      #2.0 rgmii_rxd    = symbol[7:4];
      rgmii_rx_ctl = symbol[8] ^ symbol[9];
      #2.0 rxc = 1'b0;
      #2.0;
    end
  end

  // ================================================================
  // PHY transmit side: frames from the RGMII transmit pins
  // ================================================================

  bytes_t      captured [$];
  bytes_t      current;
  logic [3:0]  low_nibble;
  logic        enable_rise;
  int          frames_seen = 0;
  int          gap_cycles = 100;
  int          shortest_gap = 1000;

  always @(posedge rgmii_txc) begin
    #2.0;
    low_nibble  = rgmii_txd;
    enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2.0;
    if (enable_rise) begin
      if (current.size() == 0 && gap_cycles < shortest_gap) shortest_gap = gap_cycles;
      current.push_back({rgmii_txd, low_nibble});
      gap_cycles = 0;
    end else begin
      gap_cycles++;
      if (current.size() > 0) begin
        captured.push_back(current);
        current = {};
        frames_seen++;
      end
    end
  end

  // start of each frame on the transmit pins, sampled as above
  realtime tx_starts [$];
  bit      tx_active = 1'b0;

  always @(posedge rgmii_txc) begin
    #2.0;
    if (rgmii_tx_ctl && !tx_active) tx_starts.push_back($realtime);
    tx_active = rgmii_tx_ctl;
  end

  // ================================================================
  // Reply handling
  // ================================================================

  typedef struct {
    bit          arp;
    bit          valid;
    logic [15:0] session;
    logic [15:0] sequence_number;
    logic [7:0]  status;
    logic [7:0]  flags;
    logic [15:0] count;
    bytes_t      payload;
  } reply_t;

  // preamble, SFD and FCS are checked and stripped here
  function automatic reply_t decode(input bytes_t raw);
    reply_t r;
    bytes_t f;
    logic [31:0] fcs;
    r.valid = 1'b0;
    r.arp   = 1'b0;
    if (raw.size() < 72) return r;
    for (int i = 0; i < 7; i++) if (raw[i] != 8'h55) return r;
    if (raw[7] != 8'hD5) return r;
    for (int i = 8; i < raw.size() - 4; i++) f.push_back(raw[i]);
    fcs = {raw[raw.size()-1], raw[raw.size()-2], raw[raw.size()-3], raw[raw.size()-4]};
    if (fcs != crc32(f) || f.size() < 60) return r;
    if ({f[0], f[1], f[2], f[3], f[4], f[5]} != HOST_MAC) return r;
    if ({f[6], f[7], f[8], f[9], f[10], f[11]} != PORT_MAC) return r;
    if ({f[12], f[13]} == 16'h0806) begin
      r.arp   = 1'b1;
      r.valid = {f[20], f[21]} == 16'h0002
             && {f[22], f[23], f[24], f[25], f[26], f[27]} == PORT_MAC
             && {f[28], f[29], f[30], f[31]} == PORT_IP
             && {f[32], f[33], f[34], f[35], f[36], f[37]} == HOST_MAC
             && {f[38], f[39], f[40], f[41]} == HOST_IP;
      return r;
    end
    if ({f[12], f[13]} != 16'h0800 || f[14] != 8'h45) return r;
    if (ones_sum(f, 14, 20, 0) != 16'hFFFF) return r;
    if ({f[30], f[31], f[32], f[33]} != HOST_IP || {f[26], f[27], f[28], f[29]} != PORT_IP) return r;
    if ({f[34], f[35]} != PORT_UDP || {f[36], f[37]} != HOST_UDP) return r;
    if ({f[38], f[39]} != {f[16], f[17]} - 16'd20) return r;
    for (int i = 42; i < 34 + int'({f[38], f[39]}); i++) r.payload.push_back(f[i]);
    if (r.payload.size() < 10 || {r.payload[0], r.payload[1]} != 16'h5E17) return r;
    r.session         = {r.payload[2], r.payload[3]};
    r.sequence_number = {r.payload[4], r.payload[5]};
    r.status          = r.payload[6];
    r.flags           = r.payload[7];
    r.count           = {r.payload[8], r.payload[9]};
    r.valid           = 1'b1;
    return r;
  endfunction

  task automatic wait_reply(output reply_t r, output bit got, input int timeout_ns);
    int waited = 0;
    got = 1'b0;
    while (captured.size() == 0 && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    if (captured.size() > 0) begin
      r   = decode(captured.pop_front());
      got = 1'b1;
    end
  endtask

  function automatic logic [31:0] reply_word32(input reply_t r, input int offset);
    return {r.payload[offset], r.payload[offset+1], r.payload[offset+2], r.payload[offset+3]};
  endfunction

  function automatic logic [15:0] reply_word16(input reply_t r, input int offset);
    return {r.payload[offset], r.payload[offset+1]};
  endfunction

  function automatic bit same_payload(input reply_t a, input reply_t b);
    if (a.payload.size() != b.payload.size()) return 1'b0;
    foreach (a.payload[i]) if (a.payload[i] != b.payload[i]) return 1'b0;
    return 1'b1;
  endfunction

  // A frame that the port spoiled carries a preamble and a wrong FCS.
  function automatic bit spoiled_frame(input bytes_t raw);
    bytes_t      f;
    logic [31:0] fcs;
    if (raw.size() < 13 || raw[7] != 8'hD5) return 1'b0;
    for (int i = 0; i < 7; i++) if (raw[i] != 8'h55) return 1'b0;
    for (int i = 8; i < raw.size() - 4; i++) f.push_back(raw[i]);
    fcs = {raw[raw.size()-1], raw[raw.size()-2], raw[raw.size()-3], raw[raw.size()-4]};
    return fcs != crc32(f);
  endfunction

  task automatic wait_frame(output bytes_t raw, output bit got, input int timeout_ns);
    int waited = 0;
    got = 1'b0;
    while (captured.size() == 0 && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    if (captured.size() > 0) begin
      raw = captured.pop_front();
      got = 1'b1;
    end
  endtask

  // one-shot request helpers
  task automatic transact(input logic [15:0] session, input logic [15:0] sequence_number,
                          input bytes_t items, input int count, output reply_t r, output bit got,
                          input bit open = 1'b0);
    send_raw(udp_frame(request(session, sequence_number, items, count, open), 0), 1'b0);
    wait_reply(r, got, 40000);
  endtask

  task automatic expect_silence(input int timeout_ns, input string name);
    reply_t r;
    bit got;
    wait_reply(r, got, timeout_ns);
    check(!got, name);
  endtask

  function automatic logic [15:0] pattern(input logic [23:0] address);
    return 16'(address * 24'd40503 + 24'd7) ^ 16'(memory_generation * 977);
  endfunction

  // block read item k of a reply holds 2 LENGTH bytes after its 4-byte head
  function automatic bit block_words_match(input reply_t r, input int at, input logic [23:0] address,
                                           input int length, input int delivered = -1);
    for (int i = 0; i < length; i++) begin
      logic [15:0] want = (delivered < 0 || i < delivered) ? pattern(address + 24'(i)) : 16'h0000;
      if (reply_word16(r, at + 4 + 2 * i) != want) return 1'b0;
    end
    return 1'b1;
  endfunction

  // register reads through the port itself
  task automatic read_register(input logic [15:0] session, input logic [15:0] sequence_number,
                               input logic [31:0] address, output logic [31:0] value);
    reply_t r;
    bit got;
    transact(session, sequence_number, item(OP_READ, 0, address, 0), 1, r, got);
    value = (got && r.valid && r.count == 1) ? reply_word32(r, 14) : 32'hFFFF_FFFF;
  endtask

  // ================================================================
  // Cases
  // ================================================================

  initial begin : cases
    reply_t r, first, second;
    bit got, got2;
    bytes_t items;
    logic [31:0] value;
    int effect_before;
    int requests_before;

    if ($test$plusargs("invert")) invert = 1'b1;
    $timeformat(-9, 0, " ns", 0);

    #100;
    rx_rst_n = 1'b1;
    @(negedge phy_clk125) tx_rst_n = 1'b1;
    tx_release = $realtime;
    @(negedge core_clk) core_rst_n = 1'b1;
    #2000;

    // -- ARP -------------------------------------------------------
    send_raw(arp_request(PORT_IP), 1'b0);
    wait_reply(r, got, 20000);
    check(got && r.arp && r.valid, "ARP request answered with the port address");
    send_raw(arp_request(PORT_IP + 1), 1'b0);
    expect_silence(10000, "ARP request for another address ignored");

    // -- Closed port after reset ------------------------------------
    effect_before = slave.effect_count;
    transact(16'hA001, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hA001_0000), 1, r, got, 1'b1);
    check(got && r.valid && r.status == 8'h04 && r.flags == 8'h01 && r.count == 0,
          "opening request in the quiet time answered closed and fresh");
    transact(16'hA001, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hA001_0000), 1, r, got);
    check(got && r.valid && r.status == 8'h04 && r.flags == 8'h01 && r.count == 0
          && r.payload.size() == 10, "request before any session is opened answered closed and fresh");
    check(slave.effect_count == effect_before, "request on a closed port not executed");

    // -- First request after reset opens the session -----------------
    wait_quiet_time();
    items = item(OP_WRITE, 0, 32'h4, 32'h1234_5678);
    items = {items, item(OP_READ, 0, 32'h4, 0)};
    transact(16'hA001, 16'd1, items, 2, r, got, 1'b1);
    check(got && r.valid, "first request answered");
    check(r.session == 16'hA001 && r.sequence_number == 16'd1, "reply echoes session and sequence");
    check(r.status == 8'h00 && r.count == 2, "first request status and item count");
    check(r.flags == 8'h01, "first request after reset carries the fresh flag");
    check(reply_word32(r, 18) == 32'h1234_5678, "register read returns the written value");
    check(r.payload.size() == 22, "reply length for a write and a read");

    // -- Lost reply: the retry is answered from the stored reply ----
    effect_before = slave.effect_count;
    transact(16'hA001, 16'd2, item(OP_WRITE, 0, EFFECT, 32'hCAFE_0002), 1, first, got);
    check(got && first.valid && first.status == 8'h00 && first.flags == 8'h00, "side-effect write answered");
    transact(16'hA001, 16'd2, item(OP_WRITE, 0, EFFECT, 32'hCAFE_0002), 1, second, got);
    check(got && same_payload(first, second), "retry answered with the stored reply");
    check(slave.effect_count == effect_before + 1, "side-effect write counted once");

    // -- Duplicate delivered twice back to back ---------------------
    effect_before = slave.effect_count;
    send_raw(udp_frame(request(16'hA001, 16'd3, item(OP_WRITE, 0, EFFECT, 32'hCAFE_0003), 1), 0), 1'b0);
    send_raw(udp_frame(request(16'hA001, 16'd3, item(OP_WRITE, 0, EFFECT, 32'hCAFE_0003), 1), 0), 1'b0);
    wait_reply(first, got, 40000);
    wait_reply(second, got2, 40000);
    check(got && got2 && first.valid && same_payload(first, second), "duplicate answered twice, identically");
    check(slave.effect_count == effect_before + 1, "duplicate executed once");

    // -- Reordered pair: the older one is dropped -------------------
    transact(16'hA001, 16'd5, item(OP_WRITE, 0, 32'h8, 32'd5), 1, r, got);
    check(got && r.valid && r.sequence_number == 16'd5, "newer request of a reordered pair runs");
    send_raw(udp_frame(request(16'hA001, 16'd4, item(OP_WRITE, 0, 32'h8, 32'd4), 1), 0), 1'b0);
    expect_silence(20000, "older request of a reordered pair dropped without reply");
    check(slave.registers[2] == 32'd5, "older request did not write its value back");

    // -- Restarted host opens a new session numbering from 1 --------
    effect_before = slave.effect_count;
    transact(16'hB002, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hB0B0_0001), 1, first, got, 1'b1);
    check(got && first.valid && first.session == 16'hB002 && first.sequence_number == 16'd1
          && first.status == 8'h00 && first.flags == 8'h00,
          "restarted host opening a new session is answered, not stale");
    transact(16'hB002, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hB0B0_0001), 1, second, got, 1'b1);
    check(got && same_payload(first, second), "retried opening request answered from the stored reply");
    check(slave.effect_count == effect_before + 1, "restarted host request executed once");

    // -- Damaged frames are dropped ---------------------------------
    effect_before = slave.effect_count;
    send_raw(udp_frame(request(16'hB002, 16'd2, item(OP_WRITE, 0, EFFECT, 32'h0BAD), 1), 0), 1'b1);
    expect_silence(15000, "bad FCS frame dropped");
    send_raw(udp_frame(request(16'hB002, 16'd2, item(OP_WRITE, 0, EFFECT, 32'h0BAD), 1), 1), 1'b0);
    expect_silence(15000, "bad IP header checksum frame dropped");
    send_raw(udp_frame(request(16'hB002, 16'd2, item(OP_WRITE, 0, EFFECT, 32'h0BAD), 1), 2), 1'b0);
    expect_silence(15000, "bad UDP checksum frame dropped");
    send_raw(udp_frame(request(16'hB002, 16'd2, item(OP_WRITE, 0, EFFECT, 32'h0BAD), 1), 5), 1'b0);
    expect_silence(15000, "frame to another MAC address dropped");
    check(slave.effect_count == effect_before, "damaged frames executed nothing");
    send_raw(udp_frame(request(16'hB002, 16'd2, item(OP_READ, 0, EFFECT, 0), 1), 4), 1'b0);
    wait_reply(r, got, 40000);
    check(got && r.valid && r.status == 8'h00, "frame without UDP checksum answered after damaged ones");

    // -- Format errors ----------------------------------------------
    transact(16'hB002, 16'd3, item(OP_WRITE, 0, 32'h8, 32'd9), 2, r, got);
    check(got && r.valid && r.status == 8'h01 && r.count == 0 && r.payload.size() == 10,
          "item count mismatch gives bad request status");
    check(slave.registers[2] == 32'd5, "bad request executed nothing");
    items = {};
    for (int i = 0; i < 3; i++) items = {items, item(OP_BLOCK, 16'd256, 24'h1000 * i, 0)};
    transact(16'hB002, 16'd4, items, 3, r, got);
    check(got && r.valid && r.status == 8'h02 && r.count == 0, "reply over 1472 bytes refused");
    transact(16'hB002, 16'd5, item(OP_BLOCK, 16'd257, 0, 0), 1, r, got);
    check(got && r.valid && r.status == 8'h01, "block read over 256 words refused");
    transact(16'hB002, 16'd6, item(8'h07, 0, 0, 0), 1, r, got);
    check(got && r.valid && r.status == 8'h01, "unknown opcode refused");

    // -- Register errors --------------------------------------------
    items = item(OP_READ, 0, 32'h2000, 0);
    items = {items, item(OP_WRITE, 0, 32'hC, 32'h77)};
    transact(16'hB002, 16'd7, items, 2, r, got);
    check(got && r.valid && r.status == 8'h03, "unmapped access flags the request");
    check(r.payload[11] == 8'h01 && r.payload[19] == 8'h00, "unmapped item status, next item still runs");
    check(reply_word32(r, 14) == 32'd0, "failed register read returns zero");
    check(slave.registers[3] == 32'h77, "item after an error is executed");

    // -- Block reads ------------------------------------------------
    items = item(OP_BLOCK, 16'd256, 24'h06C000, 0);
    items = {items, item(OP_BLOCK, 16'd200, 24'hFFFF38, 0)};
    transact(16'hB002, 16'd8, items, 2, r, got);
    check(got && r.valid && r.status == 8'h00 && r.count == 2, "two block reads answered");
    check(r.payload.size() == 10 + 4 + 512 + 4 + 400, "block read reply length");
    begin
      bit data_ok;
      data_ok = 1'b1;
      for (int i = 0; i < 256; i++)
        if (reply_word16(r, 14 + 2 * i) != pattern(24'h06C000 + i)) data_ok = 1'b0;
      for (int i = 0; i < 200; i++)
        if (reply_word16(r, 14 + 512 + 4 + 2 * i) != pattern(24'hFFFF38 + i)) data_ok = 1'b0;
      check(data_ok, "block read data matches the memory");
    end
    transact(16'hB002, 16'd9, item(OP_BLOCK, 16'd200, 24'hFFFF39, 0), 1, r, got);
    check(got && r.valid && r.status == 8'h01, "block read past the end of the SDRAM refused");

    abort_after = 10;
    transact(16'hB002, 16'd10, item(OP_BLOCK, 16'd64, 24'h000100, 0), 1, r, got);
    abort_after = -1;
    check(got && r.valid && r.status == 8'h03 && r.payload[11] == 8'h03, "aborted block read flagged");
    check(reply_word16(r, 14 + 2 * 9) == pattern(24'h000109) && reply_word16(r, 14 + 2 * 10) == 16'h0000
          && reply_word16(r, 14 + 2 * 63) == 16'h0000, "aborted block read keeps delivered words, rest zero");

    // -- Counterexample: reply buffer reused under the transmitter ---
    // A request arrives while a long reply is still on the wire, and its
    // block data comes faster than the reply is sent.
    memory_fast = 1'b1;
    items = item(OP_BLOCK, 16'd256, 24'h020000, 0);
    items = {items, item(OP_BLOCK, 16'd256, 24'h020100, 0)};
    send_raw(udp_frame(request(16'hB002, 16'd11, items, 2), 0), 1'b0);
    while (current.size() < 100) #50;
    items = item(OP_BLOCK, 16'd256, 24'h030123, 0);
    items = {items, item(OP_BLOCK, 16'd256, 24'h030223, 0)};
    send_raw(udp_frame(request(16'hB002, 16'd12, items, 2), 0), 1'b0);
    wait_reply(first, got, 60000);
    wait_reply(second, got2, 60000);
    begin
      bit data_ok;
      data_ok = got && first.valid && first.payload.size() == 1042;
      for (int i = 0; i < 512 && data_ok; i++)
        if (reply_word16(first, 14 + 2 * i + (i >= 256 ? 4 : 0)) != pattern(24'h020000 + i)) data_ok = 1'b0;
      check(data_ok, "long reply intact while the next request waits");
      data_ok = got2 && second.valid && second.sequence_number == 16'd12 && second.payload.size() == 1042;
      for (int i = 0; i < 512 && data_ok; i++)
        if (reply_word16(second, 14 + 2 * i + (i >= 256 ? 4 : 0)) != pattern(24'h030123 + i)) data_ok = 1'b0;
      check(data_ok, "request behind a long reply answered");
    end
    memory_fast = 1'b0;
    check(shortest_gap >= 12, "inter-frame gap of at least 12 bytes");

    // -- Early reply -------------------------------------------------
    // The longest reply, three block reads. Its frame starts while the
    // last read still delivers words.
    begin
      bytes_t raw;
      bit     data_ok;
      int     words_after;

      items = item(OP_BLOCK, 16'd256, 24'h050000, 0);
      items = {items, item(OP_BLOCK, 16'd256, 24'h050100, 0)};
      items = {items, item(OP_BLOCK, 16'd213, 24'h050200, 0)};
      tx_starts = {};
      send_raw(udp_frame(request(16'hB002, 16'd13, items, 3), 0), 1'b0);
      wait_reply(first, got, 100000);
      data_ok = got && first.valid && first.status == 8'h00 && first.count == 3 && first.payload.size() == 1472
                && block_words_match(first, 10, 24'h050000, 256) && block_words_match(first, 526, 24'h050100, 256)
                && block_words_match(first, 1042, 24'h050200, 213);
      check(data_ok, "three block reads answered by one reply frame with every word");
      check(tx_starts.size() == 1 && tx_starts[0] < memory.last_word,
            "reply of three block reads starts before the last word is read");
      transact(16'hB002, 16'd13, items, 3, second, got);
      check(got && same_payload(first, second), "retry of an early reply answered from the stored reply");

      // the last read held back beyond the round: a spoiled frame, then the reply
      items = item(OP_BLOCK, 16'd256, 24'h051000, 0);
      items = {items, item(OP_BLOCK, 16'd256, 24'h051100, 0)};
      items = {items, item(OP_BLOCK, 16'd213, 24'h051200, 0)};
      stall_request = memory.requests + 3;
      stall_cycles  = 3000;
      send_raw(udp_frame(request(16'hB002, 16'd14, items, 3), 0), 1'b0);
      wait_frame(raw, got, 100000);
      check(got && spoiled_frame(raw), "early reply that meets a missing word ends with a wrong FCS");
      wait_reply(first, got, 100000);
      data_ok = got && first.valid && first.sequence_number == 16'd14 && first.status == 8'h00
                && first.payload.size() == 1472 && block_words_match(first, 10, 24'h051000, 256)
                && block_words_match(first, 526, 24'h051100, 256) && block_words_match(first, 1042, 24'h051200, 213);
      check(data_ok, "whole reply sent after a spoiled early reply");
      stall_request = 0;
      transact(16'hB002, 16'd14, items, 3, second, got);
      check(got && same_payload(first, second) && captured.size() == 0,
            "retry after a spoiled early reply answered from the stored reply");

      // an abort of the last read while its reply is on the wire
      items = item(OP_BLOCK, 16'd256, 24'h052000, 0);
      items = {items, item(OP_BLOCK, 16'd256, 24'h052100, 0)};
      items = {items, item(OP_BLOCK, 16'd213, 24'h052200, 0)};
      abort_request = memory.requests + 3;
      abort_after   = 100;
      send_raw(udp_frame(request(16'hB002, 16'd15, items, 3), 0), 1'b0);
      wait_frame(raw, got, 100000);
      check(got && spoiled_frame(raw), "early reply of an aborted read ends with a wrong FCS");
      wait_reply(first, got, 100000);
      abort_after   = -1;
      abort_request = 0;
      data_ok = got && first.valid && first.sequence_number == 16'd15 && first.status == 8'h03
                && first.payload.size() == 1472 && first.payload[11] == 8'h00 && first.payload[527] == 8'h00
                && first.payload[1043] == 8'h03 && block_words_match(first, 10, 24'h052000, 256)
                && block_words_match(first, 526, 24'h052100, 256)
                && block_words_match(first, 1042, 24'h052200, 213, 100);
      check(data_ok, "reply after an aborted early reply flags the item and zeroes the missing words");
      transact(16'hB002, 16'd15, items, 3, second, got);
      check(got && same_payload(first, second) && captured.size() == 0,
            "retry after an aborted early reply answered from the stored reply");

      // a dropped request whose first item is a block read, then a good one
      send_raw(udp_frame(request(16'hB002, 16'd16, item(OP_BLOCK, 16'd256, 24'h053000, 0), 1), 2), 1'b0);
      expect_silence(20000, "block read request with a bad UDP checksum dropped");
      transact(16'hB002, 16'd16, item(OP_BLOCK, 16'd64, 24'h054000, 0), 1, r, got);
      check(got && r.valid && r.status == 8'h00 && r.payload.size() == 142 && block_words_match(r, 10, 24'h054000, 64),
            "block read after a dropped block read returns its own words");

      // a block read request with a bad FCS, then one of other words
      send_raw(udp_frame(request(16'hB002, 16'd17, item(OP_BLOCK, 16'd128, 24'h055000, 0), 1), 0), 1'b1);
      expect_silence(20000, "block read request with a bad FCS dropped");
      transact(16'hB002, 16'd17, item(OP_BLOCK, 16'd100, 24'h056000, 0), 1, r, got);
      check(got && r.valid && r.status == 8'h00 && r.payload.size() == 214 && block_words_match(r, 10, 24'h056000, 100),
            "block read after a block read with a bad FCS returns its own words");

      // a dropped block read request, new memory contents, then its retry
      send_raw(udp_frame(request(16'hB002, 16'd18, item(OP_BLOCK, 16'd32, 24'h057000, 0), 1), 2), 1'b0);
      expect_silence(20000, "block read request with a bad UDP checksum dropped before a memory change");
      memory_generation = 1;
      transact(16'hB002, 16'd18, item(OP_BLOCK, 16'd32, 24'h057000, 0), 1, r, got);
      check(got && r.valid && r.status == 8'h00 && r.payload.size() == 78 && block_words_match(r, 10, 24'h057000, 32),
            "retry of a dropped block read returns the words of the memory when it runs");
      memory_generation = 0;

      // an announced block read with a bad FCS, new memory contents, then
      // the same read announced again
      send_raw(udp_frame(request(16'hB002, 16'd19, item(OP_BLOCK, 16'd40, 24'h058000, 0), 1), 0), 1'b1);
      expect_silence(20000, "announced block read with a bad FCS dropped before a memory change");
      memory_generation = 1;
      transact(16'hB002, 16'd19, item(OP_BLOCK, 16'd40, 24'h058000, 0), 1, r, got);
      check(got && r.valid && r.status == 8'h00 && r.payload.size() == 94 && block_words_match(r, 10, 24'h058000, 40),
            "resend of an announced block read with a bad FCS returns the new words");
      memory_generation = 0;

      // the same, but the resent block read follows a register read, so
      // its frame is not announced
      send_raw(udp_frame(request(16'hB002, 16'd20, item(OP_BLOCK, 16'd40, 24'h059000, 0), 1), 0), 1'b1);
      expect_silence(20000, "second announced block read with a bad FCS dropped before a memory change");
      memory_generation = 1;
      items = item(OP_READ, 0, 32'h4, 0);
      items = {items, item(OP_BLOCK, 16'd40, 24'h059000, 0)};
      transact(16'hB002, 16'd20, items, 2, r, got);
      check(got && r.valid && r.status == 8'h00 && block_words_match(r, 18, 24'h059000, 40),
            "block read behind a register read, after a dropped announced read, returns the new words");
      memory_generation = 0;
    end

    // -- Counterexample: serial number arithmetic at half the space --
    transact(16'hC003, 16'h0005, item(OP_WRITE, 0, 32'h10, 32'h0005), 1, r, got);
    check(got && r.valid, "new session at sequence 5");
    send_raw(udp_frame(request(16'hC003, 16'h8005, item(OP_WRITE, 0, 32'h10, 32'h8005), 1), 0), 1'b0);
    expect_silence(20000, "sequence exactly half the space ahead dropped");
    transact(16'hC003, 16'h8004, item(OP_WRITE, 0, 32'h10, 32'h8004), 1, r, got);
    check(got && r.valid && slave.registers[4] == 32'h8004, "sequence just under half the space ahead runs");
    send_raw(udp_frame(request(16'hC003, 16'h0005, item(OP_WRITE, 0, 32'h10, 32'h0005), 1), 0), 1'b0);
    expect_silence(20000, "old sequence after wrap distance dropped");
    check(slave.registers[4] == 32'h8004, "old sequence wrote nothing");

    // -- Counterexample: restart without a quiet time ---------------
    // A delayed request of the old session arrives after the new one.
    effect_before = slave.effect_count;
    transact(16'hD004, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hD004_0001), 1, r, got);
    send_raw(udp_frame(request(16'hC003, 16'h8004, item(OP_WRITE, 0, 32'h10, 32'h8004), 1), 0), 1'b0);
    wait_reply(r, got, 40000);
    check(got && r.valid && r.session == 16'hC003, "late request of an earlier session runs again, as specified");
    check(slave.effect_count == effect_before + 1, "late request changed nothing else");

    // -- Counterexample: restart reusing the kept session -----------
    transact(16'hE005, 16'd1, item(OP_READ, 0, EFFECT, 0), 1, first, got);
    effect_before = slave.effect_count;
    transact(16'hE005, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hE005_0001), 1, second, got);
    check(got && same_payload(first, second), "reused session and sequence answered from the stored reply");
    check(slave.effect_count == effect_before, "reused session request not executed");

    // -- Port reset between the run of a request and its reply ------
    effect_before = slave.effect_count;
    items = item(OP_WRITE, 0, EFFECT, 32'hE005_0002);
    send_raw(udp_frame(request(16'hE005, 16'd2, items, 1), 0), 1'b0);
    wait (slave.effect_count == effect_before + 1);
    port_reset();
    expect_silence(20000, "request run just before a port reset gets no reply");
    transact(16'hE005, 16'd2, items, 1, first, got);
    check(got && first.valid && first.status == 8'h04 && first.flags == 8'h01 && first.count == 0,
          "retry after a port reset answered closed and fresh");
    transact(16'hE005, 16'd2, items, 1, second, got);
    check(got && same_payload(first, second), "retry after a lost closed reply answered closed and fresh again");
    transact(16'hE005, 16'd3, item(OP_WRITE, 0, EFFECT, 32'hE005_0003), 1, r, got);
    check(got && r.valid && r.status == 8'h04 && r.flags == 8'h01, "next request of the old session answered closed");
    check(slave.effect_count == effect_before + 1, "request run before a port reset not executed again");

    // -- Opening a session after a port reset, fresh reply lost ------
    effect_before = slave.effect_count;
    items = item(OP_WRITE, 0, EFFECT, 32'hF006_0001);
    transact(16'hF006, 16'd1, items, 1, r, got, 1'b1);
    check(got && r.valid && r.status == 8'h04 && r.flags == 8'h01,
          "opening request in the quiet time after a port reset answered closed");
    wait_quiet_time();
    transact(16'hF006, 16'd1, items, 1, first, got, 1'b1);
    check(got && first.valid && first.status == 8'h00 && first.flags == 8'h01,
          "opening request after a port reset runs with the fresh flag");
    transact(16'hF006, 16'd1, items, 1, second, got, 1'b1);
    check(got && same_payload(first, second), "retry after a lost fresh reply keeps the fresh flag");
    check(slave.effect_count == effect_before + 1, "opening request executed once");
    transact(16'hF006, 16'd2, item(OP_READ, 0, EFFECT, 0), 1, r, got);
    check(got && r.valid && r.status == 8'h00 && r.flags == 8'h00,
          "next request of the opened session runs without the fresh flag");
    transact(16'hF006, 16'd3, item(OP_READ, 0, EFFECT, 0), 1, r, got, 1'b1);
    check(got && r.valid && r.status == 8'h00 && r.flags == 8'h00,
          "open bit on the kept session follows the repeat rule");
    send_raw(udp_frame(request(16'hF006, 16'd1, items, 1, 1'b1), 0), 1'b0);
    expect_silence(20000, "late duplicate of the opening request dropped");
    check(slave.effect_count == effect_before + 1, "late opening request not executed");

    // -- Transmit-side reset alone in mid-request -------------------
    items = item(OP_BLOCK, 16'd256, 24'h040000, 0);
    items = {items, item(OP_BLOCK, 16'd256, 24'h040100, 0)};
    send_raw(udp_frame(request(16'hF006, 16'd7, items, 2), 0), 1'b0);
    wait (dut.engine.mem_req_valid);
    #400;
    port_reset();
    expect_silence(20000, "request cut by a port reset gets no reply");
    check(captured.size() == 0 && current.size() == 0, "no partial frame after a port reset");

    // -- Requests in the first cycle after a port reset --------------
    effect_before = slave.effect_count;
    port_reset();
    transact(16'hF006, 16'd8, item(OP_WRITE, 0, EFFECT, 32'hF006_0008), 1, r, got);
    check(got && r.valid && r.flags == 8'h01 && r.status == 8'h04,
          "request in the first cycle after a port reset answered closed and fresh");
    port_reset();
    transact(16'hA107, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hA107_0001), 1, r, got, 1'b1);
    check(got && r.valid && r.flags == 8'h01 && r.status == 8'h04,
          "opening request in the first cycle after a port reset answered closed");
    wait_quiet_time();
    transact(16'hA107, 16'd1, item(OP_WRITE, 0, EFFECT, 32'hA107_0001), 1, r, got, 1'b1);
    check(got && r.valid && r.flags == 8'h01 && r.status == 8'h00,
          "opening request after the quiet time runs with the fresh flag");
    transact(16'hA107, 16'd2, item(OP_READ, 0, EFFECT, 0), 1, r, got, 1'b1);
    check(got && r.valid && r.flags == 8'h00 && r.status == 8'h00,
          "request after the opening one runs without the fresh flag");
    check(slave.effect_count == effect_before + 1, "only the opening request executed");

    // -- Opening request retried across a port reset ----------------
    effect_before = slave.effect_count;
    items = item(OP_WRITE, 0, EFFECT, 32'hA108_0001);
    send_raw(udp_frame(request(16'hA108, 16'd1, items, 1, 1'b1), 0), 1'b0);
    wait (slave.effect_count == effect_before + 1);
    port_reset();
    expect_silence(20000, "opening request cut by a port reset gets no reply");
    wait_quiet_time();
    transact(16'hA108, 16'd1, items, 1, r, got, 1'b1);
    check(got && r.valid && r.status == 8'h00 && r.flags == 8'h01,
          "opening request retried across a port reset runs again, as specified");
    check(slave.effect_count == effect_before + 2, "opening request with an effect executed twice");

    // -- Receive reset alone in mid-request -------------------------
    effect_before = slave.effect_count;
    send_raw(udp_frame(request(16'hA107, 16'd9, item(OP_WRITE, 0, EFFECT, 32'hA107_0009), 1), 0), 1'b0);
    while (line.size() > 40) #50;
    rx_rst_n = 1'b0;
    #300;
    line = {};
    @(negedge rxc);
    rx_rst_n = 1'b1;
    send_raw(udp_frame(request(16'hA107, 16'd9, item(OP_WRITE, 0, EFFECT, 32'hA107_0009), 1), 0), 1'b0);
    wait_reply(r, got, 40000);
    check(got && r.valid && r.sequence_number == 16'd9 && r.status == 8'h00 && r.flags == 8'h00,
          "request sent in the first cycle after a receive reset answered");
    check(slave.effect_count == effect_before + 1, "request cut by a receive reset not executed");

    // -- Receive reset between the run of a request and its reply ---
    effect_before = slave.effect_count;
    items = item(OP_WRITE, 0, EFFECT, 32'hA107_000A);
    send_raw(udp_frame(request(16'hA107, 16'd10, items, 1), 0), 1'b0);
    wait (slave.effect_count == effect_before + 1);
    @(negedge rxc) rx_rst_n = 1'b0;
    #300;
    @(negedge rxc) rx_rst_n = 1'b1;
    wait_reply(first, got, 40000);
    check(got && first.valid && first.sequence_number == 16'd10 && first.status == 8'h00,
          "reply sent across a receive reset");
    transact(16'hA107, 16'd10, items, 1, second, got);
    check(got && same_payload(first, second), "retry after a receive reset answered from the stored reply");
    check(slave.effect_count == effect_before + 1, "request run before a receive reset executed once");

    // -- Core reset alone in mid register access --------------------
    slave_hold = 1'b1;
    send_raw(udp_frame(request(16'hA107, 16'd11, item(OP_WRITE, 0, 32'h14, 32'h4444), 1), 0), 1'b0);
    wait (reg_req_valid && reg_req_ready);
    #200;
    @(negedge core_clk) core_rst_n = 1'b0;
    slave_hold = 1'b0;
    #300;
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_reply(first, got, 40000);
    check(got && first.valid && first.status == 8'h03 && first.payload[11] == 8'h02,
          "register access cut by a core reset reports the bus in reset");
    transact(16'hA107, 16'd11, item(OP_WRITE, 0, 32'h14, 32'h4444), 1, second, got);
    check(got && same_payload(first, second), "retry after a core reset answered from the stored reply");
    transact(16'hA107, 16'd12, item(OP_WRITE, 0, 32'h14, 32'h5555), 1, r, got);
    check(got && r.valid && r.status == 8'h00 && slave.registers[5] == 32'h5555,
          "register access right after a core reset completes");

    // -- Core reset between the run of a request and its reply ------
    effect_before = slave.effect_count;
    items = item(OP_WRITE, 0, EFFECT, 32'hA107_000D);
    send_raw(udp_frame(request(16'hA107, 16'd13, items, 1), 0), 1'b0);
    wait (slave.effect_count == effect_before + 1);
    @(negedge core_clk) core_rst_n = 1'b0;
    #300;
    @(negedge core_clk) core_rst_n = 1'b1;
    send_raw(udp_frame(request(16'hA107, 16'd14, item(OP_READ, 0, 32'h14, 0), 1), 0), 1'b0);
    wait_reply(first, got, 40000);
    check(got && first.valid && first.sequence_number == 16'd13, "reply sent across a core reset");
    wait_reply(r, got2, 40000);
    check(got2 && r.valid && r.sequence_number == 16'd14 && r.status == 8'h00 && reply_word32(r, 14) == 32'h5555,
          "request in the first cycle after a core reset completes");
    transact(16'hA107, 16'd14, item(OP_READ, 0, 32'h14, 0), 1, second, got);
    check(got && same_payload(r, second), "retry after a core reset answered from the stored reply");
    check(slave.effect_count == effect_before + 1, "request run before a core reset executed once");

    core_rst_n = 1'b0;
    transact(16'hA107, 16'd15, item(OP_READ, 0, 32'h14, 0), 1, r, got);
    check(got && r.valid && r.payload[11] == 8'h02, "register access during a core reset refused");
    @(negedge core_clk) core_rst_n = 1'b1;
    #1000;

    // -- IPv4 version and header length ----------------------------
    // Frames to the port that are correct but for the version and header
    // length byte, with options where the length asks for them.
    effect_before   = slave.effect_count;
    requests_before = bus_requests;
    foreach (odd_headers[k]) begin
      send_raw(udp_frame(request(16'hA107, 16'd16, item(OP_WRITE, 0, EFFECT, 32'hA107_0016), 1), 0,
                         odd_headers[k]), 1'b0);
      expect_silence(15000, $sformatf("IPv4 version and length byte 0x%02h dropped without reply",
                                      odd_headers[k]));
    end
    check(slave.effect_count == effect_before && bus_requests == requests_before,
          "frames with another IPv4 version or header length made no register access");
    transact(16'hA107, 16'd16, item(OP_READ, 0, 32'h14, 0), 1, r, got);
    check(got && r.valid && r.sequence_number == 16'd16 && r.status == 8'h00 && reply_word32(r, 14) == 32'h5555,
          "next good request answered after the dropped headers");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
