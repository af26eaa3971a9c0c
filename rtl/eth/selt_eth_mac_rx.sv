// ------------------------------------------------------------------
// selt_eth_mac_rx.sv - receive framing, FCS check and address filter
// ------------------------------------------------------------------
module selt_eth_mac_rx
  import selt_eth_pkg::*;
#(
  parameter logic [47:0] LOCAL_MAC = 48'h02_53_45_4C_54_01
) (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_error,

  output logic       wr_valid,
  output logic [7:0] wr_data,
  output logic       wr_last,
  output logic       wr_commit,
  output logic       wr_discard,

  // first item of a request, held while the rest of the frame arrives
  output logic        item_notice,
  output logic [15:0] item_length,
  output logic [23:0] item_address
);

  typedef enum logic [2:0] { IDLE, PREAMBLE, DATA, CLOSE, SKIP } state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;
  logic [7:0]  held;
  logic        bad;
  logic        to_us;
  logic        broadcast;
  logic        long_enough;
  logic        too_long;
  logic        started;
  logic        looks_like_request;

  // ================================================================
  // Framing
  // ================================================================

  // Bytes are written one cycle late, so the last one carries its flag.
  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      state       <= IDLE;
      crc         <= '1;
      count       <= '0;
      held        <= '0;
      bad         <= 1'b0;
      to_us       <= 1'b1;
      broadcast   <= 1'b1;
      long_enough <= 1'b0;
      too_long    <= 1'b0;
      started     <= 1'b0;
      wr_valid    <= 1'b0;
      wr_data     <= '0;
      wr_last     <= 1'b0;
      wr_commit   <= 1'b0;
      wr_discard  <= 1'b0;

      looks_like_request <= 1'b0;
      item_notice        <= 1'b0;
      item_length        <= '0;
      item_address       <= '0;
    end else begin
      wr_valid   <= 1'b0;
      wr_data    <= held;
      wr_last    <= 1'b0;
      wr_commit  <= 1'b0;
      wr_discard <= 1'b0;

      case (state)
        IDLE:
          if (rx_valid) state <= (rx_data == 8'h55) ? PREAMBLE : SKIP;

        PREAMBLE:
          if (!rx_valid)              state <= IDLE;
          else if (rx_data == 8'hD5) begin
            state       <= DATA;
            crc         <= '1;
            count       <= '0;
            bad         <= rx_error;
            to_us       <= 1'b1;
            broadcast   <= 1'b1;
            long_enough <= 1'b0;
            too_long    <= 1'b0;
            started     <= 1'b0;
          end else if (rx_data != 8'h55) state <= SKIP;

        DATA:
          if (rx_valid) begin
            crc     <= crc32_byte(crc, rx_data);
            held    <= rx_data;
            count   <= (count == '1) ? count : count + 1'b1;
            bad     <= bad | rx_error;
            started <= 1'b1;
            if (count == 11'd63)   long_enough <= 1'b1;
            if (count == 11'd1522) too_long    <= 1'b1;

            if (count < 6) begin
              if (rx_data != LOCAL_MAC[8*(5-count[2:0]) +: 8]) to_us <= 1'b0;
              if (rx_data != 8'hFF)                          broadcast <= 1'b0;
            end

            // a flag, not count != 0, keeps the carry chain off this enable
            if (started) wr_valid <= 1'b1;

            // A frame to this port with the IPv4 type, the request magic and
            // a block read as its first item announces that item before
            // its FCS has arrived. The engine checks the rest.
            case (count)
              11'd12:  looks_like_request <= to_us && rx_data == TYPE_IPV4[15:8];
              11'd13:  if (rx_data != TYPE_IPV4[7:0])  looks_like_request <= 1'b0;
              11'd42:  if (rx_data != HOST_MAGIC[15:8]) looks_like_request <= 1'b0;
              11'd43:  if (rx_data != HOST_MAGIC[7:0])  looks_like_request <= 1'b0;
              11'd49:  if (rx_data == 8'd0)             looks_like_request <= 1'b0;
              11'd50:  if (rx_data != OP_BLOCK_READ)    looks_like_request <= 1'b0;
              11'd52:  item_length[15:8] <= rx_data;
              11'd53:  item_length[7:0]  <= rx_data;
              11'd54:  if (rx_data != 8'd0)             looks_like_request <= 1'b0;
              11'd55:  item_address[23:16] <= rx_data;
              11'd56:  item_address[15:8]  <= rx_data;
              11'd57: begin
                item_address[7:0] <= rx_data;
                if (looks_like_request && !bad) item_notice <= ~item_notice;
              end
              default: ;
            endcase
          end else begin
            state <= CLOSE;
          end

        // the verdict takes its own cycle, there are at least 12 idle bytes
        CLOSE: begin
          state    <= IDLE;
          wr_valid <= 1'b1;
          wr_last  <= 1'b1;
          if (!bad && (to_us || broadcast) && crc == CRC_RESIDUE && long_enough && !too_long)
            wr_commit  <= 1'b1;
          else
            wr_discard <= 1'b1;
        end

        SKIP:
          if (!rx_valid) state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

endmodule
