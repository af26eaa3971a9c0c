# ------------------------------------------------------------------
# eth.mk - Ethernet host port lint, test, timing and models
# ------------------------------------------------------------------
ETH_BUILD   := $(BUILD)/eth
ETH_RTL     := rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv rtl/lib/selt_fifo_async.sv \
               rtl/eth/selt_eth_pkg.sv \
               $(filter-out rtl/eth/selt_eth_pkg.sv,$(sort $(wildcard rtl/eth/*.sv)))
ETH_GENERIC := rtl/lib/generic/selt_ram_sdp.sv rtl/lib/generic/selt_ram_2clk.sv
ETH_FPGA    := rtl/lib/fpga/selt_ram_sdp.sv rtl/lib/fpga/selt_ram_2clk.sv rtl/lib/fpga/selt_ebr_sdp.sv \
               rtl/lib/fpga/selt_ecp5_cells.sv
ETH_ECP5    := tests/eth/eth_ecp5_models.sv
ETH_BENCH   := $(filter-out $(ETH_ECP5),$(sort $(wildcard tests/eth/*.sv)))

.PHONY: eth-lint eth-test eth-early-test eth-early-plants eth-ooc eth-mutants model

LINT_TARGETS += eth-lint
TEST_TARGETS += eth-test eth-early-test

# ==================================================================
# Lint and bench
# ==================================================================

eth-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-PINCONNECTEMPTY --top-module selt_eth_host \
	  $(ETH_GENERIC) $(ETH_ECP5) $(ETH_RTL)

eth-test:
	mkdir -p $(ETH_BUILD)/bench
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module eth_tb \
	  -Mdir $(ETH_BUILD)/bench -o eth_tb \
	  $(ETH_GENERIC) $(ETH_ECP5) $(ETH_RTL) $(ETH_BENCH)
	timeout 150 $(ETH_BUILD)/bench/eth_tb $(ETH_TEST_ARGS) | tee $(ETH_BUILD)/bench/eth_tb.log
	grep -q '^[0-9]* passed, 0 failed$$' $(ETH_BUILD)/bench/eth_tb.log

# Early reply and read ahead against a memory busy in rounds. A fault
# named in ETH_EARLY_KNOWN (the bench's fault names) is one reported
# against the RTL, and its checks are counted apart until it is mended.
ETH_EARLY       := $(ETH_BUILD)/early
ETH_EARLY_BENCH := tests/eth/eth_reg_slave.sv tests/eth/eth_round_memory.sv tests/eth/eth_early_tb.sv
ETH_EARLY_KNOWN ?=

eth-early-test:
	mkdir -p $(ETH_EARLY)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module eth_early_tb \
	  -Mdir $(ETH_EARLY) -o eth_early_tb \
	  $(ETH_GENERIC) $(ETH_ECP5) $(ETH_RTL) $(ETH_EARLY_BENCH)
	timeout 120 $(ETH_EARLY)/eth_early_tb +known=$(ETH_EARLY_KNOWN) > $(ETH_EARLY)/eth_early_tb.log
	sed -n '/^PASS/!p' $(ETH_EARLY)/eth_early_tb.log
	grep -q '^[0-9]* passed, 0 failed$$' $(ETH_EARLY)/eth_early_tb.log

# every check of that bench must fail on one planted input, outside CI
eth-early-plants:
	$(PYTHON) tests/eth/eth_early_plants.py --build $(ETH_BUILD)/early-plants --known "$(ETH_EARLY_KNOWN)"

# each planted bug must make the bench fail, outside CI
eth-mutants:
	$(PYTHON) tests/eth/eth_mutants.py --build $(ETH_BUILD)/mutants

# ==================================================================
# Out-of-context timing at 4/3 of 125 MHz, seeds side by side
# ==================================================================

# IDDRX1F and ODDRX1F pack only onto package pins, so the out-of-context
# run places the bench models of them in the fabric instead. Seeds run two
# at a time on one netlist, and every seed must report routed timing.
ETH_OOC   := $(ETH_BUILD)/ooc
ETH_SEEDS ?= 1 2 3 4

eth-ooc:
	mkdir -p $(ETH_OOC)
	yosys -q -l $(ETH_OOC)/yosys.log -p "read_slang --allow-use-before-declare \
	  $(ETH_FPGA) $(ETH_ECP5) $(ETH_RTL) --top selt_eth_host; \
	  synth_ecp5 -top selt_eth_host -json $(ETH_OOC)/eth.json"
	printf '%s\n' 'ctx.addClock("rgmii_rxc", 166.67)' 'ctx.addClock("phy_clk125", 166.67)' \
	  'ctx.addClock("core_clk", 72.0)' > $(ETH_OOC)/clocks.py
	status=0; \
	for seed in $(ETH_SEEDS); do rm -f $(ETH_OOC)/nextpnr-$$seed.log $(ETH_OOC)/report-$$seed.json; done; \
	printf '%s\n' $(ETH_SEEDS) | xargs -P 2 -I {} \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed {} \
	  --json $(ETH_OOC)/eth.json --pre-pack $(ETH_OOC)/clocks.py \
	  --report $(ETH_OOC)/report-{}.json --log $(ETH_OOC)/nextpnr-{}.log > /dev/null 2>&1 || status=1; \
	for seed in $(ETH_SEEDS); do \
	  if ! grep -q 'Routing complete' $(ETH_OOC)/nextpnr-$$seed.log 2>/dev/null; then \
	    echo "seed $$seed: no routed timing"; status=1; continue; fi; \
	  grep 'Max frequency' $(ETH_OOC)/nextpnr-$$seed.log | tail -3 \
	    | sed "s/^[A-Za-z]*: *Max frequency for clock */seed $$seed /"; \
	done; \
	exit $$status

# ==================================================================
# Murphi models, outside CI
# ==================================================================

# Each model must pass as written. Each variant drops one rule and must
# give its counterexample, so the checks are seen to fail. A variant that
# times out or ends without the expected error stops the target.
ETH_MODEL_BUILD    := $(ETH_BUILD)/model
ETH_MODEL_VARIANTS := host_protocol:QUIET_RESTART:false:twice,after \
                      host_protocol:FRESH_SESSION:false:another.request,data.differs \
                      host_protocol:LIFETIME_BOUND:false:twice,after,another.request \
                      host_protocol:QUIET_OPEN:false:twice \
                      host_protocol:CLOSED_AFTER_RESET:false:twice \
                      host_protocol:RESET_QUIET:false:twice \
                      host_protocol:FRESH_STORED:false:never.learns \
                      host_pipeline:HOLD_UNTIL_TX_DONE:false:another.reply \
                      host_pipeline:CLOSED_LEAVES_KEPT:false:equals.the.rule \
                      host_pipeline:FRESH_STORED:false:loses.the.fresh.flag

model:
	mkdir -p $(ETH_MODEL_BUILD)
	set -e; for name in host_protocol host_pipeline; do \
	  rumur --deadlock-detection stuck model/murphi/$$name.m -o $(ETH_MODEL_BUILD)/$$name.c; \
	  cc -O2 -mcx16 -o $(ETH_MODEL_BUILD)/$$name $(ETH_MODEL_BUILD)/$$name.c -lpthread; \
	  timeout 300 $(ETH_MODEL_BUILD)/$$name -t 2 > $(ETH_MODEL_BUILD)/$$name.log 2>&1; \
	  grep -q 'No error found' $(ETH_MODEL_BUILD)/$$name.log; \
	  echo "$$name: pass, $$(grep 'states,' $(ETH_MODEL_BUILD)/$$name.log)"; \
	done
	set -e; for variant in $(ETH_MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; constant=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; expect=$${rest#*:}; \
	  copy=$(ETH_MODEL_BUILD)/$$name-$$constant; \
	  sed "s/^\(  $$constant *:\) [a-z0-9]*;/\1 $$value;/" model/murphi/$$name.m > $$copy.m; \
	  if cmp -s model/murphi/$$name.m $$copy.m; then echo "$$constant not found"; exit 1; fi; \
	  rumur --deadlock-detection stuck $$copy.m -o $$copy.c; \
	  cc -O2 -mcx16 -o $$copy $$copy.c -lpthread; \
	  status=0; timeout 300 $$copy -t 1 > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$name with $$constant = $$value: exit $$status, no counterexample"; exit 1; fi; \
	  grep -q -E "$$(echo $$expect | sed 's/,/|/g')" $$copy.log; \
	  echo "$$name with $$constant = $$value: counterexample of $$(grep -c '^Rule' $$copy.log) steps," \
	    "$$(grep -A2 'error trace for' $$copy.log | tail -1 | sed 's/.*: //' | tr -d '\t')"; \
	done
