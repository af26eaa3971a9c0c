// ------------------------------------------------------------------
// selt_bridge.sv - per-port two-slot dual-clock symbol buffer
// ------------------------------------------------------------------
module selt_bridge (
  // link side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [10:0] wr_index,
  input  logic [13:0] wr_sample,
  input  logic        wr_kept,

  // lane side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic [15:0] core_time,
  output logic        slot_ready,
  output logic [15:0] slot_stamp,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [15:0] rd_data,
  input  logic        slot_release,
  output logic        overrun,
  output logic        slot_abort
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Either reset clears both sides, and each side leaves reset only when
  // both resets are released.
  logic both_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  selt_reset_sync write_reset_sync (
    .clk       (wr_clk),
    .rst_in_n  (both_rst_n),
    .rst_out_n (write_rst_n)
  );

  selt_reset_sync read_reset_sync (
    .clk       (rd_clk),
    .rst_in_n  (both_rst_n),
    .rst_out_n (read_rst_n)
  );

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  logic [1:0]  full_toggle;
  logic [1:0]  release_seen;
  logic [1:0]  busy;
  logic        write_slot;
  logic        filling;
  logic [10:0] expected;
  logic        overrun_toggle;
  logic        take;
  logic [1:0]  release_toggle;

  selt_sync #(.WIDTH(2)) release_sync (
    .clk   (wr_clk),
    .rst_n (write_rst_n),
    .d     (release_toggle),
    .q     (release_seen)
  );

  assign busy = full_toggle ^ release_seen;
  assign take = wr_valid && ((wr_index == 11'd0) ? (wr_kept && !busy[write_slot])
                                                  : (filling && wr_index == expected));

  always_ff @(posedge wr_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      full_toggle    <= '0;
      write_slot     <= 1'b0;
      filling        <= 1'b0;
      expected       <= '0;
      overrun_toggle <= 1'b0;
    end else if (wr_valid) begin
      if (wr_index == 11'd0 && wr_kept && busy[write_slot]) overrun_toggle <= ~overrun_toggle;

      filling  <= take && wr_index != 11'd2047;
      expected <= wr_index + 11'd1;

      if (take && wr_index == 11'd2047) begin
        full_toggle[write_slot] <= ~full_toggle[write_slot];
        write_slot              <= ~write_slot;
      end
    end

  // ------------------------------------------------------------------
  // Buffer
  // ------------------------------------------------------------------
  logic        read_slot;
  logic [15:0] ram_data;

  selt_ram_2clk #(
    .WIDTH (16),
    .DEPTH (4096)
  ) buffer (
    .wr_clk  (wr_clk),
    .wr_en   (take),
    .wr_addr ({write_slot, wr_index}),
    .wr_data ({{2{wr_sample[13]}}, wr_sample}),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr ({read_slot, rd_addr}),
    .rd_data (ram_data)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  logic [1:0]  full_seen;
  logic [1:0]  ready;
  logic [1:0]  ready_last;
  logic [15:0] stamp [2];
  logic        overrun_seen;
  logic        overrun_last;
  logic        read_valid;

  selt_sync #(.WIDTH(3)) full_sync (
    .clk   (rd_clk),
    .rst_n (read_rst_n),
    .d     ({overrun_toggle, full_toggle}),
    .q     ({overrun_seen, full_seen})
  );

  assign ready      = full_seen ^ release_toggle;
  assign slot_ready = ready[read_slot];
  assign slot_stamp = stamp[read_slot];
  assign slot_abort = ~read_rst_n;

  always_ff @(posedge rd_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      release_toggle <= '0;
      ready_last     <= '0;
      stamp[0]       <= '0;
      stamp[1]       <= '0;
      read_slot      <= 1'b0;
      overrun_last   <= 1'b0;
      overrun        <= 1'b0;
      read_valid     <= 1'b0;
      rd_data        <= '0;
    end else begin
      ready_last <= ready;
      for (int s = 0; s < 2; s++)
        if (ready[s] && !ready_last[s]) stamp[s] <= core_time;

      if (slot_release && slot_ready) begin
        release_toggle[read_slot] <= ~release_toggle[read_slot];
        read_slot                 <= ~read_slot;
      end

      overrun_last <= overrun_seen;
      if (overrun_seen != overrun_last) overrun <= 1'b1;

      read_valid <= rd_en;
      if (read_valid) rd_data <= ram_data;
    end

endmodule
