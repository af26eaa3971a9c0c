# ------------------------------------------------------------------
# model-line.mk - line model, length tables and model experiments
# ------------------------------------------------------------------
.PHONY: length-tables model-line-check model-results loop-judge noise-mode noise-floor \
        noise-floor-check

TEST_TARGETS += model-line-check noise-floor-check

# delay-to-length tables in tests/cases
length-tables:
	$(PYTHON) -m model.selt.length

model-line-check:
	$(PYTHON) -m model.experiments.line_check

# loop length on the judging loops, drawn apart from the development loops
loop-judge:
	mkdir -p $(BUILD)/model-line
	$(PYTHON) -m model.experiments.loop_judge --out $(BUILD)/model-line

# engine floor table of the noise conversion in tests/cases
noise-floor:
	$(PYTHON) -m model.selt.quiet --floor

noise-floor-check:
	$(PYTHON) -m model.selt.quiet --check

# quiet-line noise mode runs alone
noise-mode:
	mkdir -p $(BUILD)/model-line
	$(PYTHON) -m model.experiments.noise_mode --out $(BUILD)/model-line

# Every experiment runs even when an earlier one reports a miss, and the
# target fails at the end if any did.
model-results: model-line-check
	mkdir -p $(BUILD)/model-line
	status=0; \
	$(PYTHON) -m model.experiments.loop_length --out $(BUILD)/model-line || status=1; \
	$(PYTHON) -m model.experiments.loop_dev --out $(BUILD)/model-line || status=1; \
	$(PYTHON) -m model.experiments.loop_judge --out $(BUILD)/model-line || status=1; \
	$(PYTHON) -m model.experiments.noise_floor --out $(BUILD)/model-line || status=1; \
	$(PYTHON) -m model.experiments.quotient_width --out $(BUILD)/model-line || status=1; \
	$(PYTHON) -m model.experiments.noise_mode --out $(BUILD)/model-line || status=1; \
	exit $$status
