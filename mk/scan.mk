# SCAN
# Shift simulation of the final chip netlist through all eight chains, and
# its own failure cases on damaged copies of the partition's netlist.
SCAN_THREADS ?= 3
SCAN_DIR = $(BUILD)/scan
SCAN_NETLISTS = $(CHECKED_BUILD)/mahlab_rx/finish.v $(CHECKED_BUILD)/rx_dsp/finish.v

.PHONY: scan-flush scan-selftest

scan-flush:
	scripts/scan_flush.sh -j $(SCAN_THREADS) -o $(SCAN_DIR)/flush $(SCAN_NETLISTS)

scan-selftest:
	tests/scan/selftest.sh -j $(SCAN_THREADS) -o $(SCAN_DIR)/selftest $(SCAN_NETLISTS)
