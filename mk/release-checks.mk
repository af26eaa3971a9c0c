# ------------------------------------------------------------------
# release-checks.mk - line coverage, four-state and gate-level runs
# ------------------------------------------------------------------
.PHONY: coverage coverage-vectors coverage-builds coverage-runs four-state four-state-selftest \
        gate-netlist gate-smoke

# ==================================================================
# Line coverage
# ==================================================================
# Every bench is built again with line coverage into its own folder and
# runs on its own copy of the vectors. Builds go two at a time and runs
# three at a time. A bench that does not build or a run that fails stops
# none of the others, and the table script fails the target for it.
COVERAGE_BUILD   := $(BUILD)/coverage
COVERAGE_VECTORS := $(COVERAGE_BUILD)/vectors
COVERAGE_SIM     := verilator --binary --timing --coverage-line -j 1 -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-MULTIDRIVEN
COVERAGE_MINIMUM := 90
COVERAGE_JOBS    ?= 3
COVERAGE_PASS    := ^[0-9]+ passed, 0 failed$$

# benches: top module, options and sources, as each unit builds them
cov_lane_fft_top         := fft_tb
cov_lane_fft_options     := --timescale 1ns/1ps
cov_lane_fft_sources      = $(LANE_GENERIC) $(LANE_RTL) tests/lane/fft_tb.sv
cov_lane_lane_top        := lane_tb
cov_lane_lane_options    := --timescale 1ns/1ps
cov_lane_lane_sources     = $(LANE_GENERIC) $(LANE_RTL) tests/lane/lane_tb.sv
cov_lane_noise_top       := lane_noise_tb
cov_lane_noise_options   := --timescale 1ns/1ps
cov_lane_noise_sources    = $(LANE_GENERIC) $(LANE_RTL) tests/lane/lane_noise_tb.sv

cov_link_relock_top      := selt_link_relock_tb
cov_link_settings_top    := selt_link_settings_tb
cov_link_bridge_top      := selt_bridge_tb
cov_link_relock_sources   = $(LINK_BENCH_SOURCES) tests/link/selt_link_relock_tb.sv
cov_link_settings_sources = $(LINK_BENCH_SOURCES) tests/link/selt_link_settings_tb.sv
cov_link_bridge_sources   = $(LINK_BENCH_SOURCES) tests/link/selt_bridge_tb.sv
cov_link_relock_options  := --timescale 1ps/1ps -Itests/link
cov_link_settings_options:= --timescale 1ps/1ps -Itests/link
cov_link_bridge_options  := --timescale 1ps/1ps -Itests/link

COVERAGE_DSP := $(addprefix dsp_,$(subst :,_,$(DSP_BENCHES)))

$(foreach entry,$(DSP_BENCHES), \
  $(eval cov_dsp_$(subst :,_,$(entry))_top     := tb_$(word 1,$(subst :, ,$(entry)))) \
  $(eval cov_dsp_$(subst :,_,$(entry))_options := --timescale 1ns/1ps) \
  $(eval cov_dsp_$(subst :,_,$(entry))_sources  = $$(DSP_$(if $(filter %:fpga,$(entry)),FPGA,GENERIC)) $$(DSP_RTL) \
                                              tests/dsp/tb_$(word 1,$(subst :, ,$(entry))).sv))

cov_fifo16_top           := tb_fifo_async
cov_fifo16_options       := -GDEPTH=16 -GROUNDS=600
cov_fifo16_sources        = tests/mem/tb_fifo_async.sv $(MEM_LIB)
cov_fifo512_top          := tb_fifo_async
cov_fifo512_options      := -GDEPTH=512 -GROUNDS=300
cov_fifo512_sources       = tests/mem/tb_fifo_async.sv $(MEM_LIB)
cov_sdram_ctrl_top       := tb_sdram_ctrl
cov_sdram_ctrl_sources    = tests/mem/tb_sdram_ctrl.sv $(MEM_MODEL) $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL)
cov_sdram_generic_top    := tb_sdram_ctrl
cov_sdram_generic_options:= -GECP5_CELLS=0
cov_sdram_generic_sources = tests/mem/tb_sdram_ctrl.sv $(MEM_MODEL) $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL)
cov_mem_system_top       := tb_mem_system
cov_mem_system_sources    = tests/mem/tb_mem_system.sv $(MEM_MODEL) $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL)

