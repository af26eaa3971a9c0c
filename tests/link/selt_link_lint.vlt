`verilator_config
// ------------------------------------------------------------------
// selt_link_lint.vlt - lint waivers for the link and its models
// ------------------------------------------------------------------

// Behavioural primitive models are timing code with blocking updates and
// power-up values, and they keep the full vendor port and parameter lists.
lint_off -rule BLKSEQ       -file "*rtl/sim/ecp5/*"
lint_off -rule PROCASSINIT  -file "*rtl/sim/ecp5/*"
lint_off -rule ZERODLY      -file "*rtl/sim/ecp5/*"
lint_off -rule UNUSEDPARAM  -file "*rtl/sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sim/ecp5/*"

// Unused PLL outputs are left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/selt_fe_link.sv"

// The trained phase is a debug value read by the testbenches.
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/selt_fe_link.sv" -match "*trained_phase*"

// The clock lane site is read only by nextpnr, through the BEL attribute.
lint_off -rule UNUSEDPARAM -file "*rtl/link/selt_fe_link.sv" -match "*CLOCK_LANE_BEL*"

// The PLL reset is the PLL's asynchronous input and also the load enable
// of the held training length, which is taken only while it is high.
lint_off -rule SYNCASYNCNET -file "*rtl/link/selt_fe_link.sv" -match "*pll_reset*"
