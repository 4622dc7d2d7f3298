# OWN CHECKS
CHECKS_DIR = $(BUILD)/checks

.PHONY: four-state tm2-spacing clock-slew checks checks-selftest

checks: four-state tm2-spacing clock-slew

# FOUR-STATE RESET
# rst_n is held for the design specification's minimum pad reset (Resets).
RESET_NS = 100

four-state: tb/four_state_tb.sv scripts/four_state_reset.py
	python3 scripts/four_state_reset.py --reset-ns $(RESET_NS) --work $(CHECKS_DIR)/four_state
