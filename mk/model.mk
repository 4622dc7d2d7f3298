PYTHON ?= python3

.PHONY: cases model-check

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/check_model.py --scratch $(BUILD)/model