cov_eth_top              := eth_tb
cov_eth_options          := --timescale 1ns/1ps
cov_eth_sources           = $(ETH_GENERIC) $(ETH_ECP5) $(ETH_RTL) $(ETH_BENCH)

cov_core_top             := tb_core
cov_core_sources         := rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv rtl/lib/generic/selt_ram_sdp.sv \
                            rtl/core/selt_regfile.sv rtl/core/selt_sequencer.sv rtl/core/selt_player.sv \
                            tests/core/tb_core.sv
cov_clock_monitor_top    := tb_clock_monitor
cov_clock_monitor_sources:= rtl/lib/selt_sync.sv rtl/core/selt_clock_monitor.sv tests/core/tb_clock_monitor.sv

cov_trace_top            := tb_trace
cov_trace_sources         = $(TRACE_TEST_RTL) $(TRACE_TEST_BENCH)

cov_engine_top           := engine_tb
cov_engine_options       := --timescale 1ps/1ps -Itests/engine
cov_engine_sources        = $(ENGINE_RTL) $(ENGINE_BENCH)

cov_top_top              := top_tb
cov_top_options          := --timescale 1ps/1ps -Itests/top
cov_top_sources           = $(TOPBENCH_MODELS) $(TOPBENCH_RTL) $(TOPBENCH_BENCH)

COVERAGE_BENCHES := lane_fft lane_lane lane_noise link_relock link_settings link_bridge $(COVERAGE_DSP) fifo16 fifo512 \
                    sdram_ctrl sdram_generic mem_system eth core clock_monitor trace engine top

# runs: bench, arguments and closing line, the line defaulting to the
# usual count; the two long runs are listed first
run_top_smoke_bench         := top
run_top_smoke_arguments      = +vectors=$(COVERAGE_VECTORS)/engine $(TOPBENCH_PLL)
run_engine_prototype_bench  := engine
run_engine_prototype_arguments = +vectors=$(COVERAGE_VECTORS)/engine +cases=main \
                                 +dump=$(COVERAGE_BUILD)/runs/prototype_r.hex
run_engine_silicon_bench    := engine
run_engine_silicon_arguments = +vectors=$(COVERAGE_VECTORS)/engine +cases=main \
                               +dump=$(COVERAGE_BUILD)/runs/silicon_r.hex +silicon

run_lane_fft_bench          := lane_fft
run_lane_fft_arguments       = +cases=$(COVERAGE_VECTORS)/lane
run_lane_fft_pass           := ^fft: [0-9]+ passed, 0 failed$$
run_lane_lane_bench         := lane_lane
run_lane_lane_arguments      = +cases=$(COVERAGE_VECTORS)/lane
run_lane_lane_pass          := ^lane: [0-9]+ passed, 0 failed$$
run_lane_noise_bench        := lane_noise
run_lane_noise_arguments     = +cases=$(COVERAGE_VECTORS)/lane_noise

run_link_relock_bench       := link_relock
run_link_relock_arguments    = $(LINK_PLL) +runs=50 +limit_us=15000
run_link_relock_held_bench  := link_relock
run_link_relock_held_arguments = $(LINK_PLL) +runs=6 +ecp5_pll_lock_holds
run_link_settings_bench     := link_settings
run_link_settings_arguments  = $(LINK_PLL)
run_link_bridge_bench       := link_bridge
run_link_bridge_arguments    = $(LINK_PLL)

$(foreach bench,$(COVERAGE_DSP), \
  $(eval run_$(bench)_bench := $(bench)) \
  $(eval run_$(bench)_arguments = +vectors=$$(COVERAGE_VECTORS)/dsp))

