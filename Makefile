# ------------------------------------------------------------------
# Makefile - build, test and implementation targets
# ------------------------------------------------------------------
PYTHON ?= python3
BUILD  ?= build

.PHONY: all check test lint model-test tables tables-check mutants release

all: test

# generated tables
tables:
	$(PYTHON) -m model.selt.tables

tables-check:
	$(PYTHON) -m model.selt.tables --check

# unit fragments add their own targets and extend these lists
TEST_TARGETS :=
LINT_TARGETS :=

include $(sort $(wildcard mk/*.mk))

model-test:
	$(PYTHON) -m pytest -q model/tests

lint: $(LINT_TARGETS)

# The longest chains run as sub-makes of their own. Under make -j a
# target whose prerequisites have just ended waits for make's next pass
# over every goal, which came about 6 min later in CI.
CHAINED := synth pack-check link-test link-xcheck link-selftest engine-test top-smoke

.PHONY: chain-synth chain-link chain-bench

chain-synth:
	$(MAKE) --no-print-directory pack-check

chain-link:
	$(MAKE) --no-print-directory link-selftest

chain-bench:
	$(MAKE) --no-print-directory engine-test top-smoke

test: chain-synth chain-link chain-bench tables-check model-test lint $(filter-out $(CHAINED),$(TEST_TARGETS))

# planted faults, each caught by its own check; the run works in copies
# of the tree under $(BUILD)/mutants, so it goes side by side with test
MUTANT_JOBS ?= 6
mutants:
	$(PYTHON) scripts/mutants.py run --jobs $(MUTANT_JOBS) --timeout 1200 --build $(BUILD)

check: mutants test
	@echo "check: $(words tables-check model-test $(LINT_TARGETS) $(TEST_TARGETS) mutants) passed, 0 failed"

# ==================================================================
# Release
# ==================================================================
# The CI checks run first, on their own, because they share the top
# synthesis folder with the place and route. The inputs that several long
# runs share are made next, once, and the long runs then go side by side,
# longest first. Each target runs in a make of its own with its own log
# and exit status in $(RELEASE_BUILD), so a failed one stops none of the
# others, and the table at the end gives every exit with the reason of
# each failure. The bitstream is packed from seed 7 of the same place and
# route.
RELEASE_JOBS   ?= 6
RELEASE_BUILD  := $(BUILD)/release
RELEASE_CHECK  := check
RELEASE_INPUTS := engine-vectors-full link-build gate-netlist
RELEASE_LONG   := top-full release-image gate-smoke gate-smoke-selftest rates coverage engine-full link-skew-full \
                  link-review-full trace-wrap four-state \
                  model-results lane-ooc link-ooc dsp-ooc mem-ooc eth-ooc trace-ooc model

.PHONY: release-image bitstream-pack release-inputs release-summary

release-image: pnr-seeds
	$(MAKE) --no-print-directory bitstream-pack

bitstream-pack:
	test -f $(BUILD)/top/seed7/selt_top.config || { echo "bitstream-pack: no routed seed 7"; exit 1; }
	ecppack --compress $(BUILD)/top/seed7/selt_top.config $(BUILD)/top/selt_top.bit
	ls -l $(BUILD)/top/selt_top.bit

release-inputs: $(RELEASE_INPUTS)

# The link benches and full vectors are phony targets, so the make of
# each long run is told to take them as made rather than build them again
# side by side with another.
release_options_$(RELEASE_CHECK) := -j 8
release_options_release-inputs   := -j $(RELEASE_JOBS)
RELEASE_OLD                      := $(addprefix -o ,$(RELEASE_INPUTS))

release-run-%:
	@mkdir -p $(RELEASE_BUILD)
	@echo "release: $* started, log $(RELEASE_BUILD)/$*.log"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(release_options_$*) $(if $(filter release-inputs $(RELEASE_CHECK),$*),,$(RELEASE_OLD)) \
	  $* > $(RELEASE_BUILD)/$*.log 2>&1; \
	echo $$? > $(RELEASE_BUILD)/$*.status; \
	echo "release: $* ended with exit $$(cat $(RELEASE_BUILD)/$*.status) after $$(( $$(date +%s) - start )) s"

# A failure's reasons are its own result lines, else make's last error.
# A target without an exit status counts as failed.
RELEASE_REASON := !/echo "/ && (/^(FAIL|MISSED|ERROR:|problem:) / || /: FAILED|no closing line|does not build|timed out|did not end/ || \
                  (/^[0-9]+ of [0-9]+ loops within the limit$$/ && $$1 != $$3))

release-summary:
	@status=0; failed=0; \
	echo "release: summary, logs in $(RELEASE_BUILD)"; \
	printf '%-22s %-6s %s\n' target exit reason; \
	for target in $(RELEASE_CHECK) release-inputs $(RELEASE_LONG); do \
	  log=$(RELEASE_BUILD)/$$target.log; \
	  exit_status=$$(cat $(RELEASE_BUILD)/$$target.status 2>/dev/null || echo none); \
	  if [ "$$exit_status" = 0 ]; then printf '%-22s %s\n' $$target 0; continue; fi; \
	  status=1; failed=$$((failed + 1)); \
	  reasons=$$(awk '$(RELEASE_REASON) { print substr($$0, 1, 110); if (++count == 4) exit }' $$log 2>/dev/null); \
	  [ -n "$$reasons" ] || reasons=$$(grep -E '^make.*\*\*\* ' $$log 2>/dev/null | tail -1); \
	  [ -n "$$reasons" ] || reasons="no reason line in $$log"; \
	  [ "$$exit_status" != none ] || reasons="no exit status, the run did not end"; \
	  printf '%s\n' "$$reasons" | awk -v target=$$target -v code=$$exit_status \
	    '{ printf "%-22s %-6s %s\n", NR == 1 ? target : "", NR == 1 ? code : "", $$0 }'; \
	done; \
	count=$(words $(RELEASE_CHECK) release-inputs $(RELEASE_LONG)); \
	if [ $$status = 0 ]; then echo "release: PASS, all $$count targets passed, make exits 0"; \
	else echo "release: FAIL, $$failed of $$count targets failed, make exits 2"; fi; \
	exit $$status

release:
	rm -rf $(RELEASE_BUILD)
	$(MAKE) --no-print-directory release-run-$(RELEASE_CHECK)
	$(MAKE) --no-print-directory release-run-release-inputs
	$(MAKE) --no-print-directory -j $(RELEASE_JOBS) $(RELEASE_LONG:%=release-run-%)
	$(MAKE) --no-print-directory release-summary
