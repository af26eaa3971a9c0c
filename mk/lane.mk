# ------------------------------------------------------------------
# lane.mk - echo transform lane lint, testbenches and timing run
# ------------------------------------------------------------------
LANE_BUILD := $(BUILD)/lane
LANE_CASES := $(LANE_BUILD)/cases

LANE_RTL := \
	rtl/lane/selt_fft_pkg.sv \
	rtl/lane/selt_fft_delay.sv \
	rtl/lane/selt_fft_butterfly.sv \
	rtl/lane/selt_fft_rotator.sv \
	rtl/lane/selt_fft_rotator_w8.sv \
	rtl/lane/selt_fft_sdf.sv \
	rtl/lane/selt_echo_lane.sv

LANE_GENERIC := rtl/pkg/selt_pkg.sv rtl/lib/generic/selt_ram_sdp.sv rtl/lib/generic/selt_rom.sv
LANE_FPGA    := rtl/pkg/selt_pkg.sv rtl/lib/fpga/selt_ram_sdp.sv rtl/lib/fpga/selt_rom.sv

LANE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style

LANE_PASS := '^[a-z]+: [0-9]+ passed, 0 failed$$'
LANE_FAIL := '^[a-z]+: [0-9]+ passed, [1-9][0-9]* failed$$'

.PHONY: lane-lint lane-test lane-ooc lane-vectors

LINT_TARGETS += lane-lint
TEST_TARGETS += lane-test

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------
lane-lint:
	verilator --lint-only -Wall tests/lane/lane.vlt $(LANE_GENERIC) $(LANE_RTL) --top-module selt_echo_lane
	verilator --lint-only -Wall tests/lane/lane.vlt $(LANE_GENERIC) $(LANE_RTL) --top-module selt_fft_sdf
	verilator --lint-only -Wall tests/lane/lane.vlt $(LANE_FPGA) $(LANE_RTL) --top-module selt_echo_lane

# ------------------------------------------------------------------
# Testbenches
# ------------------------------------------------------------------
lane-vectors:
	$(PYTHON) tests/lane/lane_vectors.py --out $(LANE_CASES) --corrupt

$(LANE_BUILD)/fft/fft_tb: $(LANE_GENERIC) $(LANE_RTL) tests/lane/fft_tb.sv
	mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) --top-module fft_tb -Mdir $(LANE_BUILD)/fft -o fft_tb $^ > $(LANE_BUILD)/fft_build.log

$(LANE_BUILD)/lane/lane_tb: $(LANE_GENERIC) $(LANE_RTL) tests/lane/lane_tb.sv
	mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) --top-module lane_tb -Mdir $(LANE_BUILD)/lane -o lane_tb $^ > $(LANE_BUILD)/lane_build.log

# Each bench also runs once on a changed expected value and must fail.
lane-test: lane-vectors $(LANE_BUILD)/fft/fft_tb $(LANE_BUILD)/lane/lane_tb
	$(LANE_BUILD)/fft/fft_tb +cases=$(LANE_CASES) > $(LANE_BUILD)/fft.log
	$(LANE_BUILD)/lane/lane_tb +cases=$(LANE_CASES) > $(LANE_BUILD)/lane.log
	$(LANE_BUILD)/fft/fft_tb +cases=$(LANE_CASES) +bad_lane_real > $(LANE_BUILD)/fft_bad.log
	$(LANE_BUILD)/lane/lane_tb +cases=$(LANE_CASES) +bad_lane > $(LANE_BUILD)/lane_bad.log
	grep -E 'passed|failed' $(LANE_BUILD)/fft.log $(LANE_BUILD)/lane.log
	grep -Eq $(LANE_PASS) $(LANE_BUILD)/fft.log
	grep -Eq $(LANE_PASS) $(LANE_BUILD)/lane.log
	grep -Eq $(LANE_FAIL) $(LANE_BUILD)/fft_bad.log
	grep -Eq $(LANE_FAIL) $(LANE_BUILD)/lane_bad.log

# ------------------------------------------------------------------
# Out-of-context timing of one lane at 72 MHz
# ------------------------------------------------------------------
lane-ooc:
	mkdir -p $(LANE_BUILD)/ooc
	yosys -q -l $(LANE_BUILD)/ooc/yosys.log flow/ooc/lane/lane.ys
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --out-of-context --freq 72 \
		--placer static --seed 1 --json $(LANE_BUILD)/ooc/lane.json \
		--report $(LANE_BUILD)/ooc/report.json --log $(LANE_BUILD)/ooc/nextpnr.log
	grep -E 'Max frequency|Total (LUT4|DFF|DP16KD|MULT18X18D)|_SLICE|DP16KD|MULT18X18D' $(LANE_BUILD)/ooc/nextpnr.log | tail -12