$(foreach seed,1 2 3,$(eval run_fifo16_$(seed)_bench := fifo16)$(eval run_fifo16_$(seed)_arguments := +seed=$(seed)))
$(foreach seed,1 2,$(eval run_fifo512_$(seed)_bench := fifo512)$(eval run_fifo512_$(seed)_arguments := +seed=$(seed)))
$(foreach seed,1 2,$(eval run_sdram_ctrl_$(seed)_bench := sdram_ctrl)$(eval run_sdram_ctrl_$(seed)_arguments := +seed=$(seed)))
run_sdram_generic_bench     := sdram_generic
run_sdram_generic_arguments  = +seed=1
run_mem_system_1_bench      := mem_system
run_mem_system_1_arguments  := +seed=1

run_eth_bench               := eth
run_core_bench              := core
run_core_pass               := tb_core: PASS
run_clock_monitor_bench     := clock_monitor
run_trace_bench             := trace

COVERAGE_RUNS := top_smoke engine_prototype engine_silicon lane_fft lane_lane lane_noise link_relock link_relock_held \
                 link_settings link_bridge $(COVERAGE_DSP) fifo16_1 fifo16_2 fifo16_3 fifo512_1 fifo512_2 \
                 sdram_ctrl_1 sdram_ctrl_2 sdram_generic mem_system_1 eth core clock_monitor trace

define coverage-build-rule
coverage-build-$(1):
	mkdir -p $(COVERAGE_BUILD)/$(1)
	$$(COVERAGE_SIM) --top-module $$(cov_$(1)_top) $$(cov_$(1)_options) -Mdir $(COVERAGE_BUILD)/$(1)/obj -o tb \
	  $$(cov_$(1)_sources) > $(COVERAGE_BUILD)/$(1)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(COVERAGE_BUILD)/$(1)/build.log; echo "coverage: bench $(1) does not build"; exit 1; }
endef

# A run records its bench and closing line next to its log for the
# table script.
define coverage-run-rule
coverage-run-$(1):
	mkdir -p $(COVERAGE_BUILD)/runs
	printf '%s\n' '$$(or $$(run_$(1)_pass),$$(COVERAGE_PASS))' > $(COVERAGE_BUILD)/runs/$(1).pass
	timeout 3600 $(COVERAGE_BUILD)/$$(run_$(1)_bench)/obj/tb $$(run_$(1)_arguments) \
	  +verilator+coverage+file+$(COVERAGE_BUILD)/runs/$(1).dat > $(COVERAGE_BUILD)/runs/$(1).log 2>&1 || true
endef

$(foreach bench,$(COVERAGE_BENCHES),$(eval $(call coverage-build-rule,$(bench))))
$(foreach run,$(COVERAGE_RUNS),$(eval $(call coverage-run-rule,$(run))))

coverage-vectors:
	$(PYTHON) tests/lane/lane_vectors.py --out $(COVERAGE_VECTORS)/lane --corrupt > /dev/null
	$(PYTHON) tests/dsp/dsp_vectors.py --out $(COVERAGE_VECTORS)/dsp > /dev/null
	$(call lane-noise-vectors,$(COVERAGE_VECTORS)/lane_noise,--short)
	$(call dsp-power-vectors,$(COVERAGE_VECTORS)/dsp/model,--short)
	$(PYTHON) tests/engine/engine_expect.py --out $(COVERAGE_VECTORS)/engine --short > /dev/null
	$(PYTHON) tests/top/top_expect.py --vectors $(COVERAGE_VECTORS)/engine > /dev/null

coverage-builds: $(addprefix coverage-build-,$(COVERAGE_BENCHES))

coverage-runs: $(addprefix coverage-run-,$(COVERAGE_RUNS))

