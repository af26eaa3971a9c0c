// ------------------------------------------------------------------
// selt_eth_mac_tx.sv - reply and ARP frame transmitter
// ------------------------------------------------------------------
module selt_eth_mac_tx
  import selt_eth_pkg::*;
#(
  parameter logic [47:0] LOCAL_MAC  = 48'h02_53_45_4C_54_01,
  parameter logic [31:0] LOCAL_IP   = 32'hC0_A8_01_32,
  parameter logic [15:0] LOCAL_PORT = 16'd4660
) (
  input  logic        tx_clk,
  input  logic        tx_rst_n,

  input  logic        start,
  input  logic        arp,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [9:0]  payload_words,
  input  logic        early,
  input  logic [9:0]  ready_words,
  input  logic        cut,
  output logic        busy,
  output logic        spoiled,

  output logic        buffer_rd_en,
  output logic [9:0]  buffer_rd_addr,
  input  logic [15:0] buffer_rd_data,

  output logic [7:0]  tx_data,
  output logic        tx_enable
);

  typedef enum logic [2:0] { IDLE, SUM, PREAMBLE, FRAME, FCS, GAP } state_t;

  // fixed part of the IP header sum: 4500, 4000 (DF), 4011 and the source address
  localparam logic [19:0] SUM_FIXED = 20'h4500 + 20'h4000 + 20'h4011
                                    + 20'(LOCAL_IP[31:16]) + 20'(LOCAL_IP[15:0]);

  state_t       state;
  logic         is_arp;
  logic [47:0]  mac;
  logic [31:0]  ip;
  logic [15:0]  port;
  logic [10:0]  payload_bytes;
  logic [15:0]  ip_length;
  logic [15:0]  udp_length;
  logic [19:0]  sum;
  logic [15:0]  ip_checksum;
  logic [335:0] header;
  logic [10:0]  index;
  logic [10:0]  bytes_left;
  logic [10:0]  body_bytes;
  logic [10:0]  payload_left;
  logic         in_header;
  logic         in_payload;
  logic [3:0]   count;
  logic [31:0]  crc;
  logic [7:0]   frame_byte;
  logic [15:0]  buffer_word;
  logic         feeding;
  logic         header_load;
  logic [7:0]   next_byte;
  logic         next_last;
  logic         checking;
  logic [10:0]  ready_index;
  logic [10:0]  payload_end;
  logic         starved;

  assign busy = state != IDLE;

  // The reply word takes three cycles through the RAM, its output register
  // and buffer_word, so the buffer is read every cycle three bytes ahead.
  assign buffer_rd_en   = 1'b1;
  assign buffer_rd_addr = 10'((index - 11'd39) >> 1);

  // ================================================================
  // Frame byte
  // ================================================================

  always_comb
    if (in_header)       frame_byte = header[335:328];
    else if (in_payload) frame_byte = index[0] ? buffer_word[7:0] : buffer_word[15:8];
    else                 frame_byte = 8'h00;

  // ================================================================
  // Early reply
  // ================================================================
  // An early reply is read only up to the words that the engine holds.
  // A read beyond them, or a cut from the engine, spoils the frame, which
  // then ends at once with a wrong FCS. Both limits are registered, and
  // the held count only grows, so a late limit stops the frame early.
  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      ready_index <= '0;
      starved     <= 1'b0;
    end else begin
      ready_index <= {ready_words, 1'b0} + 11'd39;
      starved     <= checking && feeding && index >= ready_index && index < payload_end;
    end

  // ================================================================
  // Sequence
  // ================================================================

  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      state         <= IDLE;
      is_arp        <= 1'b0;
      mac           <= '0;
      ip            <= '0;
      port          <= '0;
      payload_bytes <= '0;
      ip_length     <= '0;
      udp_length    <= '0;
      sum           <= '0;
      ip_checksum   <= '0;
      header        <= '0;
      index         <= '0;
      bytes_left    <= '0;
      body_bytes    <= '0;
      payload_left  <= '0;
      in_header     <= 1'b0;
      in_payload    <= 1'b0;
      count         <= '0;
      crc           <= '1;
      tx_data       <= '0;
      tx_enable     <= 1'b0;
      buffer_word   <= '0;
      feeding       <= 1'b0;
      header_load   <= 1'b0;
      next_byte     <= '0;
      next_last     <= 1'b0;
      checking      <= 1'b0;
      payload_end   <= '0;
      spoiled       <= 1'b0;
    end else begin
      buffer_word <= buffer_rd_data;
      header_load <= 1'b0;

      // The header shifts every cycle and is loaded on the cycle before
      // the feed starts, so its 336 flops need no hold enable.
      header <= {header[327:0], 8'h00};

      // The feed runs one byte ahead of the wire, so the CRC and the
      // transmit byte start from a flop and not from the byte select.
      if (feeding) begin
        next_byte  <= frame_byte;
        next_last  <= bytes_left == 11'd1;
        index      <= index + 1'b1;
        bytes_left <= bytes_left - 1'b1;
        if (index == 11'd41) begin
          in_header  <= 1'b0;
          in_payload <= payload_left != 11'd0;
        end
        if (in_payload) begin
          payload_left <= payload_left - 1'b1;
          if (payload_left == 11'd1) in_payload <= 1'b0;
        end
        if (bytes_left == 11'd1) feeding <= 1'b0;
      end

      case (state)
        IDLE: begin
          tx_enable <= 1'b0;
          if (start) begin
            state         <= SUM;
            is_arp        <= arp;
            mac           <= peer_mac;
            ip            <= peer_ip;
            port          <= peer_port;
            payload_bytes <= arp ? 11'd0 : {payload_words, 1'b0};
            ip_length     <= 16'd28 + {5'd0, payload_words, 1'b0};
            udp_length    <= 16'd8 + {5'd0, payload_words, 1'b0};
            sum           <= SUM_FIXED + 20'(peer_ip[31:16]);
            body_bytes    <= arp ? 11'd42 : 11'd42 + {payload_words, 1'b0};
            payload_end   <= 11'd39 + {payload_words, 1'b0};
            checking      <= early;
            spoiled       <= 1'b0;
            count         <= '0;
          end
        end

        // header sum, one adder deep per cycle
        SUM: begin
          if (cut) spoiled <= 1'b1;
          count <= count + 1'b1;
          case (count[1:0])
            2'd0: sum <= sum + 20'(ip[15:0]);
            2'd1: sum <= sum + 20'(ip_length);
            2'd2: sum <= 20'(sum[15:0]) + 20'(sum[19:16]);
            default: begin
              ip_checksum <= ~(sum[15:0] + 16'(sum[16]));
              bytes_left  <= (body_bytes < 11'd60) ? 11'd60 : body_bytes;
              state       <= PREAMBLE;
              count       <= '0;
            end
          endcase
        end

        PREAMBLE: begin
          if (cut) spoiled <= 1'b1;
          tx_enable <= 1'b1;
          tx_data   <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;

          // header load on a registered strobe
          if (count == 4'd5) header_load <= 1'b1;
          if (header_load) begin
            if (is_arp)
              header <= {mac, LOCAL_MAC, TYPE_ARP, 16'h0001, TYPE_IPV4, 8'd6, 8'd4, 16'h0002,
                         LOCAL_MAC, LOCAL_IP, mac, ip};
            else
              header <= {mac, LOCAL_MAC, TYPE_IPV4, 8'h45, 8'h00, ip_length, 16'h0000,
                         16'h4000, 8'd64, 8'd17, ip_checksum, LOCAL_IP, ip,
                         LOCAL_PORT, port, udp_length, 16'h0000};
            payload_left <= payload_bytes;
          end
          if (count == 4'd6) begin
            feeding    <= 1'b1;
            index      <= '0;
            in_header  <= 1'b1;
            in_payload <= 1'b0;
          end
          if (count == 4'd7) begin
            state <= FRAME;
            crc   <= '1;
          end
        end

        FRAME: begin
          tx_data <= next_byte;
          crc     <= crc32_byte(crc, next_byte);
          if (next_last || spoiled || starved || cut) begin
            state <= FCS;
            count <= '0;
          end
          if (spoiled || starved || cut) begin
            spoiled <= 1'b1;
            feeding <= 1'b0;
          end
        end

        // A spoiled frame sends its CRC uninverted, which never matches.
        FCS: begin
          tx_data <= spoiled ? crc[8*count[1:0] +: 8] : ~crc[8*count[1:0] +: 8];
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          tx_enable <= 1'b0;
          tx_data   <= '0;
          count     <= count + 1'b1;
          if (count == 4'd11) state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
