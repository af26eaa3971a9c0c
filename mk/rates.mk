# ------------------------------------------------------------------
# rates.mk - full-length rate runs of the image in Verilator
# ------------------------------------------------------------------
RATES_BUILD := $(BENCH_BUILD)/rates
RATES_SIM   := $(RATES_BUILD)/obj/top_rates_tb
RATES_BENCH := tests/top/top_fe_model.sv tests/top/top_host.sv tests/top/top_rates_tb.sv
RATES_KINDS := 'port [0-9]+ TX bit rate' 'port [0-9]+ RX bit rate' 'front end [0-9] TX sample clock' \
               'port [0-9]+ RX sample rate' 'port [0-9]+ kept-symbol rate' 'port [0-9]+ slot releases' \
               'core_clk at the lanes' 'lane [0-9] load' 'port [0-9]+ TX words at the pins' 'trace status' \
               'trace words at the SDRAM pins' 'trace rate' 'trace ring' 'RGMII line rate' \
               'reply payload at line rate' 'block read payload' 'block reads' 'host reads at the SDRAM pins' \
               'noise run, port [0-9]+ kept-symbol rate' 'noise run, port [0-9]+ slot releases' \
               'noise run, lane [0-9] load' 'noise run, front end [0-9] TX words at the pins' \
               'noise run, trace status' 'noise run, trace words at the SDRAM pins' 'noise run, trace rate' \
               'noise run, trace ring' 'noise run, block read payload' 'noise run, block reads' \
               'noise run, host reads at the SDRAM pins'

.PHONY: rates rates-selftest

$(RATES_SIM): $(TOPBENCH_RTL) $(TOPBENCH_MODELS) $(RATES_BENCH) tests/top/top_bench.svh
	mkdir -p $(RATES_BUILD)
	$(BENCH_SIM) -Itests/top --top-module top_rates_tb -Mdir $(RATES_BUILD)/obj -o top_rates_tb \
	  $(TOPBENCH_MODELS) $(TOPBENCH_RTL) $(RATES_BENCH) > $(RATES_BUILD)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(RATES_BUILD)/build.log; echo "rates: bench does not build"; exit 1; }

# about an hour on the shared machine, longer when it is loaded
rates: engine-vectors $(RATES_SIM)
	/usr/bin/time -f "rates: wall %e s" -o $(RATES_BUILD)/time.txt \
	  timeout 10800 $(RATES_SIM) +vectors=$(ENGINE_BUILD)/short $(TOPBENCH_PLL) > $(RATES_BUILD)/rates.log 2>&1 || true
	grep -E '^(PASS|FAIL)' $(RATES_BUILD)/rates.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RATES_BUILD)/rates.log || echo "rates: no closing line"
	cat $(RATES_BUILD)/time.txt
	grep -Eq $(BENCH_PASS) $(RATES_BUILD)/rates.log

# Every expected figure is wrong in the short form with +bad, so every
# figure line must fail and no figure line may pass. A kind is matched
# from the start of its line, so the noise run's lines do not stand in
# for those of run A.
rates-selftest: engine-vectors $(RATES_SIM)
	timeout 3600 $(RATES_SIM) +vectors=$(ENGINE_BUILD)/short $(TOPBENCH_PLL) +quick +bad \
	  > $(RATES_BUILD)/bad.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RATES_BUILD)/bad.log
	! grep -E '^PASS' $(RATES_BUILD)/bad.log
	status=0; for what in $(RATES_KINDS); do \
	  if grep -Eq "^FAIL ([0-9]+ ns: )?$$what" $(RATES_BUILD)/bad.log; then echo "wrong figure caught: $$what"; \
	  else echo "wrong figure missed: $$what"; status=1; fi; \
	done; exit $$status
