# SCAN
# Shift simulation of the final chip netlist through all eight chains, and
# its own failure cases on damaged copies of the partition's netlist.
SCAN_THREADS ?= 3
SCAN_NETLISTS = $(BUILD)/mahlab_rx/finish.v $(BUILD)/rx_dsp/finish.v

.PHONY: scan-flush scan-selftest

scan-flush:
	scripts/scan_flush.sh -j $(SCAN_THREADS) -o $(BUILD)/scan/flush $(SCAN_NETLISTS)

scan-selftest:
	tests/scan/selftest.sh -j $(SCAN_THREADS) -o $(BUILD)/scan/selftest $(SCAN_NETLISTS)
