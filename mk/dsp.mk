# ------------------------------------------------------------------
# dsp.mk - averager and post-processing lint, benches and timing
# ------------------------------------------------------------------
DSP_BUILD   := $(BUILD)/dsp
DSP_VECTORS := $(DSP_BUILD)/vectors
DSP_LANE    := rtl/lane/selt_fft_pkg.sv \
               $(filter-out rtl/lane/selt_fft_pkg.sv,$(sort $(wildcard rtl/lane/selt_fft_*.sv)))
DSP_RTL     := rtl/pkg/selt_pkg.sv $(DSP_LANE) $(sort $(wildcard rtl/dsp/*.sv))
DSP_GENERIC := rtl/lib/generic/selt_ram_sdp.sv rtl/lib/generic/selt_rom.sv rtl/lib/generic/selt_div.sv
DSP_FPGA    := rtl/lib/fpga/selt_ram_sdp.sv rtl/lib/fpga/selt_rom.sv rtl/lib/fpga/selt_div.sv
DSP_SIM     := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
               -Wno-MULTIDRIVEN
DSP_LINT    := verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL

# bench name : wrapper set, each run to its own folder
DSP_BENCHES := averager:generic averager_power:generic calibration:generic calibration:fpga \
               event_search:generic event_search:fpga loop_length:generic reflectogram:generic \
               postproc:fpga postproc_noise:fpga

.PHONY: dsp-lint dsp-vectors dsp-test dsp-power-selftest dsp-power-full dsp-ooc dsp-faults

LINT_TARGETS += dsp-lint
TEST_TARGETS += dsp-test dsp-power-selftest

# ==================================================================
# Lint
# ==================================================================

# The averager is also linted at the benches' narrow widths, and a power
# sum wider than its word must be refused at elaboration.
dsp-lint:
	$(DSP_LINT) --top-module selt_averager $(DSP_FPGA) $(DSP_RTL)
	$(DSP_LINT) --top-module selt_averager -GSUM_W=22 -GPOWER_W=40 $(DSP_FPGA) $(DSP_RTL)
	$(DSP_LINT) --top-module selt_averager -GPOWER_W=73 $(DSP_FPGA) $(DSP_RTL) 2>&1 | grep -q 'POWER_W must lie' || \
	  { echo "dsp-lint: selt_averager took POWER_W = 73"; exit 1; }
	$(DSP_LINT) --top-module selt_postproc $(DSP_FPGA) $(DSP_RTL)
	$(DSP_LINT) --top-module selt_postproc $(DSP_GENERIC) $(DSP_RTL)

# ==================================================================
# Benches against the model
# ==================================================================

# The power-mode bench reads the model's averager vectors, with the
# manifest's settings as a case list that $$fscanf can read.
DSP_POWER_LIST := import json, sys; cases = json.load(open(sys.argv[1]))["cases"]["averager"]; \
  [print(name, int(case.get("mode") == "power"), case["avg_log2"], case["settle"], case["symbols"], \
         case.get("power_w", 0), int(case["overflow"])) for name, case in sorted(cases.items())]

# write the averager vectors: folder, set option
dsp-power-vectors = \
	mkdir -p $(1) && $(PYTHON) -m model.selt.vectors --out $(1) --case averager --noise $(2) > $(1)/vectors.log && \
	$(PYTHON) -c '$(DSP_POWER_LIST)' $(1)/manifest.json > $(1)/averager_power_cases.txt

dsp-vectors:
	$(PYTHON) tests/dsp/dsp_vectors.py --out $(DSP_VECTORS)
	$(call dsp-power-vectors,$(DSP_VECTORS)/model,--short)

dsp-test: dsp-vectors
	set -e; for entry in $(DSP_BENCHES); do \
	  bench=$${entry%%:*}; wrappers=$${entry#*:}; \
	  folder=$(DSP_BUILD)/$$bench-$$wrappers; \
	  if [ $$wrappers = fpga ]; then set -- $(DSP_FPGA); else set -- $(DSP_GENERIC); fi; \
	  $(DSP_SIM) --top-module tb_$$bench -Mdir $$folder -o tb "$$@" $(DSP_RTL) \
	    tests/dsp/tb_$$bench.sv > $$folder.build.log 2>&1 || { tail -20 $$folder.build.log; exit 1; }; \
	  timeout 120 $$folder/tb +vectors=$(DSP_VECTORS) > $$folder.log 2>&1 || true; \
	  grep -v '^-' $$folder.log | tail -3 | sed "s/^/$$bench ($$wrappers): /"; \
	  grep -q '^[0-9]* passed, 0 failed$$' $$folder.log; \
	done

# Each planted expected-value error of the power-mode bench must fail
# its own check.
DSP_POWER_PLANTS := power_sum:sums narrow_overflow:overflow mode_change:mode\ change abort:abort \
                    read_data:reads\ during\ accumulation refusal:refusal model:bench\ agrees\ with\ the\ model \
                    done:done log2:avg_log2_used start:start read_port:read\ port \
                    lane_settle:lane\ flag lane_clear:lane\ flag

dsp-power-selftest: dsp-test
	set -e; for entry in $(DSP_POWER_PLANTS); do \
	  plant=$${entry%%:*}; what=$${entry#*:}; log=$(DSP_BUILD)/averager_power-bad-$$plant.log; \
	  timeout 120 $(DSP_BUILD)/averager_power-generic/tb +vectors=$(DSP_VECTORS) +bad=$$plant > $$log 2>&1 || true; \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log && grep -q "^FAIL .* $$what: " $$log \
	    || { echo "averager power: planted $$plant not caught by $$what"; exit 1; }; \
	  echo "averager power: planted $$plant caught by $$what"; \
	done

# Outside CI, the full averager set of the model.
dsp-power-full: dsp-test
	$(call dsp-power-vectors,$(DSP_BUILD)/power-full/model,)
	timeout 600 $(DSP_BUILD)/averager_power-generic/tb +vectors=$(DSP_BUILD)/power-full > $(DSP_BUILD)/power-full.log 2>&1 || true
	grep -E '^(FAIL|[0-9]+ passed)' $(DSP_BUILD)/power-full.log | head -20
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(DSP_BUILD)/power-full.log

# ==================================================================
# Out-of-context timing at 4/3 of 54 MHz
# ==================================================================

DSP_OOC_TOPS := selt_averager selt_postproc

# Every top is placed and routed even when an earlier one misses timing,
# and the target fails at the end if any did.
dsp-ooc:
	status=0; for top in $(DSP_OOC_TOPS); do \
	  mkdir -p $(DSP_BUILD)/ooc/$$top; \
	  yosys -q -l $(DSP_BUILD)/ooc/$$top/yosys.log -p "read_slang $(DSP_FPGA) $(DSP_RTL) --top $$top; \
	    synth_ecp5 -top $$top -json $(DSP_BUILD)/ooc/$$top/$$top.json; \
	    tee -o $(DSP_BUILD)/ooc/$$top/stat.txt stat"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	    --json $(DSP_BUILD)/ooc/$$top/$$top.json --freq 72 \
	    --report $(DSP_BUILD)/ooc/$$top/report.json --log $(DSP_BUILD)/ooc/$$top/nextpnr.log \
	    || status=1; \
	  echo "$$top:"; \
	  grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" \
	    $(DSP_BUILD)/ooc/$$top/nextpnr.log | tail -6; \
	done; exit $$status

# ==================================================================
# Planted vector faults, outside CI
# ==================================================================

# Each bench runs again on vectors with one planted error per check, and
# every planted error must show up as its own FAIL line.
DSP_FAULT_BENCHES := averager:generic calibration:generic event_search:generic \
                     loop_length:generic reflectogram:generic postproc:fpga

dsp-faults: dsp-test
	$(PYTHON) tests/dsp/dsp_faults.py $(DSP_VECTORS) $(DSP_BUILD)/vectors-bad
	for entry in $(DSP_FAULT_BENCHES); do \
	  bench=$${entry%%:*}; wrappers=$${entry#*:}; \
	  timeout 120 $(DSP_BUILD)/$$bench-$$wrappers/tb +vectors=$(DSP_BUILD)/vectors-bad \
	    > $(DSP_BUILD)/$$bench-bad.log 2>&1; \
	  grep '^[0-9]* passed, [0-9]* failed$$' $(DSP_BUILD)/$$bench-bad.log | sed "s/^/$$bench on bad vectors: /"; \
	done
	$(PYTHON) tests/dsp/dsp_faults.py $(DSP_VECTORS) $(DSP_BUILD)/vectors-bad --check \
	  $(foreach entry,$(DSP_FAULT_BENCHES),$(firstword $(subst :, ,$(entry)))=$(DSP_BUILD)/$(firstword $(subst :, ,$(entry)))-bad.log)
