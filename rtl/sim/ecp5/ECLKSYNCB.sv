// ------------------------------------------------------------------
// ECLKSYNCB.sv - ECP5 edge clock synchronizer behavioural model
// ------------------------------------------------------------------
// Sources: ECP5 and ECP5-5G High-Speed I/O Interface, edge clocks;
// OpenLDI/FPD-LINK/LVDS Receiver Interface IP User Guide, ECLKSYNC.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken on falling edges, and the clock stops and restarts low
  logic stop_meta    = 1'b0;
  logic stop_applied = 1'b0;

  always @(negedge ECLKI) begin
    stop_meta    <= STOP;
    stop_applied <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_applied;

endmodule
