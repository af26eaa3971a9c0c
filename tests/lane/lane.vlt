`verilator_config
// ------------------------------------------------------------------
// lane.vlt - lint waivers for the echo transform lane
// ------------------------------------------------------------------

// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/selt_pkg.sv"

// Bits below the rounding point of a product are dropped on purpose.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_rotator.sv" -match "*'real_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_rotator.sv" -match "*'imag_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_rotator_w8.sv" -match "*'total_*'*"

// The real-input first stage keeps no imaginary delay.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_butterfly.sv" -match "*'store_im'*"

// Short delays are plain registers and need no address reset.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_delay.sv" -match "*'rst_n'*"

// Positions of the last stage come from the symbol descriptors.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_sdf.sv" -match "*'final_index'*"

// The lane drains the transform on its own and reports overflow per port.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_echo_lane.sv" -match "*'fft_busy'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_echo_lane.sv" -match "*'fft_overflow'*"

// The upper bridge bits only repeat the sign of the 14-bit sample.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_echo_lane.sv" -match "*'word'*"

// Without saturation the range plan guarantees that the top bits are sign copies.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_butterfly.sv" -match "*'sum_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_butterfly.sv" -match "*'dif_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_fft_rotator.sv" -match "*'*_round'*"

// Only the sign of a stamp difference orders two slots.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/selt_echo_lane.sv" -match "*'difference_*'*"
