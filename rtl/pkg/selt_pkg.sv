// ------------------------------------------------------------------
// selt_pkg.sv - engine sizes and formats
// ------------------------------------------------------------------
package selt_pkg;

  // symbol and ports
  localparam int N_FFT       = 2048;
  localparam int N_TONES     = 1024;
  localparam int PORTS       = 12;
  localparam int LANES       = 4;
  localparam int FRONT_ENDS  = 3;

  // widths
  localparam int SAMPLE_W    = 14;
  localparam int DATA_W      = 18;
  localparam int TWIDDLE_W   = 18;
  localparam int SUM_W       = 36;
  localparam int AVG_LOG2_W  = 5;
  localparam int PORT_W      = 4;
  localparam int TONE_W      = 10;
  localparam int COUNTER_W   = 12;

  // transform scaling (bit s set: stage s halves)
  localparam logic [10:0] LANE_SCALE_MASK         = 11'b000_1010_1000;
  localparam logic [10:0] REFLECTOGRAM_SCALE_MASK = 11'b001_1111_1111;

  // register bus
  localparam int REG_ADDR_W  = 32;
  localparam int REG_DATA_W  = 32;

endpackage
