# ------------------------------------------------------------------
# model-core.mk - model test vectors for the RTL benches
# ------------------------------------------------------------------
VECTORS_DIR ?= $(BUILD)/vectors

.PHONY: vectors vectors-short model-vectors

vectors-short:
	$(PYTHON) -m model.selt.vectors --out $(VECTORS_DIR)/short --short
	$(PYTHON) -m model.selt.vectors --out $(VECTORS_DIR)/short --verify

vectors: vectors-short
	$(PYTHON) -m model.selt.vectors --out $(VECTORS_DIR)/full
	$(PYTHON) -m model.selt.vectors --out $(VECTORS_DIR)/full --verify

model-vectors: vectors-short

TEST_TARGETS += model-vectors