coverage:
	rm -rf $(COVERAGE_BUILD)/runs $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/merged.info
	$(MAKE) --no-print-directory coverage-vectors
	$(MAKE) --no-print-directory -k -j 2 coverage-builds || echo "coverage: a bench does not build"
	$(MAKE) --no-print-directory -k -j $(COVERAGE_JOBS) coverage-runs
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/runs/*.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	printf '%s\n' $(TOP_SOURCES) $(sort $(wildcard rtl/lib/generic/*.sv)) > $(COVERAGE_BUILD)/rtl_files.txt
	$(PYTHON) scripts/coverage_table.py --info $(COVERAGE_BUILD)/merged.info --files $(COVERAGE_BUILD)/rtl_files.txt \
	  --runs $(COVERAGE_RUNS:%=$(COVERAGE_BUILD)/runs/%) --minimum $(COVERAGE_MINIMUM) \
	  --out $(COVERAGE_BUILD)/coverage.txt

# ==================================================================
# Four-state run of the top level in Icarus
# ==================================================================
# Icarus reads copies of the sources with the few rewrites it needs, all
# listed in the script. The control outputs are checked from the button
# release to the end of the run.
FOUR_STATE_BUILD   := $(BUILD)/four-state
FOUR_STATE_RUN     := +ecp5_pll_lock_ps=1000000 +run_us=200 +check_from_us=0
FOUR_STATE_SOURCES  = $(TOPBENCH_MODELS) $(TOP_SOURCES)

# build a four-state simulation: folder, extra script options
four-state-build = \
	mkdir -p $(1) && printf '+timescale+1ps/1ps\n' > $(1)/timescale.f && \
	$(PYTHON) tests/four_state/icarus_sources.py --out $(1)/src --list $(1)/sources.f $(2) $(FOUR_STATE_SOURCES) && \
	{ iverilog -g2012 -c $(1)/timescale.f -s four_state_tb -o $(1)/four_state.vvp $$(cat $(1)/sources.f) \
	    tests/four_state/four_state_tb.sv > $(1)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(1)/iverilog.log | head -20; echo "four-state: Icarus build failed"; exit 1; }; }

four-state:
	$(call four-state-build,$(FOUR_STATE_BUILD))
	timeout 1800 vvp -n $(FOUR_STATE_BUILD)/four_state.vvp $(FOUR_STATE_RUN) > $(FOUR_STATE_BUILD)/run.log 2>&1 || true
	grep -E '^(FAIL|four-state run)' $(FOUR_STATE_BUILD)/run.log | head -20
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FOUR_STATE_BUILD)/run.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FOUR_STATE_BUILD)/run.log

# An unknown forced onto SDRAM CKE and a missing heartbeat reset must each
# fail the check.
four-state-selftest: four-state
	timeout 1800 vvp -n $(FOUR_STATE_BUILD)/four_state.vvp $(FOUR_STATE_RUN) +bad_pin=sdram_cke \
	  > $(FOUR_STATE_BUILD)/bad_pin.log 2>&1 || true
	grep -q '^FAIL.*unknown on.* sdram_cke' $(FOUR_STATE_BUILD)/bad_pin.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FOUR_STATE_BUILD)/bad_pin.log
	@echo "four-state: unknown on sdram_cke caught"
	$(call four-state-build,$(FOUR_STATE_BUILD)/plant,--plant heartbeat-reset)
	timeout 1800 vvp -n $(FOUR_STATE_BUILD)/plant/four_state.vvp $(FOUR_STATE_RUN) > $(FOUR_STATE_BUILD)/plant/run.log 2>&1 || true
	grep -q '^FAIL.*unknown on led' $(FOUR_STATE_BUILD)/plant/run.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FOUR_STATE_BUILD)/plant/run.log
	@echo "four-state: missing heartbeat reset caught"

# ==================================================================
# Gate-level smoke test
# ==================================================================
# The netlist is the CI synthesis script's own output, run again into
# this folder and written out as Verilog. Fabric cells take the models
# of the yosys share folder. Yosys ships DP16KD and MULT18X18D as black
# boxes only, so those two come from tests/gate/gate_cells.sv, and the
# I/O, clock and delay cells from the top bench's own models.
.PHONY: gate-smoke-quick gate-smoke-selftest gate-smoke-selftest-quick dp16kd-check dp16kd-selftest dp16kd-configs

GATE_BUILD    := $(BUILD)/gate
GATE_SHARE     = $(shell yosys-config --datdir)
GATE_RTL      := $(filter-out %_tb.sv %/tb_%.sv,$(foreach pattern,$(shell cat rtl/top/selt_top.f),$(wildcard $(pattern))))
GATE_CELLS     = $(GATE_SHARE)/simcells.v $(GATE_SHARE)/ecp5/common_sim.vh $(GATE_SHARE)/ecp5/ccu2c_sim.vh \
                 tests/gate/gate_cells.sv $(if $(wildcard rtl/sim/ecp5/IOLOGIC.sv),tests/gate/gate_iologic.sv)
GATE_MODELS    = $(filter-out %/DP16KD.sv,$(TOPBENCH_MODELS))
GATE_BENCH    := tests/gate/gate_top.sv $(TOPBENCH_BENCH) tests/gate/gate_smoke_tb.sv
GATE_PLANT    := '\regfile.reg_rsp_rdata [0]'
GATE_PLANT_TAP := 'trace_tap[501]'

# By default Verilator joins its C++ into one file per -j job, and the
# netlist's two files of 130 MB then build in sane time only at -O0. Left
# as separate files, they build at -O1 in about ten minutes on three jobs.
GATE_SIM      := verilator --binary --timing --timescale 1ps/1ps -j 3 --output-groups 0 -O3 +define+SELT_GATE_NETLIST \
                 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                 -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

$(GATE_BUILD)/selt_top.json: $(GATE_RTL) flow/synth.tcl $(wildcard flow/*.v)
	mkdir -p $(GATE_BUILD)
	{ date -u; git rev-parse HEAD && git status --short; } > $(GATE_BUILD)/tree.txt 2>&1 || true
	printf '%s\n' $(GATE_RTL) > $(GATE_BUILD)/sources.f
	/usr/bin/time -f "synth wall %e s, peak %M KiB" -o $(GATE_BUILD)/synth_time.txt \
	  env TOP_BUILD=$(GATE_BUILD) yosys -q -l $(GATE_BUILD)/synth.log -c flow/synth.tcl
	cat $(GATE_BUILD)/synth_time.txt

# The netlist takes its own module name, so that a shell can take the
# top level's name and the bench's references, and its IOLOGIC cells and
# pads go through their own shells. Every block RAM configuration in it must be one
# that the DP16KD bench checks.
$(GATE_BUILD)/selt_top_gate.v: $(GATE_BUILD)/selt_top.json tests/gate/gate_quiet.py tests/gate/gate_rams.py \
                               tests/gate/dp16kd_configs.svh
	$(PYTHON) tests/gate/gate_rams.py $< --check tests/gate/dp16kd_configs.svh
	$(PYTHON) tests/gate/gate_quiet.py $< $(GATE_BUILD)/gate_quiet.svh
	yosys -q -p "read_json $<; rename selt_top selt_top_gate; chtype -map IOLOGIC gate_IOLOGIC; chtype -map TRELLIS_IO gate_TRELLIS_IO; write_verilog -noattr $@"

gate-netlist: $(GATE_BUILD)/selt_top_gate.v

# build a netlist bench: folder, netlist
gate-build = \
	mkdir -p $(1) && \
	/usr/bin/time -f "gate build wall %e s, peak %M KiB" -o $(1)/build_time.txt \
	  $(GATE_SIM) -I$(GATE_SHARE)/ecp5 -Itests/top -I$(GATE_BUILD) --top-module gate_smoke_tb \
	  -Mdir $(1)/obj -o gate_smoke_tb $(GATE_CELLS) $(GATE_MODELS) $(2) $(GATE_BENCH) > $(1)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(1)/build.log; echo "gate: netlist bench does not build"; exit 1; }; \
	cat $(1)/build_time.txt

# run a netlist bench: folder, log name, stop after this many checks (0 runs the whole bench)
# Each folder has its own vectors, because the release runs two benches side by side.
gate-run = \
	$(PYTHON) tests/engine/engine_expect.py --out $(1)/vectors --short > /dev/null && \
	$(PYTHON) tests/top/top_expect.py --vectors $(1)/vectors > /dev/null && \
	{ /usr/bin/time -f "gate run wall %e s" -o $(1)/$(2)_time.txt \
	    timeout 10800 $(1)/obj/gate_smoke_tb +vectors=$(1)/vectors $(TOPBENCH_PLL) +stop_after=$(3) \
	    > $(1)/$(2).log 2>&1 || true; } && \
	cat $(1)/$(2)_time.txt && \
	grep -E '^(FAIL|gate smoke: (reduced|[0-9]+ checks)|[0-9]+ ns:|[0-9]+ passed, [0-9]+ failed$$|- Verilator: \$$finish)' \
	  $(1)/$(2).log | tail -20

$(GATE_BUILD)/obj/gate_smoke_tb: $(GATE_BUILD)/selt_top_gate.v $(filter tests/%,$(GATE_CELLS)) $(GATE_MODELS) $(GATE_BENCH) \
                                 tests/top/top_bench.svh
	$(call gate-build,$(GATE_BUILD),$(GATE_BUILD)/selt_top_gate.v)

# The release run is the whole short bench, and its own closing line must
# show every check passed.
gate-smoke: $(GATE_BUILD)/obj/gate_smoke_tb
	$(call gate-run,$(GATE_BUILD),smoke,0)
	! grep -q '^gate smoke: reduced run' $(GATE_BUILD)/smoke.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(GATE_BUILD)/smoke.log

# quick form: the ARP answer and the ID and BUILD reads
gate-smoke-quick: $(GATE_BUILD)/obj/gate_smoke_tb
	$(call gate-run,$(GATE_BUILD),quick,3)
	grep -Eq '^3 passed, 0 failed$$' $(GATE_BUILD)/quick.log

# Bit 5 of trace tap 0, the core cycle count, is inverted in a copy of
# the netlist. Only the trace ring check at the end of the whole short
# bench can see it, so the run must reach its closing line and fail there
# alone. Yosys writes the tap array as one 512-bit net with tap 0 in its
# top 16 bits, so the flop drives trace_tap[501].
gate-smoke-selftest: $(GATE_BUILD)/selt_top_gate.v tests/gate/gate_plant.py
	mkdir -p $(GATE_BUILD)/plant-trace
	$(PYTHON) tests/gate/gate_plant.py $< $(GATE_BUILD)/plant-trace/selt_top_gate.v --q $(GATE_PLANT_TAP)
	$(call gate-build,$(GATE_BUILD)/plant-trace,$(GATE_BUILD)/plant-trace/selt_top_gate.v)
	$(call gate-run,$(GATE_BUILD)/plant-trace,smoke,0)
	! grep -q '^gate smoke: reduced run' $(GATE_BUILD)/plant-trace/smoke.log
	grep -q '^FAIL.*trace ring holds [0-9]* consecutive counts: [1-9][0-9]* breaks' $(GATE_BUILD)/plant-trace/smoke.log
	grep -Eq '^[0-9]+ passed, 1 failed$$' $(GATE_BUILD)/plant-trace/smoke.log
	@echo "gate: inverted trace tap bit caught by the whole short bench"

# quick form: the data input of bit 0 of the register read data is
# inverted, and the reduced run must fail on the ID read
gate-smoke-selftest-quick: $(GATE_BUILD)/selt_top_gate.v tests/gate/gate_plant.py
	mkdir -p $(GATE_BUILD)/plant
	$(PYTHON) tests/gate/gate_plant.py $< $(GATE_BUILD)/plant/selt_top_gate.v --q $(GATE_PLANT)
	$(call gate-build,$(GATE_BUILD)/plant,$(GATE_BUILD)/plant/selt_top_gate.v)
	$(call gate-run,$(GATE_BUILD)/plant,smoke,3)
	grep -q '^FAIL.*ID' $(GATE_BUILD)/plant/smoke.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(GATE_BUILD)/plant/smoke.log
	@echo "gate: inverted register read data bit caught"

# ==================================================================
# DP16KD models
# ==================================================================
# The gate-level and RTL bench models are compiled under new names into
# one bench, with the configuration list that gate_rams.py writes from
# the netlist (make dp16kd-configs after a netlist change).
DP16KD_BUILD  := $(BUILD)/gate/dp16kd
DP16KD_SIM    := verilator --binary --timing -j 2 --output-groups 0 -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-MULTIDRIVEN -Wno-WIDTHCONCAT -Wno-TIMESCALEMOD \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# build and run the DP16KD bench: folder, gate model source, RTL model source
dp16kd-run = \
	mkdir -p $(1) && \
	sed 's/^module DP16KD/module gate_DP16KD/; s/^module MULT18X18D/module gate_MULT18X18D/' $(2) > $(1)/gate_DP16KD.sv && \
	sed 's/^module DP16KD/module rtl_DP16KD/' $(3) > $(1)/rtl_DP16KD.sv && \
	{ $(DP16KD_SIM) --top-module dp16kd_tb -Itests/gate -Mdir $(1)/obj -o dp16kd_tb $(1)/rtl_DP16KD.sv \
	    $(1)/gate_DP16KD.sv tests/gate/dp16kd_tb.sv > $(1)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(1)/build.log; echo "dp16kd: bench does not build"; exit 1; }; } && \
	{ timeout 300 $(1)/obj/dp16kd_tb > $(1)/run.log 2>&1 || true; } && \
	grep -Ev '^(-|\[)' $(1)/run.log

dp16kd-check:
	$(call dp16kd-run,$(DP16KD_BUILD),tests/gate/gate_cells.sv,rtl/sim/ecp5/DP16KD.sv)
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(DP16KD_BUILD)/run.log

# Byte enables swapped in the gate model, and in the RTL model on its
# own, must each show as a difference.
dp16kd-selftest:
	mkdir -p $(DP16KD_BUILD)/plant
	sed '/^ *18: *return/s/{9{address\[1\]}}, {9{address\[0\]}}/{9{address[0]}}, {9{address[1]}}/' \
	  tests/gate/gate_cells.sv > $(DP16KD_BUILD)/plant/gate_cells.sv
	sed 's/write_addr\[0\]) merged\[8:0\]/write_addr[1]) merged[8:0]/' rtl/sim/ecp5/DP16KD.sv \
	  > $(DP16KD_BUILD)/plant/DP16KD.sv
	$(call dp16kd-run,$(DP16KD_BUILD)/plant/gate,$(DP16KD_BUILD)/plant/gate_cells.sv,rtl/sim/ecp5/DP16KD.sv)
	grep -q '^DIFF.*gate model.*reference' $(DP16KD_BUILD)/plant/gate/run.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(DP16KD_BUILD)/plant/gate/run.log
	$(call dp16kd-run,$(DP16KD_BUILD)/plant/rtl,tests/gate/gate_cells.sv,$(DP16KD_BUILD)/plant/DP16KD.sv)
	grep -q '^DIFF.*RTL model' $(DP16KD_BUILD)/plant/rtl/run.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(DP16KD_BUILD)/plant/rtl/run.log
	@echo "dp16kd: swapped byte enables caught in both models"

dp16kd-configs: $(GATE_BUILD)/selt_top.json
	$(PYTHON) tests/gate/gate_rams.py $< --out tests/gate/dp16kd_configs.svh

TEST_TARGETS += dp16kd-check
