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
# synthesis folder with the place and route. The long runs then go side
# by side, longest first, and a failed one stops none of the others. The
# bitstream is packed from seed 7 of the same place and route.
RELEASE_JOBS ?= 6
RELEASE_LONG := top-full release-image gate-smoke rates coverage engine-full link-skew-full link-review-full \
                trace-wrap four-state \
                model-results lane-ooc link-ooc dsp-ooc mem-ooc eth-ooc trace-ooc model

.PHONY: release-image bitstream-pack

release-image: pnr-seeds
	$(MAKE) --no-print-directory bitstream-pack

bitstream-pack:
	test -f $(BUILD)/top/seed7/selt_top.config || { echo "bitstream-pack: no routed seed 7"; exit 1; }
	ecppack --compress $(BUILD)/top/seed7/selt_top.config $(BUILD)/top/selt_top.bit
	ls -l $(BUILD)/top/selt_top.bit

release:
	status=0; \
	$(MAKE) --no-print-directory -j 8 check || { echo "release: check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) $(RELEASE_LONG) || { echo "release: a long run FAILED"; status=1; }; \
	echo "release: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status
