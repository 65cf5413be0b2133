# =============================================================================
# model.mk
# Reference model checks and golden fit vectors
# =============================================================================

MODEL_PYTHON ?= python3
MODEL_OUT    := build/model

.PHONY: model
model:
	mkdir -p $(MODEL_OUT)
	$(MODEL_PYTHON) model/gen_vectors.py $(MODEL_OUT)/fit_vectors.hex
	$(MODEL_PYTHON) model/check_model.py --vectors $(MODEL_OUT)/fit_vectors.hex
