# ------------------------------------------------------------------
# bench.mk - engine and top-level testbenches against the model
# ------------------------------------------------------------------
BENCH_BUILD   := $(BUILD)/bench
ENGINE_BUILD  := $(BENCH_BUILD)/engine
ENGINE_SIM    := $(ENGINE_BUILD)/obj/engine_tb
ENGINE_RTL    := rtl/pkg/selt_pkg.sv rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv rtl/lib/selt_fifo_async.sv \
                 rtl/lib/generic/selt_ram_sdp.sv rtl/lib/generic/selt_ram_2clk.sv rtl/lib/generic/selt_rom.sv \
                 rtl/lib/generic/selt_div.sv rtl/link/selt_bridge.sv \
                 rtl/lane/selt_fft_pkg.sv rtl/lane/selt_fft_delay.sv rtl/lane/selt_fft_butterfly.sv \
                 rtl/lane/selt_fft_rotator.sv rtl/lane/selt_fft_rotator_w8.sv rtl/lane/selt_fft_sdf.sv \
                 rtl/lane/selt_echo_lane.sv $(sort $(wildcard rtl/dsp/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
                 rtl/sim/sdram/IDDRX1F.sv rtl/sim/sdram/ODDRX1F.sv rtl/sim/sdram/OFS1P3BX.sv rtl/sim/sdram/BB.sv \
                 rtl/sim/sdram/selt_sdram_model.sv \
                 rtl/core/selt_sequencer.sv rtl/core/selt_regfile.sv rtl/core/selt_player.sv \
                 rtl/core/selt_clock_monitor.sv
ENGINE_BENCH  := tests/engine/engine_link.sv tests/engine/engine_tb.sv
BENCH_SIM     := verilator --binary --timing --timescale 1ps/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-MULTIDRIVEN
BENCH_PASS    := '^[0-9]+ passed, 0 failed$$'

# The guard selftest bench is built with a transient guard of 64 core
# cycles in both modes, which must fail the bench's guard assertion.
ENGINE_GUARD_SIM := $(ENGINE_BUILD)/guard/obj/engine_tb

# cases of the CI run and of the noise runs
ENGINE_CI        := main,noise,abort_noise
ENGINE_NOISE     := noise,noise_stall,noise_lost,abort_noise,echo_settle

.PHONY: engine-vectors engine-vectors-full engine-test engine-noise-test engine-full engine-selftest

TEST_TARGETS += engine-test

# ==================================================================
# Engine bench
# ==================================================================

engine-vectors:
	$(PYTHON) tests/engine/engine_expect.py --out $(ENGINE_BUILD)/short --short

engine-vectors-full:
	$(PYTHON) tests/engine/engine_expect.py --out $(ENGINE_BUILD)/full

engine-build = \
	mkdir -p $(dir $(1)); \
	$(BENCH_SIM) $(2) -Itests/engine --top-module engine_tb -Mdir $(dir $(1)) -o engine_tb \
	  $(ENGINE_RTL) $(ENGINE_BENCH) > $(dir $(1))build.log 2>&1 || { tail -20 $(dir $(1))build.log; exit 1; }

$(ENGINE_SIM): $(ENGINE_RTL) $(ENGINE_BENCH) tests/engine/engine_bench.svh
	$(call engine-build,$@,)

$(ENGINE_GUARD_SIM): $(ENGINE_RTL) $(ENGINE_BENCH) tests/engine/engine_bench.svh
	$(call engine-build,$@,-GGUARD_PROTOTYPE=64 -GGUARD_SILICON=64)

# Both modes run side by side on the same vectors. Their reflectogram
# dumps must be identical as well as each matching the model, and so must
# their noise records when the cases hold a noise run ($(4) set).
engine-run = \
	status=0; rm -f $(1)/prototype_r.hex $(1)/silicon_r.hex $(1)/prototype_noise.hex $(1)/silicon_noise.hex; \
	timeout $(3) $(ENGINE_SIM) +vectors=$(1) +cases=$(2) +dump=$(1)/prototype_r.hex \
	  +noise_dump=$(1)/prototype_noise.hex > $(1)/prototype.log 2>&1 & \
	timeout $(3) $(ENGINE_SIM) +vectors=$(1) +cases=$(2) +dump=$(1)/silicon_r.hex \
	  +noise_dump=$(1)/silicon_noise.hex +silicon > $(1)/silicon.log 2>&1; \
	wait; \
	for mode in prototype silicon; do \
	  grep -v '^-\|^\[\|^%' $(1)/$$mode.log | tail -3 | sed "s/^/engine $$mode: /"; \
	  grep -Eq $(BENCH_PASS) $(1)/$$mode.log || status=1; \
	done; \
	if cmp -s $(1)/prototype_r.hex $(1)/silicon_r.hex; then echo "engine: reflectograms of both modes identical"; \
	else echo "engine: reflectograms of the two modes differ or are missing"; status=1; fi; \
	if [ -n "$(4)" ]; then \
	  if cmp -s $(1)/prototype_noise.hex $(1)/silicon_noise.hex; then echo "engine: noise records of both modes identical"; \
	  else echo "engine: noise records of the two modes differ or are missing"; status=1; fi; \
	fi; \
	exit $$status

engine-test: engine-vectors $(ENGINE_SIM)
	$(call engine-run,$(ENGINE_BUILD)/short,$(ENGINE_CI),900,noise)

engine-noise-test: engine-vectors $(ENGINE_SIM)
	$(call engine-run,$(ENGINE_BUILD)/short,$(ENGINE_NOISE),1200,noise)

engine-full: engine-vectors-full $(ENGINE_SIM)
	$(call engine-run,$(ENGINE_BUILD)/full,all,7200,noise)

# One expected value of every kind is changed, each on its own port, and
# every one must show up as its own failure. Changed reflectogram and
# noise dumps must fail the mode comparisons. The bench with the short
# guard must fail the guard assertion and the model's steady-state noise
# records in both modes, and the open references in silicon mode, and an
# unknown case name must fail at once.
ENGINE_PLANTED := 'port 0 open reference' 'port 1 short reference' 'port 2 load reference' \
                  'port 3 measurement sums' 'port 4 Gamma' 'port 5 reflectogram' \
                  'port 6 event 1 position' 'port 7 EVENT_COUNT' 'port 8 LOOP_LENGTH' \
                  'port 9 MASKED_COUNT' 'port 10 FLAGS' 'port 0 noise record:' 'port 1 noise FLAGS' \
                  'port 2 noise record lane overflow' 'port 5 lost in a noise run' \
                  'noise run after an abort at SETTLE 0' 'every link starts the measurement with a transient'
ENGINE_GUARD_PLANTED := prototype:'transient guard' prototype:'noise record:' \
                        silicon:'transient guard' silicon:'noise record:' silicon:'open reference'

engine-selftest: engine-vectors $(ENGINE_SIM) $(ENGINE_GUARD_SIM)
	timeout 1800 $(ENGINE_SIM) +vectors=$(ENGINE_BUILD)/short +cases=main,noise,noise_lost,abort_noise,echo_settle +bad \
	  +dump=$(ENGINE_BUILD)/short/bad_r.hex +noise_dump=$(ENGINE_BUILD)/short/bad_noise.hex \
	  > $(ENGINE_BUILD)/short/bad.log 2>&1 & \
	for mode in prototype silicon; do \
	  timeout 1800 $(ENGINE_GUARD_SIM) +vectors=$(ENGINE_BUILD)/short +cases=abort_noise,echo_settle \
	    $$([ $$mode = silicon ] && echo +silicon) > $(ENGINE_BUILD)/short/guard_$$mode.log 2>&1 & \
	done; \
	timeout 600 $(ENGINE_SIM) +vectors=$(ENGINE_BUILD)/short +cases=main,bogus > $(ENGINE_BUILD)/short/names.log 2>&1; \
	wait
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(ENGINE_BUILD)/short/bad.log
	status=0; for what in $(ENGINE_PLANTED); do \
	  if grep -q "^FAIL.*$$what" $(ENGINE_BUILD)/short/bad.log; then echo "planted error caught: $$what"; \
	  else echo "planted error missed: $$what"; status=1; fi; \
	done; \
	for planted in $(ENGINE_GUARD_PLANTED); do \
	  mode=$${planted%%:*}; what=$${planted#*:}; \
	  if grep -q "^FAIL.*$$what" $(ENGINE_BUILD)/short/guard_$$mode.log; then echo "short guard caught, $$mode mode: $$what"; \
	  else echo "short guard missed, $$mode mode: $$what"; status=1; fi; \
	done; \
	if grep -q '^FAIL.*case name bogus known' $(ENGINE_BUILD)/short/names.log && \
	   ! grep -q 'run ended' $(ENGINE_BUILD)/short/names.log; then echo "unknown case name caught"; \
	else echo "unknown case name missed"; status=1; fi; \
	exit $$status
	sed '100s/.*/zzzz/' $(ENGINE_BUILD)/short/bad_r.hex > $(ENGINE_BUILD)/short/changed_r.hex
	! cmp -s $(ENGINE_BUILD)/short/changed_r.hex $(ENGINE_BUILD)/short/bad_r.hex
	@echo "changed reflectogram dump caught by the mode comparison"
	sed '100s/.*/zzzz/' $(ENGINE_BUILD)/short/bad_noise.hex > $(ENGINE_BUILD)/short/changed_noise.hex
	! cmp -s $(ENGINE_BUILD)/short/changed_noise.hex $(ENGINE_BUILD)/short/bad_noise.hex
	@echo "changed noise dump caught by the mode comparison"

# ==================================================================
# Top-level bench
# ==================================================================

TOPBENCH_BUILD   := $(BENCH_BUILD)/top
TOPBENCH_SIM     := $(TOPBENCH_BUILD)/obj/top_tb
TOPBENCH_RTL      = $(filter-out %_tb.sv,$(foreach pattern,$(shell cat rtl/top/selt_top.f),$(wildcard $(pattern))))
TOPBENCH_MODELS  := $(sort $(wildcard rtl/sim/ecp5/*.sv)) rtl/sim/sdram/IDDRX1F.sv rtl/sim/sdram/ODDRX1F.sv \
                    rtl/sim/sdram/OFS1P3BX.sv rtl/sim/sdram/BB.sv \
                    rtl/sim/sdram/selt_sdram_model.sv tests/top/top_cells.sv
TOPBENCH_BENCH   := tests/top/top_fe_model.sv tests/top/top_host.sv tests/top/top_tb.sv
TOPBENCH_PLL     := +ecp5_pll_lock_ps=1000000

.PHONY: top-smoke top-full top-selftest

TEST_TARGETS += top-smoke

$(TOPBENCH_SIM): $(TOPBENCH_RTL) $(TOPBENCH_MODELS) $(TOPBENCH_BENCH) tests/top/top_bench.svh
	mkdir -p $(TOPBENCH_BUILD)
	$(BENCH_SIM) -Itests/top --top-module top_tb -Mdir $(TOPBENCH_BUILD)/obj -o top_tb \
	  $(TOPBENCH_MODELS) $(TOPBENCH_RTL) $(TOPBENCH_BENCH) > $(TOPBENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(TOPBENCH_BUILD)/build.log; echo "top: bench does not build"; exit 1; }

top-run = \
	timeout $(3) $(TOPBENCH_SIM) +vectors=$(1) $(TOPBENCH_PLL) $(2) > $(1)/top.log 2>&1; \
	grep -v '^-\|^\[\|^%' $(1)/top.log | tail -3 | sed 's/^/top: /'; \
	grep -Eq $(BENCH_PASS) $(1)/top.log

top-smoke: engine-vectors $(TOPBENCH_SIM)
	$(call top-run,$(ENGINE_BUILD)/short,,1200)

# The full form runs as separate simulations side by side: the echo runs
# with the noise run of every port, and each other noise case alone from
# reset. Every part must pass.
TOP_FULL_CASES := transient reference abort lost link-reset eth-reset mem-reset core-reset diagnostics
TOP_FULL_JOBS  ?= 4

top-full: engine-vectors-full $(TOPBENCH_SIM)
	rm -f $(ENGINE_BUILD)/full/top.log $(ENGINE_BUILD)/full/top_*.log
	printf '%s\n' echo $(TOP_FULL_CASES) | xargs -P $(TOP_FULL_JOBS) -I {} sh -c ' \
	  if [ {} = echo ]; then options="+full +all_ethernet +noise_case=every"; log=top.log; \
	  else options="+noise_full +noise_case={}"; log=top_{}.log; fi; \
	  timeout 36000 $(TOPBENCH_SIM) +vectors=$(ENGINE_BUILD)/full $(TOPBENCH_PLL) $$options \
	    > $(ENGINE_BUILD)/full/$$log 2>&1' || true
	status=0; for part in echo $(TOP_FULL_CASES); do \
	  log=$(ENGINE_BUILD)/full/top_$$part.log; [ $$part = echo ] && log=$(ENGINE_BUILD)/full/top.log; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -1); \
	  echo "top-full $$part: $${result:-no result}"; \
	  grep -Eq $(BENCH_PASS) $$log 2>/dev/null || status=1; \
	done; exit $$status

top-selftest: engine-vectors $(TOPBENCH_SIM)
	timeout 1200 $(TOPBENCH_SIM) +vectors=$(ENGINE_BUILD)/short $(TOPBENCH_PLL) +bad \
	  > $(ENGINE_BUILD)/short/top_bad.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(ENGINE_BUILD)/short/top_bad.log
	status=0; for what in 'symbol word 0 reads' 'port 0 open reference' 'trace ring holds'; do \
	  if grep -q "^FAIL.*$$what" $(ENGINE_BUILD)/short/top_bad.log; then echo "planted error caught: $$what"; \
	  else echo "planted error missed: $$what"; status=1; fi; \
	done; exit $$status
