// ------------------------------------------------------------------
// selt_loop_length.sv - loop-end choice and delay-to-length lookup
// ------------------------------------------------------------------
module selt_loop_length #(
  parameter int CANDIDATE_NUMERATOR = 3,
  parameter int CANDIDATE_SHIFT     = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  // events of the run
  input  logic               start,
  input  logic [3:0]         events_found,
  input  logic [15:0]        event_position  [8],
  input  logic signed [17:0] event_amplitude [8],

  // threshold and length tables
  output logic               table_rd_en,
  output logic [6:0]         table_rd_addr,
  input  logic [31:0]        table_rd_data,

  // result
  output logic               done,
  output logic               length_valid,
  output logic signed [19:0] length_dm
);

  localparam int BREAKPOINTS = 16;

  typedef enum logic [3:0] {
    IDLE, THRESHOLD, STRONGEST, CHOOSE, SEGMENT, ROW_LENGTH, ROW_SLOPE, SCALE, FINISH
  } state_t;

  state_t state;

  // ----------------------------------------------------------------
  // Event thresholds
  // ----------------------------------------------------------------
  logic [17:0] event_threshold [8];
  logic [2:0]  index;
  logic [2:0]  strongest;
  logic [2:0]  chosen;
  logic        reading;
  logic [39:0] first_product;

  // shift and add, so the constant product needs no multiplier block
  function automatic logic [39:0] times_numerator(input logic [39:0] value);
    logic [39:0] total;
    total = '0;
    for (int b = 0; b < 4; b++)
      if (CANDIDATE_NUMERATOR[b]) total = total + (value << b);
    return total;
  endfunction

  function automatic logic [16:0] size(input logic signed [17:0] amplitude);
    return 17'(amplitude < 0 ? -amplitude : amplitude);
  endfunction

  // ----------------------------------------------------------------
  // Table rows
  // ----------------------------------------------------------------
  logic [4:0]         row;
  logic [3:0]         segment;
  logic [15:0]        previous_position;
  logic [15:0]        segment_position;
  logic [15:0]        segment_length;
  logic [16:0]        segment_slope;
  logic [15:0]        position;

  assign position = event_position[chosen];

  always_comb begin
    table_rd_en   = 1'b0;
    table_rd_addr = '0;
    case (state)
      THRESHOLD: begin
        table_rd_en   = !reading;
        table_rd_addr = {1'b0, event_position[index][14:9]};
      end
      SEGMENT: begin
        table_rd_en   = !reading;
        table_rd_addr = {1'b1, row[3:0], 2'd0};
      end
      ROW_LENGTH: begin
        table_rd_en   = !reading;
        table_rd_addr = {1'b1, segment, 2'd1};
      end
      ROW_SLOPE: begin
        table_rd_en   = !reading;
        table_rd_addr = {1'b1, segment, 2'd2};
      end
      default: ;
    endcase
  end

  // ----------------------------------------------------------------
  // Multipliers
  // ----------------------------------------------------------------
  // Significance products are unsigned 17 by 18 bits and the length
  // product is signed 18 by 18 bits, so each fits one multiplier block.
  // Operands and products are registered, so a product is ready two
  // cycles after its operands are selected.
  logic [16:0]        pick_size;
  logic [17:0]        pick_threshold;
  logic [16:0]        size_operand;
  logic [17:0]        threshold_operand;
  logic [34:0]        product;
  logic signed [17:0] offset_operand;
  logic signed [17:0] slope_operand;
  logic signed [35:0] length_product;
  logic [1:0]         tick;

  always_ff @(posedge clk) begin
    size_operand      <= pick_size;
    threshold_operand <= pick_threshold;
    product           <= size_operand * threshold_operand;
    offset_operand    <= 18'($signed({1'b0, position}) - $signed({1'b0, segment_position}));
    slope_operand     <= 18'(segment_slope);
    length_product    <= offset_operand * slope_operand;
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  logic signed [35:0] scaled;

  assign scaled = (length_product + 36'sd32768) >>> 16;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      reading      <= 1'b0;
      tick              <= '0;
      index             <= '0;
      row               <= '0;
      done              <= 1'b0;
      length_valid      <= 1'b0;
      length_dm         <= '0;
      strongest         <= '0;
      chosen            <= '0;
      first_product     <= '0;
      segment           <= '0;
      previous_position <= '0;
      segment_position  <= '0;
      segment_length    <= '0;
      segment_slope     <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            length_valid <= 1'b0;
            index        <= '0;
            reading      <= 1'b0;
            state        <= events_found == '0 ? FINISH : THRESHOLD;
          end

        // event thresholds
        THRESHOLD:
          if (!reading) begin
            reading <= 1'b1;
          end else begin
            reading <= 1'b0;
            event_threshold[index] <= table_rd_data[17:0];
            if (4'(index) + 4'd1 == events_found) begin
              index     <= events_found == 4'd1 ? 3'd0 : 3'd1;
              strongest <= '0;
              tick      <= '0;
              state     <= events_found == 4'd1 ? CHOOSE : STRONGEST;
            end else begin
              index <= index + 3'd1;
            end
          end

        // strongest event
        STRONGEST: begin
          tick <= tick + 2'd1;
          if (tick == 2'd2) first_product <= 40'(product);
          if (tick == 2'd3) begin
            if (first_product > 40'(product)) strongest <= index;
            if (4'(index) + 4'd1 == events_found) begin
              index <= '0;
              state <= CHOOSE;
            end else begin
              index <= index + 3'd1;
            end
          end
        end

        // last candidate
        CHOOSE: begin
          tick <= tick + 2'd1;
          if (tick == 2'd0 && index == '0) chosen <= strongest;
          if (tick == 2'd2) first_product <= 40'(product) << CANDIDATE_SHIFT;
          if (tick == 2'd3) begin
            if (first_product >= times_numerator(40'(product))
                && event_position[index] > event_position[chosen])
              chosen <= index;
            if (4'(index) + 4'd1 == events_found) begin
              row     <= '0;
              segment <= '0;
              reading <= 1'b0;
              state   <= SEGMENT;
            end else begin
              index <= index + 3'd1;
            end
          end
        end

        // table segment
        SEGMENT:
          if (!reading) begin
            reading <= 1'b1;
          end else begin
            reading           <= 1'b0;
            previous_position <= table_rd_data[15:0];
            if (row != '0 && table_rd_data[15:0] <= previous_position) begin
              state <= ROW_LENGTH;
            end else begin
              if (row == '0 || position >= table_rd_data[15:0]) begin
                segment          <= row[3:0];
                segment_position <= table_rd_data[15:0];
              end
              if (row == 5'(BREAKPOINTS - 1)) state <= ROW_LENGTH;
              row <= row + 5'd1;
            end
          end

        ROW_LENGTH:
          if (!reading) begin
            reading <= 1'b1;
          end else begin
            reading        <= 1'b0;
            segment_length <= table_rd_data[15:0];
            state          <= ROW_SLOPE;
          end

        ROW_SLOPE:
          if (!reading) begin
            reading <= 1'b1;
          end else begin
            reading       <= 1'b0;
            segment_slope <= table_rd_data[16:0];
            tick          <= '0;
            state         <= SCALE;
          end

        SCALE: begin
          tick <= tick + 2'd1;
          if (tick == 2'd2) begin
            length_dm    <= 20'(segment_length) + 20'(scaled);
            length_valid <= 1'b1;
            state        <= FINISH;
          end
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // significance operands per step
  assign pick_size      = size(event_amplitude[tick[0] ? strongest : index]);
  assign pick_threshold = event_threshold[tick[0] ? index : strongest];

endmodule
