# ------------------------------------------------------------------
# link.mk - front-end link and bridge lint, benches and place and route
# ------------------------------------------------------------------
LINK_BUILD   := $(BUILD)/link
LINK_LIB     := rtl/lib/selt_sync.sv rtl/lib/selt_reset_sync.sv
LINK_RTL     := rtl/link/selt_link_lane_train.sv rtl/link/selt_link_datapath.sv rtl/link/selt_link_control.sv \
                rtl/link/selt_fe_link.sv rtl/link/selt_bridge.sv
LINK_MODELS  := rtl/sim/ecp5/EHXPLLL.sv rtl/sim/ecp5/ECLKSYNCB.sv rtl/sim/ecp5/CLKDIVF.sv \
                rtl/sim/ecp5/DELAYF.sv rtl/sim/ecp5/IDDR71B.sv rtl/sim/ecp5/ODDR71B.sv \
                rtl/sim/ecp5/ECLKBRIDGECS.sv rtl/sim/ecp5/IOLOGIC.sv
LINK_WAIVERS := tests/link/selt_link_lint.vlt
LINK_LINT    := verilator --lint-only -Wall --timing --timescale 1ps/1ps $(LINK_WAIVERS)
LINK_SIM     := verilator --binary --timing --timescale 1ps/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
                -Itests/link
LINK_SIM_SOURCES   := $(LINK_LIB) rtl/lib/generic/selt_ram_2clk.sv $(LINK_MODELS) $(LINK_RTL)
LINK_CORE    := rtl/lib/generic/selt_ram_sdp.sv rtl/core/selt_regfile.sv rtl/core/selt_sequencer.sv \
                rtl/core/selt_player.sv rtl/core/selt_clock_monitor.sv
LINK_BENCH_SOURCES := $(LINK_SIM_SOURCES) $(LINK_CORE) tests/link/selt_fe_model.sv
LINK_PLL     := +ecp5_pll_lock_ps=1000000 +ecp5_pll_phase_spread_ps=150
LINK_ICARUS  := $(LINK_BUILD)/icarus

LINK_TOPS := selt_link_relock_tb selt_link_settings_tb selt_bridge_tb selt_link_handoff_tb selt_link_skew_tb \
             selt_link_review_tb selt_link_train_tb

# Data lane skew against the clock lane, one lane at a time and four
# lanes apart, at the receive budget's 80 ps of jitter. CI relocks each
# case 8 times and link-skew-full 50 times.
LINK_SKEW_CASES := skew-early-0p6:+skew1_ps=-600 skew-late-0p6:+skew2_ps=600 \
                   skew-early-1p1:+skew3_ps=-1100 skew-late-1p1:+skew0_ps=1100 \
                   skew-mixed:+skew0_ps=-1100:+skew1_ps=-600:+skew2_ps=600:+skew3_ps=1100
LINK_SKEW_NAME   = $(firstword $(subst :, ,$(1)))
LINK_SKEW_ARGS   = $(subst $() $(),:,$(wordlist 2,9,$(subst :, ,$(1))))
LINK_SKEW_RUNS   = $(foreach case,$(LINK_SKEW_CASES),$(call LINK_SKEW_NAME,$(case)):selt_link_skew_tb:$(1):$\
                     +fe_jitter_ps=80:$(call LINK_SKEW_ARGS,$(case)))

# DELAYF taps at both limits, the nominal 25 ps and the 18 and 32 ps
# around it. Against the trained clock lane, lane 3 lags by the late end
# of the allowance (1100 ps with the clock lane a whole phase step early),
# lane 0 by the early end (-1100 ps with it half a step late), and lane 1
# sits where the delay range splits into two equal eye parts, which gives
# the shortest chosen eye.
LINK_TAPS       := 10:381 18:-123 25:-564 32:-1005 75:0
LINK_TAP_RUNS    = $(foreach tap,$(LINK_TAPS),review-tap-$(firstword $(subst :, ,$(tap))):selt_link_review_tb:$\
                     +cases=lanes:$(1):+fe_jitter_ps=80:+ecp5_delay_tap_ps=$(firstword $(subst :, ,$(tap))):$\
                     +lag0_ps=-1226:+lag1_ps=$(lastword $(subst :, ,$(tap))):+lag3_ps=1353)

