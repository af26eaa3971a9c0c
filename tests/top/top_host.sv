// ------------------------------------------------------------------
// top_host.sv - Ethernet host and PHY on the RGMII pins
// ------------------------------------------------------------------
`timescale 1ps / 1ps

module top_host (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);

  typedef logic [7:0] bytes_t [$];

  localparam logic [47:0] PORT_MAC = 48'h02_53_45_4C_54_01;
  localparam logic [31:0] PORT_IP  = 32'hC0_A8_01_32;
  localparam logic [15:0] PORT_UDP = 16'd4660;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP  = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_UDP = 16'd50000;
  localparam logic [15:0] MAGIC    = 16'h5E17;
  localparam logic [7:0]  OP_READ  = 8'h01;
  localparam logic [7:0]  OP_WRITE = 8'h02;
  localparam logic [7:0]  OP_BLOCK = 8'h03;

  logic [15:0] session  = 16'h7A01;
  bit          opened   = 1'b0;
  logic [15:0] sequence_number = 16'd0;
  int          requests = 0;
  int          lost     = 0;

  // ----------------------------------------------------------------
  // Frame helpers
  // ----------------------------------------------------------------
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
      s += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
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

  function automatic void item(ref bytes_t b, input logic [7:0] opcode, input logic [15:0] length,
                               input logic [31:0] address, input logic [31:0] data);
    b.push_back(opcode);
    b.push_back(8'h00);
    put16(b, length);
    put32(b, address);
    put32(b, data);
  endfunction

  function automatic bytes_t udp_frame(input bytes_t payload);
    bytes_t      f;
    logic [15:0] ip_length = 16'(28 + payload.size());
    logic [15:0] checksum;
    int          udp_start;
    put48(f, PORT_MAC);
    put48(f, HOST_MAC);
    put16(f, 16'h0800);
    put16(f, 16'h4500);
    put16(f, ip_length);
    put16(f, 16'h1234);
    put16(f, 16'h4000);
    put16(f, 16'h4011);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, PORT_IP);
    checksum = ~ones_sum(f, 14, 20, 0);
    f[24] = checksum[15:8];
    f[25] = checksum[7:0];
    udp_start = f.size();
    put16(f, HOST_UDP);
    put16(f, PORT_UDP);
    put16(f, ip_length - 16'd20);
    put16(f, 16'h0000);
    foreach (payload[i]) f.push_back(payload[i]);
    checksum = ~ones_sum(f, udp_start, int'(ip_length) - 20,
                         32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(PORT_IP[31:16]) +
                         32'(PORT_IP[15:0]) + 32'd17 + 32'(ip_length - 16'd20));
    if (checksum == 16'h0000) checksum = 16'hFFFF;
    f[udp_start + 6] = checksum[15:8];
    f[udp_start + 7] = checksum[7:0];
    return f;
  endfunction

  function automatic bytes_t arp_request();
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
    put32(f, PORT_IP);
    return f;
  endfunction

  // ----------------------------------------------------------------
  // PHY receive side
  // ----------------------------------------------------------------
  // Each entry is {error, valid, data}. RXC lags the data by 2 ns.
  logic [9:0] line [$];

  task automatic send_frame(input bytes_t frame);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 7; i++) line.push_back({2'b01, 8'h55});
    line.push_back({2'b01, 8'hD5});
    foreach (frame[i]) line.push_back({2'b01, frame[i]});
    for (int i = 0; i < 4; i++) line.push_back({2'b01, fcs[8 * i +: 8]});
    for (int i = 0; i < 12; i++) line.push_back(10'h000);
  endtask

  initial begin
    logic [9:0] symbol;
    rgmii_rxc = 1'b0;
    forever begin
      symbol       = (line.size() > 0) ? line.pop_front() : 10'h000;
      rgmii_rxd    = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      #2000 rgmii_rxc = 1'b1;
      #2000 rgmii_rxd = symbol[7:4];
      rgmii_rx_ctl = symbol[8] ^ symbol[9];
      #2000 rgmii_rxc = 1'b0;
      #2000;
    end
  end

  // ----------------------------------------------------------------
  // PHY transmit side
  // ----------------------------------------------------------------
  bytes_t     captured [$];
  bytes_t     current;
  logic [3:0] low_nibble;
  logic       enable_rise;

  always @(posedge rgmii_txc) begin
    #2000;
    low_nibble  = rgmii_txd;
    enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2000;
    if (enable_rise) begin
      current.push_back({rgmii_txd, low_nibble});
    end else if (current.size() > 0) begin
      captured.push_back(current);
      current = {};
    end
  end

  // Returns the UDP payload of a reply to this host, or nothing.
  function automatic bit decode(input bytes_t raw, output bytes_t payload, output bit arp);
    bytes_t      f;
    logic [31:0] fcs;
    arp = 1'b0;
    payload = {};
    if (raw.size() < 72 || raw[7] != 8'hD5) return 1'b0;
    for (int i = 8; i < raw.size() - 4; i++) f.push_back(raw[i]);
    fcs = {raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]};
    if (fcs != crc32(f)) return 1'b0;
    if ({f[0], f[1], f[2], f[3], f[4], f[5]} != HOST_MAC) return 1'b0;
    if ({f[12], f[13]} == 16'h0806) begin
      arp = 1'b1;
      return {f[20], f[21]} == 16'h0002 && {f[22], f[23], f[24], f[25], f[26], f[27]} == PORT_MAC;
    end
    if ({f[12], f[13]} != 16'h0800 || ones_sum(f, 14, 20, 0) != 16'hFFFF) return 1'b0;
    for (int i = 42; i < 34 + int'({f[38], f[39]}); i++) payload.push_back(f[i]);
    return payload.size() >= 10 && {payload[0], payload[1]} == MAGIC;
  endfunction

  // ----------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------
  // A request without a reply in time is sent again with the same
  // sequence number, as a host would. Until a session is open every
  // request carries OPEN, and a SESSION_CLOSED reply is retried.
  localparam logic [7:0] STATUS_CLOSED = 8'h04;
  task automatic transact(input bytes_t items, input int count, output bytes_t reply, output bit ok);
    bytes_t payload;
    bit     arp;
    sequence_number++;
    put16(payload, MAGIC);
    put16(payload, session);
    put16(payload, sequence_number);
    payload.push_back({7'd0, !opened});
    payload.push_back(8'(count));
    foreach (items[i]) payload.push_back(items[i]);
    ok = 1'b0;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) begin
      int waited = 0;
      requests++;
      captured = {};
      send_frame(udp_frame(payload));
      while (!ok && waited < 2000) begin
        #100_000;
        waited++;
        while (captured.size() > 0 && !ok) begin
          if (decode(captured.pop_front(), reply, arp) && !arp &&
              {reply[4], reply[5]} == sequence_number && (reply[6] == 8'h00 || reply[6] == 8'h03)) begin
            ok     = 1'b1;
            opened = 1'b1;
          end
        end
      end
      if (!ok) lost++;
    end
  endtask

  task automatic resolve(output bit ok);
    bytes_t reply;
    bit     arp;
    ok = 1'b0;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) begin
      captured = {};
      send_frame(arp_request());
      repeat (400) begin
        #100_000;
        while (captured.size() > 0) if (decode(captured.pop_front(), reply, arp) && arp) ok = 1'b1;
        if (ok) break;
      end
    end
  endtask

  // Writes go out 100 to a request. Each failed item counts as an error.
  task automatic write_registers(input logic [31:0] addresses [$], input logic [31:0] values [$],
                                 output int errors);
    errors = 0;
    for (int first = 0; first < addresses.size(); first += 100) begin
      bytes_t items;
      bytes_t reply;
      bit     ok;
      int     count = (addresses.size() - first < 100) ? addresses.size() - first : 100;
      for (int i = 0; i < count; i++) item(items, OP_WRITE, 0, addresses[first + i], values[first + i]);
      transact(items, count, reply, ok);
      if (!ok) errors += count;
      else for (int i = 0; i < count; i++) if (reply[10 + 4 * i + 1] != 8'h00) errors++;
    end
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value, output bit error);
    int errors;
    write_registers('{address}, '{value}, errors);
    error = errors != 0;
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value, output bit error);
    bytes_t items;
    bytes_t reply;
    bit     ok;
    item(items, OP_READ, 0, address, 0);
    transact(items, 1, reply, ok);
    error = !ok || reply[11] != 8'h00;
    value = ok ? {reply[14], reply[15], reply[16], reply[17]} : 32'hFFFF_FFFF;
  endtask

  // Reads go out 100 to a request.
  task automatic read_registers(input logic [31:0] addresses [$], output logic [31:0] values [$],
                                output int errors);
    errors = 0;
    values = {};
    for (int first = 0; first < addresses.size(); first += 100) begin
      bytes_t items;
      bytes_t reply;
      bit     ok;
      int     count = (addresses.size() - first < 100) ? addresses.size() - first : 100;
      for (int i = 0; i < count; i++) item(items, OP_READ, 0, addresses[first + i], 0);
      transact(items, count, reply, ok);
      for (int i = 0; i < count; i++) begin
        int at = 10 + 8 * i;
        if (!ok || reply[at + 1] != 8'h00) errors++;
        values.push_back(ok ? {reply[at + 4], reply[at + 5], reply[at + 6], reply[at + 7]} : 32'hFFFF_FFFF);
      end
    end
  endtask

  // One request of mixed items, in order. Each item gets its status and,
  // for a register read, its value. Block read words are appended to
  // `words`.
  task automatic run_items(input logic [7:0] opcodes [$], input logic [15:0] lengths [$],
                           input logic [31:0] addresses [$], input logic [31:0] values [$],
                           output logic [7:0] statuses [$], output logic [31:0] results [$],
                           output logic [15:0] words [$], output bit ok);
    bytes_t items;
    bytes_t reply;
    int     at = 10;
    statuses = {};
    results  = {};
    words    = {};
    foreach (opcodes[i]) item(items, opcodes[i], lengths[i], addresses[i], values[i]);
    transact(items, opcodes.size(), reply, ok);
    foreach (opcodes[i]) begin
      int length = (opcodes[i] == OP_BLOCK) ? int'(lengths[i]) : 0;
      statuses.push_back(ok ? reply[at + 1] : 8'hFF);
      results.push_back((ok && opcodes[i] == OP_READ) ? {reply[at + 4], reply[at + 5], reply[at + 6], reply[at + 7]}
                                                       : 32'h0);
      for (int w = 0; w < length; w++) words.push_back(ok ? {reply[at + 4 + 2 * w], reply[at + 5 + 2 * w]} : 16'hxxxx);
      if (ok) at += 4 + {reply[at + 2], reply[at + 3]};
    end
  endtask

  // Block reads of up to 512 words, two items of 256 to a request.
  task automatic read_block(input logic [23:0] address, input int words, output logic [15:0] data [$],
                            output int errors);
    errors = 0;
    data = {};
    for (int first = 0; first < words; first += 512) begin
      bytes_t items;
      bytes_t reply;
      bit     ok;
      int     left  = (words - first < 512) ? words - first : 512;
      int     count = (left + 255) / 256;
      int     at    = 10;
      for (int i = 0; i < count; i++)
        item(items, OP_BLOCK, 16'(left - 256 * i < 256 ? left - 256 * i : 256),
             32'(address + 24'(first + 256 * i)), 0);
      transact(items, count, reply, ok);
      for (int i = 0; i < count; i++) begin
        int length = (left - 256 * i < 256) ? left - 256 * i : 256;
        if (!ok || reply[at + 1] != 8'h00) errors++;
        for (int w = 0; w < length; w++)
          data.push_back(ok ? {reply[at + 4 + 2 * w], reply[at + 5 + 2 * w]} : 16'hxxxx);
        at += 4 + 2 * length;
      end
    end
  endtask

endmodule
