# ============================================================================
# model.mk
# Reference model test suite
# ============================================================================

PYTHON ?= python3

.PHONY: model-test

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_rxc_model.py