# Front end held in reset, idle level, dwell limit, clock lane held with
# LOCK held, core reset alone, framing count and the loss causes. The
# training cases skew single lanes by 1100 ps at 80 ps of jitter. Idle
# levels from 512 to 1023 LSB still train, with a looser eye centre. The
# causes run trains one lane at each MSB position, -1 to 2. No run takes
# much over 80 s.
LINK_REVIEW_RUNS := \
  review-fe-reset:selt_link_review_tb:+cases=fe-reset:+fe_jitter_ps=80:+skew1_ps=-1100:+skew2_ps=1100:$\
    +limit_us=9000 \
  review-dc-300:selt_link_review_tb:+cases=lanes:+runs=2:+fe_jitter_ps=80:+skew0_ps=-1100:+skew3_ps=1100:$\
    +fe_dc_offset_lsb=300:+fe_noise_lsb=20 \
  review-dc-500:selt_link_review_tb:+cases=lanes:+runs=2:+fe_jitter_ps=80:+skew0_ps=-1100:+skew3_ps=1100:$\
    +fe_dc_offset_lsb=-500:+fe_noise_lsb=11 \
  review-dc-1000:selt_link_review_tb:+cases=lanes:+runs=2:+fe_jitter_ps=80:+skew0_ps=-1100:+skew3_ps=1100:$\
    +fe_dc_offset_lsb=-1000:+fe_noise_lsb=20:+centre_extra_ps=200 \
  review-idle-beyond:selt_link_review_tb:+cases=idle-beyond:+fe_dc_offset_lsb=1100:+fe_noise_lsb=20 \
  $(call LINK_TAP_RUNS,+runs=2) \
  review-causes:selt_link_review_tb:+cases=causes:+watchdog:+fe_jitter_ps=80:+skew0_ps=-3000:$\
    +skew1_ps=-1000:+skew3_ps=2600 \
  review-dwell-limit:selt_link_review_tb:+cases=lanes:+runs=0:+fe_jitter_ps=80:+train_log2=11:$\
    +ready_us=6000:+limit_us=12000 \
  review-lock-held:selt_link_review_tb:+cases=lock-held:+runs=10:+ecp5_pll_lock_holds \
  review-framing:selt_link_review_tb:+cases=framing \
  review-core-reset:selt_link_review_tb:+cases=core-reset:+runs=6

# run name : bench : run arguments
# The data lane scan adds about 90 us to every relock, so the relock runs
# raise the bench's 6 ms watchdog.
LINK_RUNS := relock:selt_link_relock_tb:+runs=50:+limit_us=15000 \
             relock-lock-held:selt_link_relock_tb:+runs=6:+ecp5_pll_lock_holds \
             settings:selt_link_settings_tb: bridge:selt_bridge_tb: \
             handoff-middle:selt_link_handoff_tb:+cases=middle \
             handoff-request:selt_link_handoff_tb:+cases=request \
             handoff-ack:selt_link_handoff_tb:+cases=ack \
             handoff-hold-run:selt_link_handoff_tb:+cases=hold-run \
             handoff-hold-all:selt_link_handoff_tb:+cases=hold-all \
             handoff-hold-idle:selt_link_handoff_tb:+cases=hold-idle \
             train-log2:selt_link_train_tb: \
             $(call LINK_SKEW_RUNS,+runs=8) $(LINK_REVIEW_RUNS)

# name : bench : arguments that must make the bench fail
LINK_BAD  := bad-skew:selt_link_relock_tb:+runs=4:+bad_skew \
             bad-expect:selt_link_settings_tb:+bad_expect bad-data:selt_bridge_tb:+bad_data \
             bad-current:selt_link_handoff_tb:+cases=hold-idle:+bad_current \
             bad-handoff-expect:selt_link_handoff_tb:+cases=hold-idle:+bad_expect \
             bad-lane-skew:selt_link_skew_tb:+runs=1:+skew2_ps=5000 \
             bad-quiet:selt_link_skew_tb:+runs=1:+skew2_ps=1100:+fe_noise_lsb=0 \
             bad-review-idle:selt_link_review_tb:+cases=lanes:+runs=0:+fe_dc_offset_lsb=1100:+fe_noise_lsb=20 \
             bad-cause-clear:selt_link_review_tb:+cases=causes:+watchdog:+bad_clear \
             bad-lane-word:selt_link_review_tb:+cases=lanes:+runs=0:+bad_delay_tap

