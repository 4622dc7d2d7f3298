# CONTINUOUS INTEGRATION
# Function checks at both levels of release 1.2 and at the partition of the
# noise alarm ECO, early constraint checks, the partition through global placement with
# the floorplan checks, and the checks' own failure cases. The groups run
# side by side.
CI_SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function-top ci-function-dsp ci-function-eco-top ci-function-eco-dsp ci-early ci-model

ci:
	$(MAKE) -j 5 ci-function-top ci-function-dsp ci-function-eco-dsp ci-model ci-early-chain

ci-function-top:
	signoff run signoff/mahlab_rx.toml --only $(FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_top

ci-function-dsp:
	signoff run signoff/rx_dsp.toml --only $(FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_dsp

# Release 1.3: the same checks on the noise alarm ECO's patched RTL and bench.
# CI runs the partition's; the top's passed its bench but its coverage and
# mutants have not run whole, so it stands outside ci.
ci-function-eco-top: $(ECO_DESIGNS)
	signoff run signoff/mahlab_rx_eco.toml --only $(FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_eco_top

ci-function-eco-dsp: $(ECO_DESIGNS)
	signoff run signoff/rx_dsp_eco.toml --only $(FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_eco_dsp

ci-model:
	$(MAKE) model-check

# The early runs judge the placed partition and the top's netlist, so they
# follow the flow.
.PHONY: ci-early-chain
ci-early-chain: ci-flow check-selftest $(BUILD)/mahlab_rx/synth.v
	signoff run signoff/rx_dsp.toml --early $(BUILD)/rx_dsp/place_global.odb -j 2 --out $(BUILD)/signoff/ci_early_dsp
	signoff run signoff/mahlab_rx.toml --early $(BUILD)/mahlab_rx/synth.v -j 2 --out $(BUILD)/signoff/ci_early_top
