# SIGN-OFF
# make signoff builds both levels to GDS, runs the partition's whole
# sign-off and then the top's, and beside them the hand-off views and the
# project's own checks, each with its own threads. Every step runs even
# when another fails, and the target fails if any did.
#
# The top's sign-off starts only once the partition's has ended, since the
# top's lvs and levels read the partition's report; started beside it, the
# top's lvs found no report and failed. A release runs with
# SIGNOFF_FLAGS=--release, which compares the figures with runs/signoff.csv;
# --record writes that file in a run of its own, as the two cannot be
# combined.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
OWN_CHECKS = four-state tm2-spacing clock-slew scan-enable flat-timing idle-power ir-drop scan-flush gate-checks

.PHONY: signoff signoff-levels signoff-rx_dsp signoff-mahlab_rx own-checks handoff

signoff-rx_dsp: $(BUILD)/rx_dsp/rx_dsp.gds
	signoff run signoff/rx_dsp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rx_dsp

signoff-mahlab_rx: gds
	signoff run signoff/mahlab_rx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mahlab_rx

own-checks: gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

signoff-levels: gds
	@failed=""; \
	$(MAKE) --no-print-directory signoff-rx_dsp || failed="$$failed rx_dsp"; \
	$(MAKE) --no-print-directory signoff-mahlab_rx || failed="$$failed mahlab_rx"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

signoff:
	@$(MAKE) --no-print-directory -k -j 3 --output-sync=target handoff signoff-levels own-checks \
	  || { echo "sign-off steps failed"; exit 1; }

# HAND-OFF VIEWS
# What chip integration takes: the filled chip with its seal ring, the
# partition's layout, abstract and timing views, both netlists, parasitics
# at each corner, every mode's constraints with the common file written in,
# and the scan chains in shift order. Views are copied from the build as it
# stands. The floorplan check holds the final layout's pads to the pad list,
# and the last check fails on any view that is missing.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist

.PHONY: handoff-views handoff-selftest pad-selftest

handoff: gds $(RX_DSP_VIEWS)
	$(MAKE) --no-print-directory handoff-views

# The partition's folder and the chip's GDS can be another build's, such as
# the ECO's.
HANDOFF_PARTITION = $(BUILD)/rx_dsp
HANDOFF_CHIP_GDS = $(BUILD)/mahlab_rx/mahlab_rx.gds

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rx_dsp $(HANDOFF)/mahlab_rx
	-cp $(HANDOFF_CHIP_GDS) $(HANDOFF)/mahlab_rx/
	-cp $(HANDOFF_PARTITION)/rx_dsp.gds $(HANDOFF_PARTITION)/rx_dsp.lef $(HANDOFF)/rx_dsp/
	-cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/rx_dsp_$(corner).lib) $(HANDOFF)/rx_dsp/
	-cp $(HANDOFF_PARTITION)/finish.v $(HANDOFF)/rx_dsp/rx_dsp.v
	-cp $(BUILD)/mahlab_rx/finish.v $(HANDOFF)/mahlab_rx/mahlab_rx.v
	-cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/rx_dsp_$(corner).spef) $(HANDOFF)/rx_dsp/
	-cp $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/mahlab_rx/mahlab_rx_$(corner).spef) $(HANDOFF)/mahlab_rx/
	for level in rx_dsp mahlab_rx; do \
	  for mode in $(HANDOFF_MODES); do \
	    sed -e "/^source constraints\/$$level.common.sdc/{r constraints/$$level.common.sdc" -e 'd}' \
	      constraints/$$level.$$mode.sdc > $(HANDOFF)/$$level/$$level.$$mode.sdc; \
	  done; \
	done
	LEVEL=rx_dsp DB=$(HANDOFF_PARTITION)/finish.odb OUT=$(HANDOFF)/rx_dsp/rx_dsp.scan_chains \
	  $(OPENROAD) -log $(HANDOFF_PARTITION)/logs/scan_chains.log scripts/handoff_scan_chains.tcl
	LEVEL=mahlab_rx DB=$(BUILD)/mahlab_rx/finish.odb PARTITION_CHAINS=$(HANDOFF)/rx_dsp/rx_dsp.scan_chains \
	  OUT=$(HANDOFF)/mahlab_rx/mahlab_rx.scan_chains \
	  $(OPENROAD) -log $(BUILD)/mahlab_rx/logs/scan_chains.log scripts/handoff_scan_chains.tcl
	LEVEL=mahlab_rx DB=$(BUILD)/mahlab_rx/finish.odb \
	  $(OPENROAD) -log $(BUILD)/mahlab_rx/logs/check_floorplan_finish.log scripts/check_floorplan.tcl
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF)
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# The check must pass on the hand-off and fail on copies of it with a view
# left out, the seal ring taken out, a mode's SDC that still sources the
# common file, and the slow and fast parasitics swapped.
handoff-selftest:
	scripts/handoff_selftest.sh $(HANDOFF) $(BUILD)/handoff_selftest

# The pad list of the integration notes against the placed top, and the
# floorplan check failing on a copy with two pads swapped
pad-selftest: $(BUILD)/mahlab_rx/place_detail.odb
	THREADS=$(THREADS) scripts/check_selftest.sh --pads $<
