# ------------------------------------------------------------------
# mem.mk - SDRAM subsystem and dual-clock FIFO targets
# ------------------------------------------------------------------
MEM_BUILD  := $(BUILD)/mem
MEM_LIB    := rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv rtl/lib/selt_fifo_async.sv \
              rtl/lib/generic/selt_ram_2clk.sv rtl/lib/generic/selt_ram_sdp.sv
MEM_RTL    := $(wildcard rtl/mem/*.sv)
MEM_CELLS  := rtl/sim/sdram/ODDRX1F.sv rtl/sim/sdram/IDDRX1F.sv rtl/sim/sdram/OFS1P3BX.sv rtl/sim/sdram/BB.sv
MEM_MODEL  := rtl/sim/sdram/selt_sdram_model.sv
MEM_SIM    := verilator --binary --timing -Wno-fatal -O3 --build-jobs 2
MEM_DEVICE := --85k --package CABGA554 --speed 7

.PHONY: mem-lint mem-test mem-ooc

$(MEM_BUILD):
	mkdir -p $@

# ==================================================================
# Lint
# ==================================================================
mem-lint:
	verilator --lint-only -Wall --top-module selt_fifo_async $(MEM_LIB)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM --top-module selt_mem_system \
	  $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL)
	yosys -q -p "read_slang $(MEM_LIB) $(MEM_RTL) --top selt_mem_system -G ECP5_CELLS=0; hierarchy -check"

LINT_TARGETS += mem-lint

# ==================================================================
# Testbenches
# ==================================================================
$(MEM_BUILD)/fifo16/tb: tests/mem/tb_fifo_async.sv $(MEM_LIB) | $(MEM_BUILD)
	$(MEM_SIM) --top-module tb_fifo_async -GDEPTH=16 -GROUNDS=600 -Mdir $(@D) -o tb $(abspath $^) > $(@D).build.log

$(MEM_BUILD)/fifo512/tb: tests/mem/tb_fifo_async.sv $(MEM_LIB) | $(MEM_BUILD)
	$(MEM_SIM) --top-module tb_fifo_async -GDEPTH=512 -GROUNDS=300 -Mdir $(@D) -o tb $(abspath $^) > $(@D).build.log

$(MEM_BUILD)/model/tb: tests/mem/tb_sdram_model.sv $(MEM_MODEL) | $(MEM_BUILD)
	$(MEM_SIM) --top-module tb_sdram_model -Mdir $(@D) -o tb $(abspath $^) > $(@D).build.log

$(MEM_BUILD)/ctrl/tb: tests/mem/tb_sdram_ctrl.sv $(MEM_MODEL) $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL) | $(MEM_BUILD)
	$(MEM_SIM) --top-module tb_sdram_ctrl -Mdir $(@D) -o tb $(abspath $^) > $(@D).build.log

$(MEM_BUILD)/system/tb: tests/mem/tb_mem_system.sv $(MEM_MODEL) $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL) | $(MEM_BUILD)
	$(MEM_SIM) --top-module tb_mem_system -Mdir $(@D) -o tb $(abspath $^) > $(@D).build.log

# the controller bench again on the PHY's generic registers
$(MEM_BUILD)/ctrlgeneric/tb: tests/mem/tb_sdram_ctrl.sv $(MEM_MODEL) $(MEM_CELLS) $(MEM_LIB) $(MEM_RTL) | $(MEM_BUILD)
	$(MEM_SIM) --top-module tb_sdram_ctrl -GECP5_CELLS=0 -Mdir $(@D) -o tb $(abspath $^) > $(@D).build.log

MEM_BENCHES := fifo16 fifo512 model ctrl ctrlgeneric system

# clean runs, then one run per planted fault, which must be caught
MEM_RUNS := fifo16.seed1 fifo16.seed2 fifo16.seed3 fifo512.seed1 fifo512.seed2 model.seed1 ctrl.seed1 ctrl.seed2 \
            ctrlgeneric.seed1 system.seed1 \
            $(foreach f,1 2 3 4 5 6 7 8 9,fifo16.seed4.fault$(f)) \
            $(foreach f,1 2 3 4 5 6 7 8,ctrl.seed1.fault$(f)) \
            $(foreach f,1 2 3 4 5 6 7 8 9 10,system.seed1.fault$(f))

MEM_LOGS := $(foreach run,$(MEM_RUNS),$(MEM_BUILD)/logs/$(run).log)

$(MEM_BUILD)/logs/%.log: $(foreach b,$(MEM_BENCHES),$(MEM_BUILD)/$(b)/tb)
	@mkdir -p $(@D)
	-timeout 300 $(MEM_BUILD)/$(word 1,$(subst ., ,$*))/tb \
	  +seed=$(patsubst seed%,%,$(word 2,$(subst ., ,$*))) \
	  $(if $(word 3,$(subst ., ,$*)),+fault=$(patsubst fault%,%,$(word 3,$(subst ., ,$*)))) > $@ 2>&1

mem-test: $(MEM_LOGS)
	$(PYTHON) tests/mem/bench_summary.py $(MEM_LOGS)

TEST_TARGETS += mem-test

# ==================================================================
# Out-of-context timing at four thirds of each clock, seeds side by side
# ==================================================================
# Every seed must route and meet every clock. A seed without routed
# timing fails the target as well.
MEM_SEEDS ?= 1 2 3

mem-ooc: | $(MEM_BUILD)
	yosys -q -l $(MEM_BUILD)/ooc_synth.log -p "read_slang $(MEM_LIB:rtl/lib/generic/%=rtl/lib/fpga/%) rtl/lib/fpga/selt_ebr_sdp.sv rtl/lib/fpga/selt_ecp5_cells.sv $(MEM_RTL) tests/mem/selt_mem_ooc.sv \
	  $(shell yosys-config --datdir)/ecp5/cells_bb.v --top selt_mem_ooc --empty-blackboxes; \
	  synth_ecp5 -top selt_mem_ooc -json $(MEM_BUILD)/ooc.json; tee -o $(MEM_BUILD)/ooc_stat.txt stat"
	status=0; \
	for seed in $(MEM_SEEDS); do rm -f $(MEM_BUILD)/ooc_pnr-$$seed.log $(MEM_BUILD)/ooc_report-$$seed.json; done; \
	printf '%s\n' $(MEM_SEEDS) | xargs -P 3 -I {} \
	  nextpnr-ecp5 $(MEM_DEVICE) --json $(MEM_BUILD)/ooc.json --out-of-context --placer static --seed {} \
	  --pre-pack tests/mem/ooc_clocks.py --report $(MEM_BUILD)/ooc_report-{}.json --log $(MEM_BUILD)/ooc_pnr-{}.log \
	  > /dev/null 2>&1 || status=1; \
	for seed in $(MEM_SEEDS); do \
	  if ! grep -q 'Routing complete' $(MEM_BUILD)/ooc_pnr-$$seed.log 2>/dev/null; then \
	    echo "seed $$seed: no routed timing"; status=1; continue; fi; \
	  grep 'Max frequency' $(MEM_BUILD)/ooc_pnr-$$seed.log | tail -3 \
	    | sed "s/^[A-Za-z]*: *Max frequency for clock */seed $$seed /"; \
	done; \
	grep -E "Device utilisation" -A12 $(MEM_BUILD)/ooc_pnr-$(firstword $(MEM_SEEDS)).log | grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_COMB|RAMW"; \
	exit $$status
