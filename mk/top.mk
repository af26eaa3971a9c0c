# ------------------------------------------------------------------
# top.mk - top level, pins and implementation flow
# ------------------------------------------------------------------
TOP_BUILD      := $(BUILD)/top
TOP_DEVICE     := --85k --package CABGA554 --speed 7
TOP_LPF        := constr/selt_top.lpf
TOP_IODB       := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
TOP_SEED       ?= 7
TOP_SEEDS      ?= 11 23 42
TOP_SOURCES     = $(filter-out %_tb.sv %/tb_%.sv,$(foreach pattern,$(shell cat rtl/top/selt_top.f),$(wildcard $(pattern))))
TOP_SIM_MODELS  = $(wildcard rtl/sim/ecp5/*.sv) rtl/sim/sdram/OFS1P3BX.sv rtl/sim/sdram/BB.sv
TOP_CELLS      := $(dir $(shell which yosys))../share/yosys/ecp5/cells_bb.v

.PHONY: synth pack-check pnr pnr-seeds bitstream top-lint top-pins top-pins-selftest top-units top-mode-check core-test \
        player-test

$(TOP_BUILD):
	mkdir -p $@

# ==================================================================
# Checks
# ==================================================================
top-units: | $(TOP_BUILD)
	$(PYTHON) flow/check_units.py rtl/top/selt_top.sv $(TOP_SOURCES)

top-pins:
	$(PYTHON) flow/check_pins.py $(TOP_LPF) rtl/top/selt_top.sv $(TOP_IODB)

top-pins-selftest: | $(TOP_BUILD)
	sed 's/SITE "D4"/SITE "C4"/; s/SITE "W25"/SITE "W24"/; s/SITE "E13"/SITE "E11"/' $(TOP_LPF) > $(TOP_BUILD)/bad.lpf
	! $(PYTHON) flow/check_pins.py $(TOP_BUILD)/bad.lpf rtl/top/selt_top.sv $(TOP_IODB)
	sed '/LOCATE COMP "led\[3\]"/d' $(TOP_LPF) > $(TOP_BUILD)/missing.lpf
	! $(PYTHON) flow/check_pins.py $(TOP_BUILD)/missing.lpf rtl/top/selt_top.sv $(TOP_IODB)
	sed 's/"core_clk"          54.000/"core_clk"          27.000/' $(TOP_LPF) > $(TOP_BUILD)/slow.lpf
	! $(PYTHON) flow/check_pins.py $(TOP_BUILD)/slow.lpf rtl/top/selt_top.sv $(TOP_IODB)
	sed 's#"X0/Y92/IOLOGICC"#"X0/Y92/IOLOGICA"#' rtl/top/selt_top.sv > $(TOP_BUILD)/bad_bel_top.sv
	! $(PYTHON) flow/check_pins.py $(TOP_LPF) $(TOP_BUILD)/bad_bel_top.sv $(TOP_IODB) > $(TOP_BUILD)/bad_bel.out
	grep "clock lane BEL" $(TOP_BUILD)/bad_bel.out

# The image must refuse silicon mode at elaboration.
top-mode-check: | $(TOP_BUILD)
	printf '%s\n' $(TOP_SOURCES) > $(TOP_BUILD)/mode_sources.f
	! yosys -q -l $(TOP_BUILD)/mode_check.log \
	  -p "read_slang $(TOP_CELLS) flow/iologic_bb.v -f $(TOP_BUILD)/mode_sources.f --top selt_top -G SILICON_MODE=1 --empty-blackboxes" \
	  > /dev/null 2>&1
	grep -q "SILICON_MODE = 0 only" $(TOP_BUILD)/mode_check.log

# Primitives with no model in rtl/sim/ecp5 come in as vendor black boxes.
# The behavioural models themselves are not linted here.
top-lint: top-units | $(TOP_BUILD)
	$(PYTHON) flow/lint_cells.py $(TOP_CELLS) $(TOP_BUILD)/lint_cells.v $(TOP_SIM_MODELS)
	printf '`verilator_config\nlint_off -file "rtl/sim/*"\nlint_off -rule ZERODLY -file "rtl/sim/*"\nlint_off -file "$(TOP_BUILD)/lint_cells.v"\n' \
	  > $(TOP_BUILD)/lint.vlt
	verilator --lint-only --timing --top-module selt_top $(TOP_BUILD)/lint.vlt \
	  $(TOP_SIM_MODELS) $(TOP_BUILD)/lint_cells.v $(TOP_SOURCES)

# The planted sequencers lack their abort test between commands, their
# wait for the engine's writes, the edge test of mem_in_reset, the
# mem_abort input or the reference check before a CALIBRATE. Every build
# runs on three jobs and the planted copies at -O0, to keep the target
# short.
core-test: | $(TOP_BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_core \
	  -Mdir $(TOP_BUILD)/core_test rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv \
	  rtl/lib/generic/selt_ram_sdp.sv rtl/core/selt_regfile.sv rtl/core/selt_sequencer.sv \
	  rtl/core/selt_player.sv tests/core/tb_core.sv -o tb_core > $(TOP_BUILD)/core_test.log 2>&1
	$(TOP_BUILD)/core_test/tb_core | tee $(TOP_BUILD)/core_test.out
	grep -q "tb_core: PASS" $(TOP_BUILD)/core_test.out
	timeout 60 $(TOP_BUILD)/core_test/tb_core +bad=lane_flag > $(TOP_BUILD)/core_test_bad.out 2>&1 || true
	grep -q "^FAIL .*FLAGS.LANE_OVERFLOW" $(TOP_BUILD)/core_test_bad.out && grep -q "tb_core: FAIL" $(TOP_BUILD)/core_test_bad.out \
	  || { echo "core-test: planted lane_flag not caught"; exit 1; }
	@echo "core-test: planted lane_flag caught by FLAGS.LANE_OVERFLOW"
	timeout 60 $(TOP_BUILD)/core_test/tb_core +bad=rx_disabled > $(TOP_BUILD)/core_test_bad_rx.out 2>&1 || true
	grep -q "^FAIL .*read 0x0048 = 0x00000808, expected 0x00000008" $(TOP_BUILD)/core_test_bad_rx.out \
	  || { echo "core-test: planted rx_disabled not caught"; exit 1; }
	@echo "core-test: planted rx_disabled caught by SEQ_ERROR"
	timeout 60 $(TOP_BUILD)/core_test/tb_core +bad=abort_timing > $(TOP_BUILD)/core_test_bad_abort.out 2>&1 || true
	grep -q "^FAIL .*abort 1 cycle after the STORE_MEAS done: ABORT reached the sequencer 2 cycles" $(TOP_BUILD)/core_test_bad_abort.out && \
	  grep -q "tb_core: FAIL" $(TOP_BUILD)/core_test_bad_abort.out \
	  || { echo "core-test: planted abort_timing not caught"; exit 1; }
	@echo "core-test: planted abort_timing caught by the abort sweep"
	mkdir -p $(TOP_BUILD)/core_planted
	sed "s/if (!cmd_valid && (aborting || abort_request)) begin/if (1'b0) begin/" rtl/core/selt_sequencer.sv \
	  > $(TOP_BUILD)/core_planted/selt_sequencer.sv
	if cmp -s rtl/core/selt_sequencer.sv $(TOP_BUILD)/core_planted/selt_sequencer.sv; then \
	  echo "core-test: abort test between commands not found in the sequencer"; exit 1; fi
	verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_core -Mdir $(TOP_BUILD)/core_planted/obj rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv \
	  rtl/lib/generic/selt_ram_sdp.sv rtl/core/selt_regfile.sv $(TOP_BUILD)/core_planted/selt_sequencer.sv \
	  rtl/core/selt_player.sv tests/core/tb_core.sv -o tb_core > $(TOP_BUILD)/core_planted/build.log 2>&1
	timeout 60 $(TOP_BUILD)/core_planted/obj/tb_core > $(TOP_BUILD)/core_planted/run.out 2>&1 || true
	grep -q "^FAIL .*abort [0-9] cycles\? after the STORE_MEAS done: commands .* CALIBRATE(5), expected" $(TOP_BUILD)/core_planted/run.out && \
	  grep -q "^FAIL .*abort [0-9] cycles\? after the STORE_MEAS done: port 5 FLAGS" $(TOP_BUILD)/core_planted/run.out && \
	  grep -q "tb_core: FAIL" $(TOP_BUILD)/core_planted/run.out \
	  || { echo "core-test: sequencer without its abort test between commands not caught"; exit 1; }
	@echo "core-test: sequencer without its abort test between commands caught by the abort sweep"
	mkdir -p $(TOP_BUILD)/core_planted_writes
	test "$$(grep -c "if (mem_writes_idle) begin" rtl/core/selt_sequencer.sv)" = 1 && \
	  test "$$(grep -c " && command_ended && writes_drained && mem_writes_idle;" rtl/core/selt_sequencer.sv)" = 1 \
	  || { echo "core-test: waits for the engine's writes not found once each in the sequencer"; exit 1; }
	sed "s/if (mem_writes_idle) begin/if (1'b1) begin/; s/ && command_ended && writes_drained && mem_writes_idle;/ \&\& command_ended;/" \
	  rtl/core/selt_sequencer.sv > $(TOP_BUILD)/core_planted_writes/selt_sequencer.sv
	verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_core -Mdir $(TOP_BUILD)/core_planted_writes/obj rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv \
	  rtl/lib/generic/selt_ram_sdp.sv rtl/core/selt_regfile.sv $(TOP_BUILD)/core_planted_writes/selt_sequencer.sv \
	  rtl/core/selt_player.sv tests/core/tb_core.sv -o tb_core > $(TOP_BUILD)/core_planted_writes/build.log 2>&1
	timeout 60 $(TOP_BUILD)/core_planted_writes/obj/tb_core > $(TOP_BUILD)/core_planted_writes/run.out 2>&1 || true
	for run in "measurement" "noise run" "reference store" "ABORT after the last done" "ABORT during STORE_MEAS"; do \
	  grep -q "^FAIL .*writes in flight, $$run: run reported done or idle" $(TOP_BUILD)/core_planted_writes/run.out || \
	    { echo "core-test: sequencer without its wait for the writes not caught in the $$run case"; exit 1; }; \
	done
	grep -q "^FAIL .*writes in flight, measurement: SEQ_STATUS" $(TOP_BUILD)/core_planted_writes/run.out && \
	  grep -q "tb_core: FAIL" $(TOP_BUILD)/core_planted_writes/run.out \
	  || { echo "core-test: sequencer without its wait for the writes not caught"; exit 1; }
	@echo "core-test: sequencer without its wait for the writes caught by the writes in flight cases"
	mkdir -p $(TOP_BUILD)/core_planted_level $(TOP_BUILD)/core_planted_abort $(TOP_BUILD)/core_planted_recheck
	test "$$(grep -c "assign memory_met  = (mem_in_reset && !mem_in_reset_last) || mem_abort;" rtl/core/selt_sequencer.sv)" = 1 && \
	  test "$$(grep -c " && !missing_ref\[port\]) begin" rtl/core/selt_sequencer.sv)" = 1 \
	  || { echo "core-test: memory reset rules not found once each in the sequencer"; exit 1; }
	sed "s/assign memory_met  = (mem_in_reset && !mem_in_reset_last) || mem_abort;/assign memory_met  = mem_in_reset || mem_abort;/" \
	  rtl/core/selt_sequencer.sv > $(TOP_BUILD)/core_planted_level/selt_sequencer.sv
	sed "s/assign memory_met  = (mem_in_reset && !mem_in_reset_last) || mem_abort;/assign memory_met  = mem_in_reset \&\& !mem_in_reset_last;/" \
	  rtl/core/selt_sequencer.sv > $(TOP_BUILD)/core_planted_abort/selt_sequencer.sv
	sed "s/ && !missing_ref\[port\]) begin/) begin/" rtl/core/selt_sequencer.sv > $(TOP_BUILD)/core_planted_recheck/selt_sequencer.sv
	set -e; for planted in level abort recheck; do \
	  verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_core -Mdir $(TOP_BUILD)/core_planted_$$planted/obj rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv \
	    rtl/lib/generic/selt_ram_sdp.sv rtl/core/selt_regfile.sv $(TOP_BUILD)/core_planted_$$planted/selt_sequencer.sv \
	    rtl/core/selt_player.sv tests/core/tb_core.sv -o tb_core > $(TOP_BUILD)/core_planted_$$planted/build.log 2>&1; \
	  timeout 60 $(TOP_BUILD)/core_planted_$$planted/obj/tb_core > $(TOP_BUILD)/core_planted_$$planted/run.out 2>&1 || true; \
	  grep -q "tb_core: FAIL" $(TOP_BUILD)/core_planted_$$planted/run.out \
	    || { echo "core-test: planted sequencer $$planted not caught"; exit 1; }; \
	done
	grep -q "^FAIL .*STORE_NOISE offered in a memory reset: port 0 FLAGS" $(TOP_BUILD)/core_planted_level/run.out && \
	  grep -q "^FAIL .*STORE_REF offered in a memory reset: REF_LOAD" $(TOP_BUILD)/core_planted_level/run.out \
	  || { echo "core-test: sequencer failing commands offered in a memory reset not caught"; exit 1; }
	@echo "core-test: sequencer failing commands offered in a memory reset caught"
	grep -q "^FAIL .*transfer lost after the STORE_NOISE done: port 0 FLAGS" $(TOP_BUILD)/core_planted_abort/run.out \
	  || { echo "core-test: sequencer without mem_abort not caught"; exit 1; }
	@echo "core-test: sequencer without mem_abort caught by the lost STORE_NOISE transfer"
	grep -q "^FAIL .*memory reset while averaging: commands .* CALIBRATE(0)" $(TOP_BUILD)/core_planted_recheck/run.out && \
	  grep -q "^FAIL .*memory reset while averaging: port 1 FLAGS" $(TOP_BUILD)/core_planted_recheck/run.out \
	  || { echo "core-test: sequencer without the reference check before CALIBRATE not caught"; exit 1; }
	@echo "core-test: sequencer without the reference check before CALIBRATE caught by the memory reset while averaging"

# Host symbol writes against TX copy refills, with four planted errors
# that must each fail the bench.
PLAYER_PLANTED := bad_symbol bad_address bad_passes bad_hold

player-test: | $(TOP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_player \
	  -Mdir $(TOP_BUILD)/player_test rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv \
	  rtl/lib/generic/selt_ram_sdp.sv rtl/core/selt_player.sv rtl/link/selt_link_control.sv \
	  tests/core/tb_player.sv -o tb_player > $(TOP_BUILD)/player_test.log 2>&1
	timeout 120 $(TOP_BUILD)/player_test/tb_player > $(TOP_BUILD)/player_test.out 2>&1 || true
	grep -v '^-' $(TOP_BUILD)/player_test.out
	grep -q '^[0-9]* passed, 0 failed$$' $(TOP_BUILD)/player_test.out
	set -e; for planted in $(PLAYER_PLANTED); do \
	  timeout 120 $(TOP_BUILD)/player_test/tb_player +$$planted > $(TOP_BUILD)/player_$$planted.out 2>&1 || true; \
	  grep 'passed,' $(TOP_BUILD)/player_$$planted.out | sed "s/^/$$planted: /"; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(TOP_BUILD)/player_$$planted.out; \
	done

LINT_TARGETS += top-lint
TEST_TARGETS += core-test player-test top-pins top-pins-selftest top-mode-check synth pack-check

# The cut of a routed seed must pass the timing check against the crossing
# table kept with it, and each planted fault must fail it with its own
# message.
TIMING_CASE := tests/cases/timing/seed7

.PHONY: timing-selftest
timing-selftest: | $(TOP_BUILD)
	$(PYTHON) flow/check_timing.py $(TIMING_CASE) --spec $(TIMING_CASE)/crossings.rst > $(TOP_BUILD)/timing_case.out || \
	  { cat $(TOP_BUILD)/timing_case.out; exit 1; }
	faults=$$($(PYTHON) scripts/timing_fixture.py faults) && test -n "$$faults" && \
	for fault in $$faults; do \
	  folder=$(TOP_BUILD)/timing_$$fault; \
	  $(PYTHON) scripts/timing_fixture.py plant $(TIMING_CASE) $$fault $$folder || exit 1; \
	  if $(PYTHON) flow/check_timing.py $$folder --spec $$folder/crossings.rst > $$folder/check.out; then \
	    echo "$$fault: passed"; exit 1; fi; \
	  grep '^check_timing: ' $$folder/check.out | grep -F -f $$folder/expected > $$folder/found || \
	    { echo "$$fault: failed for another reason"; cat $$folder/check.out; exit 1; }; \
	  echo "$$fault: $$(head -1 $$folder/found)"; \
	done

TEST_TARGETS += timing-selftest

# The I/O register check must pass on the fixture with its pads fed from
# I/O logic cells, and fail on the fabric variants, on a missing port, on a
# netlist without pads and on a cut-off file.
IO_REGISTERS_CASE  := tests/cases/io_registers
IO_REGISTERS_BUILD := $(TOP_BUILD)/io_registers
IO_REGISTERS_CHECK := $(PYTHON) flow/check_io_registers.py
IO_REGISTERS_PORTS := dq command_pin

.PHONY: io-registers-selftest
io-registers-selftest: | $(TOP_BUILD)
	mkdir -p $(IO_REGISTERS_BUILD)
	set -e; for variant in "registered 1 1" "fabric_enable 1 0" "fabric_output 0 1"; do \
	  set -- $$variant; \
	  yosys -q -l $(IO_REGISTERS_BUILD)/$$1-synth.log -p "read_verilog $(IO_REGISTERS_CASE)/io_registers.v; \
	    chparam -set OUTPUT_REGISTER $$2 -set ENABLE_REGISTER $$3 io_registers; \
	    synth_ecp5 -top io_registers -json $(IO_REGISTERS_BUILD)/$$1.json" > /dev/null 2>&1 \
	    || { echo "io-registers-selftest: synthesis of $$1 failed"; exit 1; }; \
	  nextpnr-ecp5 $(TOP_DEVICE) --json $(IO_REGISTERS_BUILD)/$$1.json --lpf $(IO_REGISTERS_CASE)/io_registers.lpf \
	    --pack-only --write $(IO_REGISTERS_BUILD)/$$1-packed.json --log $(IO_REGISTERS_BUILD)/$$1-pack.log > /dev/null 2>&1 \
	    || { echo "io-registers-selftest: packing of $$1 failed"; exit 1; }; \
	done
	$(IO_REGISTERS_CHECK) $(IO_REGISTERS_BUILD)/registered-packed.json $(IO_REGISTERS_PORTS)
	! $(IO_REGISTERS_CHECK) $(IO_REGISTERS_BUILD)/fabric_enable-packed.json $(IO_REGISTERS_PORTS) \
	  > $(IO_REGISTERS_BUILD)/fabric_enable.out
	grep "FAIL dq\[0\] .*: T through fabric routing from TRELLIS_COMB .* after TRELLIS_FF" $(IO_REGISTERS_BUILD)/fabric_enable.out
	grep "FAIL dq\[1\] .*: T through fabric routing from TRELLIS_COMB .* after TRELLIS_FF" $(IO_REGISTERS_BUILD)/fabric_enable.out
	grep "3 pins (2 tristated), 1 passed, 2 failed" $(IO_REGISTERS_BUILD)/fabric_enable.out
	! $(IO_REGISTERS_CHECK) $(IO_REGISTERS_BUILD)/fabric_output-packed.json $(IO_REGISTERS_PORTS) \
	  > $(IO_REGISTERS_BUILD)/fabric_output.out
	grep "FAIL command_pin .*: I through fabric routing from TRELLIS_FF" $(IO_REGISTERS_BUILD)/fabric_output.out
	grep "3 pins (2 tristated), 2 passed, 1 failed" $(IO_REGISTERS_BUILD)/fabric_output.out
	! $(IO_REGISTERS_CHECK) $(IO_REGISTERS_BUILD)/registered-packed.json dq sdram_dq > $(IO_REGISTERS_BUILD)/missing.out
	grep "no port matches 'sdram_dq'" $(IO_REGISTERS_BUILD)/missing.out
	sed 's/"type": "TRELLIS_IO"/"type": "TRELLIS_PIO"/' $(IO_REGISTERS_BUILD)/registered-packed.json \
	  > $(IO_REGISTERS_BUILD)/no_pads.json
	! $(IO_REGISTERS_CHECK) $(IO_REGISTERS_BUILD)/no_pads.json $(IO_REGISTERS_PORTS) > $(IO_REGISTERS_BUILD)/no_pads.out
	grep "FAIL dq\[0\]: 0 TRELLIS_IO pads" $(IO_REGISTERS_BUILD)/no_pads.out
	head -c 4000 $(IO_REGISTERS_BUILD)/registered-packed.json > $(IO_REGISTERS_BUILD)/cut.json
	! $(IO_REGISTERS_CHECK) $(IO_REGISTERS_BUILD)/cut.json $(IO_REGISTERS_PORTS) > $(IO_REGISTERS_BUILD)/cut.out
	grep "cannot parse" $(IO_REGISTERS_BUILD)/cut.out

TEST_TARGETS += io-registers-selftest

# Outside CI. nextpnr's hold report on a clock delayed through eight LUT4,
# with the safe path back to the early clock (1) and without it (0), and
# the clock delay that it takes for registers on one global net.
HOLD_DEMO := tests/cases/timing/hold_demo

.PHONY: timing-demo
timing-demo: | $(TOP_BUILD)
	set -e; for reverse in 1 0; do \
	  yosys -q -l $(TOP_BUILD)/hold_demo_$$reverse-synth.log -p "read_verilog $(HOLD_DEMO).v; \
	    chparam -set REVERSE $$reverse hold_demo; synth_ecp5 -top hold_demo -json $(TOP_BUILD)/hold_demo_$$reverse.json"; \
	  status=0; timeout 300 nextpnr-ecp5 $(TOP_DEVICE) --json $(TOP_BUILD)/hold_demo_$$reverse.json \
	    --lpf $(HOLD_DEMO).lpf --seed 1 --post-route tests/cases/timing/clock_arrival.py \
	    --log $(TOP_BUILD)/hold_demo_$$reverse.log > $(TOP_BUILD)/hold_demo_$$reverse.out 2>&1 || status=$$?; \
	  echo "REVERSE=$$reverse: nextpnr exit status $$status"; \
	  grep -E 'Hold/min|Clock to clock delay|clock arrival' $(TOP_BUILD)/hold_demo_$$reverse.out | sort -u; \
	done
	grep -q "Hold/min time violation for path 'posedge chain\[8\]' -> 'posedge chain\[0\]'" $(TOP_BUILD)/hold_demo_1.log
	! grep -q "Hold/min" $(TOP_BUILD)/hold_demo_0.log
	grep -q "Clock to clock delay posedge chain\[0\] -> posedge chain\[8\]: 1.66 ns" $(TOP_BUILD)/hold_demo_0.log
	grep -E -q "clock arrival far_launch .* reported 0.000 ns" $(TOP_BUILD)/hold_demo_0.out
	grep -E -q "clock arrival far_capture .* reported 0.000 ns" $(TOP_BUILD)/hold_demo_0.out

# ==================================================================
# Synthesis
# ==================================================================
synth: top-units | $(TOP_BUILD)
	printf '%s\n' $(TOP_SOURCES) > $(TOP_BUILD)/sources.f
	/usr/bin/time -f "synth wall %e s, peak %M KiB" -o $(TOP_BUILD)/synth_time.txt \
	  env TOP_BUILD=$(TOP_BUILD) \
	  yosys -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl
	cat $(TOP_BUILD)/synth_time.txt

# ==================================================================
# Place and route
# ==================================================================
pack-check: synth
	/usr/bin/time -f "pack wall %e s, peak %M KiB" -o $(TOP_BUILD)/pack_time.txt \
	  nextpnr-ecp5 $(TOP_DEVICE) --json $(TOP_BUILD)/selt_top.json --lpf $(TOP_LPF) \
	  --pack-only --write $(TOP_BUILD)/packed.json --log $(TOP_BUILD)/pack.log
	cat $(TOP_BUILD)/pack_time.txt
	$(PYTHON) flow/check_io_registers.py $(TOP_BUILD)/packed.json

pnr: synth
	flow/pnr.sh $(TOP_BUILD) $(TOP_SEED)
	$(PYTHON) flow/placement_png.py $(TOP_BUILD)/seed$(TOP_SEED)/routed.json $(TOP_BUILD)/seed$(TOP_SEED)/placement.png
	$(PYTHON) flow/check_timing.py $(TOP_BUILD)/seed$(TOP_SEED)

pnr-seeds: synth
	for seed in $(TOP_SEED) $(TOP_SEEDS); do flow/pnr.sh $(TOP_BUILD) $$seed & done; wait
	$(PYTHON) flow/placement_png.py $(TOP_BUILD)/seed$(TOP_SEED)/routed.json $(TOP_BUILD)/seed$(TOP_SEED)/placement.png
	status=0; for seed in $(TOP_SEED) $(TOP_SEEDS); do \
	  echo "seed $$seed:"; $(PYTHON) flow/check_timing.py $(TOP_BUILD)/seed$$seed || status=1; \
	done; exit $$status

bitstream: pnr
	ecppack --compress $(TOP_BUILD)/seed$(TOP_SEED)/selt_top.config $(TOP_BUILD)/selt_top.bit

clock-monitor-test: | $(TOP_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_clock_monitor \
	  -Mdir $(TOP_BUILD)/clock_monitor rtl/lib/selt_sync.sv rtl/core/selt_clock_monitor.sv \
	  tests/core/tb_clock_monitor.sv -o tb_clock_monitor > $(TOP_BUILD)/clock_monitor.log 2>&1
	$(TOP_BUILD)/clock_monitor/tb_clock_monitor | tee $(TOP_BUILD)/clock_monitor.out
	grep -q "^[0-9]* passed, 0 failed$$" $(TOP_BUILD)/clock_monitor.out

TEST_TARGETS += clock-monitor-test

# ==================================================================
# Top-level bench, noise mode
# ==================================================================
# The noise expectations sit beside the engine case's vectors. The bench
# targets themselves are in bench.mk.
.PHONY: top-noise-vectors top-noise-vectors-full top-noise-full top-noise-selftest top-noise-full-selftest

top-noise-vectors: engine-vectors
	$(PYTHON) tests/top/top_expect.py --vectors $(ENGINE_BUILD)/short

top-noise-vectors-full: engine-vectors-full
	$(PYTHON) tests/top/top_expect.py --vectors $(ENGINE_BUILD)/full

top-smoke top-selftest: top-noise-vectors
top-full: top-noise-vectors-full
$(TOPBENCH_SIM): tests/top/top_noise.svh

# The full form's noise, reset and link diagnostics cases alone, on the
# short vectors.
top-noise-full: top-noise-vectors $(TOPBENCH_SIM)
	timeout 7200 $(TOPBENCH_SIM) +vectors=$(ENGINE_BUILD)/short $(TOPBENCH_PLL) +noise_full \
	  > $(ENGINE_BUILD)/short/top_noise_full.log 2>&1; \
	grep -v '^-\|^\[\|^%' $(ENGINE_BUILD)/short/top_noise_full.log | tail -3 | sed 's/^/top: /'; \
	grep -Eq $(BENCH_PASS) $(ENGINE_BUILD)/short/top_noise_full.log

# Each planted error must fail its own check.
TOP_NOISE_PLANTED       := 'receive-disabled port 3 alone: SEQ_ERROR' 'noise run: port 5 noise record' \
                           'noise run, port 3: port 3 FLAGS' 'noise run: port 0 quiet windows' \
                           'noise run: port 3 measurement slot kept' 'noise run: port 10 averaged' \
                           'short form: .* captured within'
TOP_NOISE_FULL_PLANTED  := 'noise run on every port: front end 2 sent' 'noise run aborted in its stores: records' \
                           'measurement on a noise reference: port 6 FLAGS' 'link reset of front end 2: LINK_STATUS2 read' \
                           'Ethernet reset: request starts' 'memory reset: block read taken' \
                           'clock stopped on front end 0: LINK_LOSS_CAUSE' 'full form: .* captured within'

top-noise-planted = \
	timeout $(3) $(TOPBENCH_SIM) +vectors=$(ENGINE_BUILD)/short $(TOPBENCH_PLL) +plant_noise $(2) > $(1) 2>&1 || true; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1); \
	status=0; for what in $(4); do \
	  if grep -q "^FAIL.*$$what" $(1); then echo "planted error caught: $$what"; \
	  else echo "planted error missed: $$what"; status=1; fi; \
	done; exit $$status

top-noise-selftest: top-noise-vectors $(TOPBENCH_SIM)
	$(call top-noise-planted,$(ENGINE_BUILD)/short/top_noise_bad.log,,1800,$(TOP_NOISE_PLANTED))

top-noise-full-selftest: top-noise-vectors $(TOPBENCH_SIM)
	$(call top-noise-planted,$(ENGINE_BUILD)/short/top_noise_full_bad.log,+noise_full,7200,$(TOP_NOISE_FULL_PLANTED))
