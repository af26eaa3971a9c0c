# ------------------------------------------------------------------
# link.mk - front-end link and bridge lint, benches and place and route
# ------------------------------------------------------------------
LINK_BUILD   := $(BUILD)/link
LINK_LIB     := rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv
LINK_RTL     := rtl/link/selt_link_datapath.sv rtl/link/selt_link_control.sv rtl/link/selt_fe_link.sv \
                rtl/link/selt_bridge.sv
LINK_MODELS  := rtl/sim/ecp5/EHXPLLL.sv rtl/sim/ecp5/ECLKSYNCB.sv rtl/sim/ecp5/CLKDIVF.sv \
                rtl/sim/ecp5/IDDR71B.sv rtl/sim/ecp5/ODDR71B.sv rtl/sim/ecp5/ECLKBRIDGECS.sv
LINK_WAIVERS := tests/link/selt_link_lint.vlt
LINK_LINT    := verilator --lint-only -Wall --timing --timescale 1ps/1ps $(LINK_WAIVERS)
LINK_SIM     := verilator --binary --timing --timescale 1ps/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
                -Itests/link
LINK_SIM_SOURCES   := $(LINK_LIB) rtl/lib/generic/selt_ram_2clk.sv $(LINK_MODELS) $(LINK_RTL)
LINK_BENCH_SOURCES := $(LINK_SIM_SOURCES) tests/link/selt_fe_model.sv
LINK_PLL     := +ecp5_pll_lock_ps=1000000 +ecp5_pll_phase_spread_ps=150
LINK_ICARUS  := $(LINK_BUILD)/icarus

LINK_TOPS := selt_link_relock_tb selt_link_settings_tb selt_bridge_tb

# run name : bench : run arguments
LINK_RUNS := relock:selt_link_relock_tb:+runs=50 \
             relock-lock-held:selt_link_relock_tb:+runs=6:+ecp5_pll_lock_holds \
             settings:selt_link_settings_tb: bridge:selt_bridge_tb:

# name : bench : arguments that must make the bench fail
LINK_BAD  := bad-skew:selt_link_relock_tb:+runs=4:+bad_skew \
             bad-expect:selt_link_settings_tb:+bad_expect bad-data:selt_bridge_tb:+bad_data

.PHONY: link-lint link-build link-test link-xcheck link-ooc link-selftest

LINT_TARGETS += link-lint
TEST_TARGETS += link-test link-xcheck link-selftest

# ==================================================================
# Lint
# ==================================================================

link-lint:
	$(LINK_LINT) --top-module selt_fe_link $(LINK_LIB) rtl/lib/fpga/selt_ram_2clk.sv $(LINK_MODELS) $(LINK_RTL)
	$(LINK_LINT) --top-module selt_fe_link $(LINK_LIB) rtl/lib/generic/selt_ram_2clk.sv $(LINK_MODELS) $(LINK_RTL)
	$(LINK_LINT) --top-module selt_fe_link -GEDGE_BRIDGE=1 $(LINK_LIB) rtl/lib/fpga/selt_ram_2clk.sv \
	  $(LINK_MODELS) $(LINK_RTL)
	$(LINK_LINT) --top-module selt_bridge $(LINK_LIB) rtl/lib/fpga/selt_ram_2clk.sv rtl/link/selt_bridge.sv

# ==================================================================
# Benches
# ==================================================================
# A run passes only when it reports no failure, and a bad run only when
# it reports at least one.

link-build:
	set -e; for bench in $(LINK_TOPS); do \
	  folder=$(LINK_BUILD)/$$bench; mkdir -p $$folder; \
	  $(LINK_SIM) --top-module $$bench --Mdir $$folder -o $$bench $(LINK_BENCH_SOURCES) \
	    tests/link/$$bench.sv > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	done

link-test: link-build
	set -e; for entry in $(LINK_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; bench=$${rest%%:*}; \
	  arguments=$$(echo $${rest#*:} | tr ':' ' '); log=$(LINK_BUILD)/$$name.log; \
	  timeout 150 $(LINK_BUILD)/$$bench/$$bench $(LINK_PLL) $$arguments > $$log 2>&1 || true; \
	  grep 'passed,' $$log | tail -1 | sed "s/^/$$name: /"; \
	  grep -q '^[0-9]* passed, 0 failed$$' $$log; \
	done

# Four-state run in Icarus, from reset to a ready link.
link-xcheck:
	mkdir -p $(LINK_ICARUS)
	printf '+timescale+1ps/1ps\n' > $(LINK_ICARUS)/timescale.f
	iverilog -g2012 -c $(LINK_ICARUS)/timescale.f -s selt_link_xcheck_tb -o $(LINK_ICARUS)/xcheck.vvp \
	  $(LINK_SIM_SOURCES) tests/link/selt_link_xcheck_tb.sv
	timeout 150 vvp -n $(LINK_ICARUS)/xcheck.vvp > $(LINK_BUILD)/xcheck.log 2>&1 || true
	grep 'passed,' $(LINK_BUILD)/xcheck.log | tail -1 | sed 's/^/xcheck: /'
	grep -q '^[0-9]* passed, 0 failed$$' $(LINK_BUILD)/xcheck.log

link-selftest: link-test link-xcheck
	timeout 150 vvp -n $(LINK_ICARUS)/xcheck.vvp +bad_x > $(LINK_BUILD)/bad-x.log 2>&1 || true
	grep 'passed,' $(LINK_BUILD)/bad-x.log | tail -1 | sed 's/^/bad-x: /'
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(LINK_BUILD)/bad-x.log
	set -e; for entry in $(LINK_BAD); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; bench=$${rest%%:*}; \
	  arguments=$$(echo $${rest#*:} | tr ':' ' '); log=$(LINK_BUILD)/$$name.log; \
	  timeout 150 $(LINK_BUILD)/$$bench/$$bench $(LINK_PLL) $$arguments > $$log 2>&1 || true; \
	  grep 'passed,' $$log | tail -1 | sed "s/^/$$name: /"; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $$log; \
	done

# ==================================================================
# Place and route on the device
# ==================================================================
# Outside CI. Clocks are constrained at four thirds of their frequency.

LINK_OOC   := $(LINK_BUILD)/ooc
LINK_SEED  ?= 1
LINK_CELLS := $(dir $(shell which yosys))../share/yosys/ecp5/cells_bb.v

# name : links : pin file
LINK_OOC_RUNS := one:1:tests/link/ooc/selt_link_ooc.lpf left:2:tests/link/ooc/selt_link_ooc_left.lpf

link-ooc:
	mkdir -p $(LINK_OOC)
	set -e; for entry in $(LINK_OOC_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; links=$${rest%%:*}; pins=$${rest#*:}; \
	  yosys -q -l $(LINK_OOC)/$$name-synth.log -p "read_slang -v $(LINK_CELLS) $(LINK_LIB) \
	    rtl/lib/fpga/selt_ram_2clk.sv $(LINK_RTL) tests/link/ooc/selt_link_ooc.sv --top selt_link_ooc \
	    -G LINKS=$$links; synth_ecp5 -top selt_link_ooc -json $(LINK_OOC)/$$name.json"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(LINK_OOC)/$$name.json --lpf $$pins \
	    --textcfg $(LINK_OOC)/$$name.config --seed $(LINK_SEED) --report $(LINK_OOC)/$$name-report.json \
	    > $(LINK_OOC)/$$name-pnr.log 2>&1; \
	  grep 'Max frequency' $(LINK_OOC)/$$name-pnr.log | tail -$$((links + 1)) | sed "s/^/$$name: /"; \
	done