.PHONY: link-lint link-build link-test link-xcheck link-ooc link-selftest link-skew-full link-review-full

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
	printf '%s\n' $(LINK_TOPS) | xargs -P 3 -n 1 sh -c 'folder=$(LINK_BUILD)/$$0; mkdir -p $$folder; \
	  $(LINK_SIM) --top-module $$0 --Mdir $$folder -o $$0 $(LINK_BENCH_SOURCES) tests/link/$$0.sv \
	    > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 255; }'

# Runs go side by side: entries, log suffix, time limit, closing line
# that each run must print. A run without that line stops new runs from
# starting, and every log is then judged.
LINK_JOBS ?= 4
LINK_PASS := ^[0-9]* passed, 0 failed$$
LINK_FAIL := ^[0-9]* passed, [1-9][0-9]* failed$$

link-runs = \
	printf '%s\n' $(1) | xargs -P $(LINK_JOBS) -n 1 sh -c 'name=$${0%%:*}; rest=$${0\#*:}; bench=$${rest%%:*}; \
	  arguments=$$(echo $${rest\#*:} | tr ":" " "); \
	  timeout $(3) $(LINK_BUILD)/$$bench/$$bench $(LINK_PLL) $$arguments > $(LINK_BUILD)/$$name$(2).log 2>&1; \
	  grep -q "$(4)" $(LINK_BUILD)/$$name$(2).log || exit 255'; \
	status=0; for entry in $(1); do \
	  name=$${entry%%:*}; log=$(LINK_BUILD)/$$name$(2).log; \
	  grep 'passed,' $$log | tail -1 | sed "s/^/$$name$(2): /"; \
	  grep -q '$(4)' $$log || { echo "$$name$(2): closing line not as required"; status=1; }; \
	done; exit $$status

link-test: link-build
	$(call link-runs,$(LINK_RUNS),,900,$(LINK_PASS))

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
	$(call link-runs,$(LINK_BAD),,400,$(LINK_FAIL))

# Outside CI, about three minutes a case. The last run checks that each
# lane with a whole eye inside the delay range sits at the eye's middle.
LINK_CENTRE := lane-centre:selt_link_skew_tb:+runs=8:+fe_jitter_ps=80:+check_centre

link-skew-full: link-build
	$(call link-runs,$(call LINK_SKEW_RUNS,+runs=50:+limit_us=20000) $(LINK_CENTRE),-full,900,$(LINK_PASS))

# Outside CI, two to ten minutes a run. The last run brings the link up
# at TRAIN_LOG2 = 15, the longest bring-up, inside the stall time.
LINK_REVIEW_FULL := \
  review-lock-held:selt_link_review_tb:+cases=lock-held:+runs=50:+ecp5_pll_lock_holds:+limit_us=20000 \
  review-core-reset:selt_link_review_tb:+cases=core-reset:+runs=40:+limit_us=20000 \
  $(call LINK_TAP_RUNS,+runs=50:+limit_us=60000) \
  review-bring-up-15:selt_link_review_tb:+cases=lanes:+runs=0:+fe_jitter_ps=80:+train_log2=15:$\
    +ready_us=60000:+limit_us=70000

link-review-full: link-build
	$(call link-runs,$(LINK_REVIEW_FULL),-full,900,$(LINK_PASS))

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
	  yosys -q -l $(LINK_OOC)/$$name-synth.log -p "read_slang -v $(LINK_CELLS) -v flow/iologic_bb.v $(LINK_LIB) \
	    rtl/lib/fpga/selt_ram_2clk.sv $(LINK_RTL) tests/link/ooc/selt_link_ooc.sv --top selt_link_ooc \
	    -G LINKS=$$links; read_verilog -lib flow/iologic_bb.v; synth_ecp5 -top selt_link_ooc -json $(LINK_OOC)/$$name.json"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(LINK_OOC)/$$name.json --lpf $$pins \
	    --textcfg $(LINK_OOC)/$$name.config --seed $(LINK_SEED) --report $(LINK_OOC)/$$name-report.json \
	    > $(LINK_OOC)/$$name-pnr.log 2>&1; \
	  grep 'Max frequency' $(LINK_OOC)/$$name-pnr.log | tail -$$((links + 1)) | sed "s/^/$$name: /"; \
	done
