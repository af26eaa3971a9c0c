// ------------------------------------------------------------------
// IDDR71B.sv - ECP5 7:1 input gearbox behavioural model
// ------------------------------------------------------------------
// Source: ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX71 receive and
// BW_ALIGN (eight sample points per bit, clock word on the second IDDR71).
module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q6,
  output Q5,
  output Q4,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // plusargs ecp5_setup_ps and ecp5_hold_ps set the sampling window
  real setup_ps = 120.0;
  real hold_ps  = 120.0;

  initial begin
    int value;
    if ($value$plusargs("ecp5_setup_ps=%d", value)) setup_ps = value;
    if ($value$plusargs("ecp5_hold_ps=%d", value))  hold_ps  = value;
  end

  // ------------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------------
  // D is taken on both edge clock edges. A sample inside the setup or
  // hold window of a D transition is random, which phase training has to
  // avoid.
  logic [6:0] samples;
  real        last_change = -1.0e9;
  real        last_sample = -1.0e9;

  always @(D) begin
    if ($realtime - last_sample < hold_ps) samples[0] = 1'($urandom);
    last_change = $realtime;
  end

  always @(posedge ECLK or negedge ECLK) begin
    logic bit_value;
    bit_value = D;
    if ($realtime - last_change < setup_ps) bit_value = 1'($urandom);
    samples     = {samples[5:0], bit_value};
    last_sample = $realtime;
  end

  // ------------------------------------------------------------------
  // Word transfer
  // ------------------------------------------------------------------
  // word at each SCLK edge, on Q one SCLK edge later
  logic [6:0] word;
  logic [6:0] q;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      word <= '0;
      q    <= '0;
    end else begin
      word <= samples;
      q    <= word;
    end

  // Q0 is the earliest bit. Hardware order is not confirmed, and clock
  // lane alignment cannot see a rotation inside the word.
  assign {Q0, Q1, Q2, Q3, Q4, Q5, Q6} = q;

endmodule
