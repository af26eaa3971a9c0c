# ------------------------------------------------------------------
# lane.ys - out-of-context synthesis of one echo lane
# ------------------------------------------------------------------
read_slang rtl/pkg/selt_pkg.sv rtl/lib/fpga/selt_ram_sdp.sv rtl/lib/fpga/selt_rom.sv rtl/lane/selt_fft_pkg.sv rtl/lane/selt_fft_delay.sv rtl/lane/selt_fft_butterfly.sv rtl/lane/selt_fft_rotator.sv rtl/lane/selt_fft_rotator_w8.sv rtl/lane/selt_fft_sdf.sv rtl/lane/selt_echo_lane.sv --top selt_echo_lane
synth_ecp5 -top selt_echo_lane -json build/lane/ooc/lane.json
tee -o build/lane/ooc/lane_stat.txt stat
