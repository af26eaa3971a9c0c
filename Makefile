# ------------------------------------------------------------------
# Makefile - build, test and implementation targets
# ------------------------------------------------------------------
PYTHON ?= python3
BUILD  ?= build

.PHONY: all check test lint model-test tables tables-check mutants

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

test: tables-check model-test lint $(TEST_TARGETS)

# planted faults, each caught by its own check
mutants:
	$(PYTHON) scripts/mutants.py run --jobs 3 --build $(BUILD)

check: test
	$(MAKE) --no-print-directory mutants
	@echo "check: $(words tables-check model-test $(LINT_TARGETS) $(TEST_TARGETS) mutants) passed, 0 failed"
