# ---------------------------------------------------------------------------
# model.mk  Reference model checks and test case generation
# ---------------------------------------------------------------------------

MODEL_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON    ?= python3

.PHONY: model cases dynamic-range

model:
	$(PYTHON) $(MODEL_DIR)/check_model.py

cases:
	$(PYTHON) $(MODEL_DIR)/cases.py

dynamic-range:
	$(PYTHON) $(MODEL_DIR)/dynamic_range.py
