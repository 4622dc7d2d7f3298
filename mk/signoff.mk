# SIGN-OFF
# make signoff builds both levels to GDS, runs the partition's whole
# sign-off and then the top's, and then the project's own checks. Every step
# runs even when one before it fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8
OWN_CHECKS = checks flat-timing idle-power ir-drop scan-flush

.PHONY: signoff signoff-rx_dsp signoff-mahlab_rx own-checks handoff

signoff-rx_dsp: gds
	signoff run signoff/rx_dsp.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rx_dsp

signoff-mahlab_rx: gds
	signoff run signoff/mahlab_rx.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mahlab_rx

own-checks: gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

signoff: handoff
	@failed=""; \
	for step in signoff-rx_dsp signoff-mahlab_rx own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# What chip integration takes: each level's GDS, netlist, parasitics and
# constraints, and the partition's abstract and timing views.
HANDOFF = $(BUILD)/handoff

handoff: gds $(RX_DSP_VIEWS) $(BUILD)/rx_dsp/rx_dsp.spef
	mkdir -p $(HANDOFF)/rx_dsp $(HANDOFF)/mahlab_rx
	cp $(BUILD)/rx_dsp/rx_dsp.gds $(BUILD)/rx_dsp/rx_dsp.lef $(BUILD)/rx_dsp/rx_dsp.spef $(HANDOFF)/rx_dsp/
	cp $(foreach corner,slow typ fast,$(BUILD)/rx_dsp/rx_dsp_$(corner).lib) $(HANDOFF)/rx_dsp/
	cp $(BUILD)/rx_dsp/finish.v $(HANDOFF)/rx_dsp/rx_dsp.v
	cp $(SDC_FILES_rx_dsp) $(HANDOFF)/rx_dsp/
	cp $(BUILD)/mahlab_rx/mahlab_rx.gds $(BUILD)/mahlab_rx/mahlab_rx.spef $(HANDOFF)/mahlab_rx/
	cp $(BUILD)/mahlab_rx/finish.v $(HANDOFF)/mahlab_rx/mahlab_rx.v
	cp $(SDC_FILES_mahlab_rx) $(HANDOFF)/mahlab_rx/
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
