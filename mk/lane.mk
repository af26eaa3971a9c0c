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

.PHONY: lane-lint lane-test lane-ooc lane-vectors lane-noise-test lane-noise-full

LINT_TARGETS += lane-lint
TEST_TARGETS += lane-test lane-noise-test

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
# Noise path against the model's vectors
# ------------------------------------------------------------------
LANE_NOISE := $(LANE_BUILD)/noise

# The manifest's flags become a case list that $$fscanf can read.
LANE_NOISE_LIST := import json, sys; lane = json.load(open(sys.argv[1]))["cases"]["lane"]; \
  [print("C", port, lane["symbols"], int(entry["overflow"]), 0) for port, entry in lane["files"].items()]; \
  [print("N", shift, index, int(saturated), int(overflow)) for shift, entry in lane["noise"].items() \
   for index, (saturated, overflow) in enumerate(zip(entry["input_saturated"], entry["overflow"]))]

# The manifest keeps one transform flag per echo file, so the flag of
# each echo symbol comes from the model's transform of that symbol alone.
define LANE_SYMBOL_FLAGS
import json, sys
import numpy as np
from model.selt import fft

folder = sys.argv[1]
files = json.load(open(folder + "/manifest.json"))["cases"]["lane"]["files"]
for port, entry in files.items():
    words = [int(line, 16) for line in open(folder + "/" + entry["input"]) if not line.startswith("//")]
    symbols = ((np.array(words, dtype=np.int64) ^ 0x8000) - 0x8000).reshape(-1, 2048)
    for index, symbol in enumerate(symbols):
        flags = {}
        fft.lane_transform(symbol[None, :], flags)
        print("S", port, index, int(bool(flags.get("overflow"))), 0)
endef
export LANE_SYMBOL_FLAGS

# write the lane vectors: folder, set option
lane-noise-vectors = \
	mkdir -p $(1) && $(PYTHON) -m model.selt.vectors --out $(1) --case lane --noise $(2) > $(1)/vectors.log && \
	$(PYTHON) -c '$(LANE_NOISE_LIST)' $(1)/manifest.json > $(1)/lane_noise_cases.txt && \
	$(PYTHON) -c "$$LANE_SYMBOL_FLAGS" $(1) >> $(1)/lane_noise_cases.txt

# planted error : check that must fail
LANE_NOISE_PLANTS := tones:tones power:power coherent:tones align:align latency:timing overflow:overflow \
                     overflow_time:overflow\ rise shift:tones order:order reset:reset saturation:saturation\ rule \
                     symbol_flag:tone_overflow flag_cycle:tone_overflow\ timing flag_port:tone_overflow\ timing \
                     symbol_flags:symbol\ flags

$(LANE_BUILD)/noise-tb/lane_noise_tb: $(LANE_GENERIC) $(LANE_RTL) tests/lane/lane_noise_tb.sv
	mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) --top-module lane_noise_tb -Mdir $(LANE_BUILD)/noise-tb -o lane_noise_tb $^ \
	  > $(LANE_BUILD)/lane_noise_build.log

# Each planted expected-value error must fail its own check.
lane-noise-test: $(LANE_BUILD)/noise-tb/lane_noise_tb
	$(call lane-noise-vectors,$(LANE_NOISE),--short)
	timeout 300 $< +cases=$(LANE_NOISE) > $(LANE_BUILD)/lane_noise.log 2>&1 || true
	grep -E '^(FAIL|[0-9]+ passed)' $(LANE_BUILD)/lane_noise.log | head -20
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(LANE_BUILD)/lane_noise.log
	set -e; for entry in $(LANE_NOISE_PLANTS); do \
	  plant=$${entry%%:*}; what=$${entry#*:}; log=$(LANE_BUILD)/lane_noise_bad_$$plant.log; \
	  timeout 300 $< +cases=$(LANE_NOISE) +bad=$$plant > $$log 2>&1 || true; \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log && grep -q "^FAIL .* $$what: " $$log \
	    || { echo "lane noise: planted $$plant not caught by $$what"; exit 1; }; \
	  echo "lane noise: planted $$plant caught by $$what"; \
	done

lane-noise-full: $(LANE_BUILD)/noise-tb/lane_noise_tb
	$(call lane-noise-vectors,$(LANE_NOISE)-full,)
	timeout 600 $< +cases=$(LANE_NOISE)-full > $(LANE_BUILD)/lane_noise_full.log 2>&1 || true
	grep -E '^(FAIL|[0-9]+ passed)' $(LANE_BUILD)/lane_noise_full.log | head -20
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(LANE_BUILD)/lane_noise_full.log

# ------------------------------------------------------------------
# Out-of-context timing of one lane at 72 MHz
# ------------------------------------------------------------------
# Sixteen rotator multipliers and one per power square. A product that
# does not fit one MULT18X18D either changes the count or leaves a slice
# that alumacc builds in LUTs, which the synthesis log shows.
LANE_MULTIPLIERS := 18

lane-ooc:
	mkdir -p $(LANE_BUILD)/ooc
	yosys -q -l $(LANE_BUILD)/ooc/yosys.log -p "read_slang $(LANE_FPGA) $(LANE_RTL) --top selt_echo_lane; \
	  synth_ecp5 -top selt_echo_lane -json $(LANE_BUILD)/ooc/lane.json; \
	  tee -o $(LANE_BUILD)/ooc/lane_stat.txt stat"
	grep -Eq '^ +$(LANE_MULTIPLIERS) +MULT18X18D$$' $(LANE_BUILD)/ooc/lane_stat.txt || \
	  { grep MULT18X18D $(LANE_BUILD)/ooc/lane_stat.txt; echo "lane-ooc: expected $(LANE_MULTIPLIERS) MULT18X18D"; exit 1; }
	test -s $(LANE_BUILD)/ooc/yosys.log
	! grep -E 'creating .macc model for .*\(.mul\)' $(LANE_BUILD)/ooc/yosys.log || \
	  { echo "lane-ooc: a multiplier slice was built in LUTs"; exit 1; }
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --out-of-context --freq 72 \
		--placer static --seed 1 --json $(LANE_BUILD)/ooc/lane.json \
		--report $(LANE_BUILD)/ooc/report.json --log $(LANE_BUILD)/ooc/nextpnr.log
	grep -E 'Max frequency|Total (LUT4|DFF|DP16KD|MULT18X18D)|_SLICE|DP16KD|MULT18X18D' $(LANE_BUILD)/ooc/nextpnr.log | tail -12
