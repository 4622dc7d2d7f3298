# CONTINUOUS INTEGRATION
# Function checks at both levels, the partition bench, early constraint
# checks, the partition through global placement with the floorplan checks,
# and the checks' own failure cases. The groups run side by side.
CI_SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function-top ci-function-dsp ci-early ci-model

ci:
	$(MAKE) -j 5 ci-function-top ci-function-dsp ci-model ci-early-chain bench-partition

ci-function-top:
	signoff run signoff/mahlab_rx.toml --only $(FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_top

ci-function-dsp:
	signoff run signoff/rx_dsp.toml --only $(FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_dsp

ci-model:
	$(MAKE) model-check

# The early runs judge the placed partition and the top's netlist, so they
# follow the flow.
.PHONY: ci-early-chain
ci-early-chain: ci-flow check-selftest $(BUILD)/mahlab_rx/synth.v
	signoff run signoff/rx_dsp.toml --early $(BUILD)/rx_dsp/place_global.odb -j 2 --out $(BUILD)/signoff/ci_early_dsp
	signoff run signoff/mahlab_rx.toml --early $(BUILD)/mahlab_rx/synth.v -j 2 --out $(BUILD)/signoff/ci_early_top
