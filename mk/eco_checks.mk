# NOISE ALARM ECO: OWN CHECKS
# Every own check of make own-checks on the ECO'd chip: the ECO partition's
# layout, netlist, parasitics and views, the released top's database, netlist
# and parasitics, the ECO chip's GDS, and the patched copy's design.json, RTL,
# bench and test cases. ECO_OUTPUTS is the folder that holds the ECO's
# layout/build/rx_dsp and chip/mahlab_rx.gds, and results go to its checks/.
ECO_OUTPUTS = $(ECO_DIR)
ECO_PARTITION = $(ECO_OUTPUTS)/layout/build/rx_dsp
ECO_CHIP_GDS = $(ECO_OUTPUTS)/chip/mahlab_rx.gds
ECO_CHECKS = $(abspath $(ECO_OUTPUTS))/checks
ECO_SOURCE = $(abspath $(ECO_SRC))
ECO_OWN_CHECKS = $(OWN_CHECKS) eco-top-unchanged

.PHONY: eco-own-checks eco-checked-build

# CHECKED BUILD
# A folder laid out as the build's, whose rx_dsp and mahlab_rx entries link
# to the files that the checks read. The links are made by a recipe with no
# prerequisites, since a file of the ECO partition named as one would start
# the ECO's layout rules. A missing file is listed and fails the target, and
# the checks that read it fail on their own.
ECO_CHECKED_BUILD = $(ECO_CHECKS)/build
ECO_PARTITION_FILES = finish.odb finish.def finish.v rx_dsp.spef rx_dsp.gds rx_dsp.lef \
  $(foreach corner,slow typ fast,rx_dsp_$(corner).spef rx_dsp_$(corner).lib)
ECO_TOP_FILES = finish.odb finish.def finish.v mahlab_rx.spef $(foreach corner,slow typ fast,mahlab_rx_$(corner).spef)
ECO_LINKS = $(foreach file,$(ECO_PARTITION_FILES),rx_dsp/$(file)=$(abspath $(ECO_PARTITION)/$(file))) \
  $(foreach file,$(ECO_TOP_FILES),mahlab_rx/$(file)=$(abspath $(BUILD)/mahlab_rx/$(file))) \
  mahlab_rx/mahlab_rx.gds=$(abspath $(ECO_CHIP_GDS))

eco-checked-build:
	@mkdir -p $(ECO_CHECKED_BUILD)/rx_dsp $(ECO_CHECKED_BUILD)/mahlab_rx
	@rm -f $(ECO_CHECKED_BUILD)/rx_dsp/* $(ECO_CHECKED_BUILD)/mahlab_rx/*
	@missing=0; \
	for link in $(ECO_LINKS); do \
	  file=$${link#*=}; \
	  if [ -f $$file ]; then ln -s $$file $(ECO_CHECKED_BUILD)/$${link%%=*}; \
	  else echo "missing input: $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "FAIL ECO checked build: $$missing missing inputs"; exit 1; fi; \
	echo "ECO checked build: $(ECO_CHECKED_BUILD) from $(ECO_PARTITION) and $(ECO_CHIP_GDS)"

# SETTINGS OF THE CHECKS
# The bench's files, period and runs come from the patched design.json, read
# once eco-source has made the copy.
ECO_BENCH_QUERY = python3 -c 'import json, sys; d = json.load(open(sys.argv[2])); print(eval(sys.argv[1]))'
# Until the copy exists the settings stay empty, and eco-own-checks stops.
ECO_DESIGN_JSON = $(wildcard $(ECO_SOURCE)/design.json)
ECO_BENCH_RTL = $(if $(ECO_DESIGN_JSON),$(addprefix $(ECO_SOURCE)/,$(shell $(ECO_BENCH_QUERY) '" ".join(d["files"])' $(ECO_DESIGN_JSON))))
ECO_BENCH_TB = $(if $(ECO_DESIGN_JSON),$(addprefix $(ECO_SOURCE)/,$(shell $(ECO_BENCH_QUERY) '" ".join(d["bench"]["files"])' $(ECO_DESIGN_JSON))))
ECO_BENCH_PERIOD = $(if $(ECO_DESIGN_JSON),$(shell $(ECO_BENCH_QUERY) 'd["clocks"][0]["period_ns"]' $(ECO_DESIGN_JSON)))
ECO_BENCH_PLUSARGS = $(if $(ECO_DESIGN_JSON),$(shell $(ECO_BENCH_QUERY) '" ".join(a.replace(" ", "@") for a in d["bench"]["plusargs"])' $(ECO_DESIGN_JSON)))

ECO_CHECK_SETTINGS = CHECKED_BUILD=$(ECO_CHECKED_BUILD) CHECKED_SOURCE=$(ECO_SOURCE) \
  CHECKS_DIR=$(ECO_CHECKS) POWER_BUILD=$(ECO_CHECKS)/power SCAN_DIR=$(ECO_CHECKS)/scan GATE_DIR=$(ECO_CHECKS)/gate \
  BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_TB="$(ECO_BENCH_TB)" BENCH_PERIOD=$(ECO_BENCH_PERIOD) \
  BENCH_PLUSARGS="$(ECO_BENCH_PLUSARGS)"

# CHECKS
# Each check runs even when another fails, with the same rule as in make
# own-checks and the settings above.
eco-own-checks: $(ECO_DIR)/source.done
	@test -n "$(ECO_BENCH_RTL)" && test -n "$(ECO_BENCH_PLUSARGS)" || { echo "no bench in $(ECO_SOURCE)/design.json"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory eco-checked-build || failed=" checked-build"; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; \
	echo "ECO own checks passed: $(ECO_OWN_CHECKS)"
