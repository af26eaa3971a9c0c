// ------------------------------------------------------------------
// EHXPLLL.sv - ECP5 PLL behavioural model with dynamic phase
// ------------------------------------------------------------------
// Sources: ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// dynamic phase adjustment; ECP5 and ECP5-5G Family Data Sheet, sysCLOCK
// PLL timing. Only CLKOP feedback is modelled, and CLKOS2 and CLKOS3 stay
// low.
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // ------------------------------------------------------------------
  // Simulation settings
  // ------------------------------------------------------------------
  // Plusargs: ecp5_pll_lock_ps (time from first stable edge to LOCK),
  // ecp5_pll_phase_spread_ps (static phase error drawn at every lock),
  // ecp5_pll_offset_ps (fixed CLKI pad to PFD delay), ecp5_pll_lock_holds
  // (LOCK stays high when CLKI stops, until RST).
  real lock_time_ps    = 2_000_000.0;
  real phase_spread_ps = 0.0;
  real offset_ps       = 0.0;
  bit  lock_holds      = 1'b0;

  initial begin
    int value;
    if ($value$plusargs("ecp5_pll_lock_ps=%d", value))         lock_time_ps    = value;
    if ($value$plusargs("ecp5_pll_phase_spread_ps=%d", value)) phase_spread_ps = value;
    if ($value$plusargs("ecp5_pll_offset_ps=%d", value))       offset_ps       = value;
    lock_holds = $test$plusargs("ecp5_pll_lock_holds");
  end

  localparam real VCO_PER_INPUT = real'(CLKFB_DIV * CLKOP_DIV) / real'(CLKI_DIV);

  // ------------------------------------------------------------------
  // Reference tracking
  // ------------------------------------------------------------------
  real    reference_time;
  real    input_period;
  real    last_input_edge;
  real    static_error;
  real    acquire_time;
  bit     tracking;
  bit     have_edge;
  bit     locked;
  int     divide_count;

  function automatic real uniform(real spread);
    return spread * (2.0 * (real'($urandom % 20001) / 20000.0) - 1.0);
  endfunction

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      tracking     = 0;
      have_edge    = 0;
      locked       = 0;
      divide_count = 0;
    end else if (divide_count != 0) begin
      divide_count = (divide_count + 1) % CLKI_DIV;
    end else begin
      divide_count = (divide_count + 1) % CLKI_DIV;
      if (!have_edge) begin
        have_edge = 1;
      end else if (!tracking) begin
        input_period   = $realtime - last_input_edge;
        reference_time = $realtime;
        static_error   = uniform(phase_spread_ps);
        acquire_time   = $realtime;
        tracking       = 1;
      end else begin
        real predicted, error;
        predicted = reference_time + input_period;
        error     = $realtime - predicted;
        if (error > 0.25 * input_period || error < -0.25 * input_period) begin
          input_period   = $realtime - last_input_edge;
          reference_time = $realtime;
          static_error   = uniform(phase_spread_ps);
          acquire_time   = $realtime;
          locked         = lock_holds && locked;
        end else begin
          reference_time = predicted + 0.25 * error;
          input_period   = input_period + 0.05 * error;
          if ($realtime - acquire_time >= lock_time_ps) locked = 1;
        end
      end
      last_input_edge = $realtime;
    end
  end

  // lost input: unlock and let the VCO drift slow
  bit drifting;

  initial forever begin
    #(1000);
    if (tracking && !RST && $realtime - last_input_edge > 2.0 * input_period) begin
      drifting  = 1;
      locked    = lock_holds && locked;
      tracking  = 0;
      have_edge = 0;
    end else if (tracking) begin
      drifting = 0;
    end
  end

  // ------------------------------------------------------------------
  // Dynamic phase
  // ------------------------------------------------------------------
  // One PHASESTEP moves the selected output by one eighth of a VCO
  // period, taken at the falling edge. PHASEDIR low delays the output.
  int clkos_steps;

  always @(negedge PHASESTEP or posedge RST)
    if (RST) clkos_steps = 0;
    else if (DPHASE_SOURCE == "ENABLED" && {PHASESEL1, PHASESEL0} == 2'b00)
      clkos_steps = PHASEDIR ? clkos_steps - 1 : clkos_steps + 1;

  always @(negedge PHASELOADREG)
    if (DPHASE_SOURCE == "ENABLED" && {PHASESEL1, PHASESEL0} == 2'b00) clkos_steps = 0;

  // ------------------------------------------------------------------
  // Output generation
  // ------------------------------------------------------------------
  logic clkop_q = 1'b0;
  logic clkos_q = 1'b0;

  // next grid point at least half a half-period away, rising edges on even points
  function automatic real next_edge(real last_edge, real half_period, real offset, bit rising);
    real  grid;
    longint k;
    grid = reference_time + offset_ps + static_error + offset;
    k    = longint'($floor((last_edge + 0.5 * half_period - grid) / half_period)) + 1;
    if ((k % 2 == 0) != rising) k = k + 1;
    return grid + real'(k) * half_period;
  endfunction

  function automatic real edge_time(real last_edge, int divider, int cphase, int fphase,
                                    int steps, bit rising);
    real vco, half, when;
    vco  = input_period / VCO_PER_INPUT;
    half = vco * divider / 2.0;
    if (drifting) return last_edge + 1.5 * half;
    when = next_edge(last_edge, half,
                     vco * (real'(cphase - (divider - 1)) + real'(fphase + steps) / 8.0), rising);
    return (when < $realtime + 1.0) ? $realtime + 1.0 : when;
  endfunction

  real clkop_edge;
  real clkos_edge;
  real clkos2_edge;
  logic clkos2_q = 1'b0;

  initial forever begin
    if (RST || !tracking && !drifting) begin
      clkos2_q = 1'b0;
      @(posedge CLKI);
      clkos2_edge = $realtime;
    end else begin
      #(edge_time(clkos2_edge, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 0, !clkos2_q) - $realtime);
      if (!RST) clkos2_q = ~clkos2_q;
      clkos2_edge = $realtime;
    end
  end

  initial forever begin
    if (RST || !tracking && !drifting) begin
      clkop_q = 1'b0;
      @(posedge CLKI);
      clkop_edge = $realtime;
    end else begin
      #(edge_time(clkop_edge, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0, !clkop_q) - $realtime);
      if (!RST) clkop_q = ~clkop_q;
      clkop_edge = $realtime;
    end
  end

  initial forever begin
    if (RST || !tracking && !drifting) begin
      clkos_q = 1'b0;
      @(posedge CLKI);
      clkos_edge = $realtime;
    end else begin
      #(edge_time(clkos_edge, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, clkos_steps, !clkos_q) -
        $realtime);
      if (!RST) clkos_q = ~clkos_q;
      clkos_edge = $realtime;
    end
  end

  assign CLKOP    = (CLKOP_ENABLE == "ENABLED") ? clkop_q : 1'b0;
  assign CLKOS    = (CLKOS_ENABLE == "ENABLED") ? clkos_q : 1'b0;
  assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") ? clkos2_q : 1'b0;
  assign CLKOS3   = 1'b0;

  // LOCK follows the reference edge by 1 ps. Set on that edge, it would
  // race the CLKOP edge that falls on the same instant, and simulators
  // order that race differently.
  assign #1 LOCK    = locked;
  assign #1 INTLOCK = locked;

  assign REFCLK   = CLKI;
  assign CLKINTFB = clkop_q;

endmodule
