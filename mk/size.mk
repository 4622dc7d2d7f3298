# SIZE BREAKDOWN
# Yosys stays on two threads, since the breakdown runs beside the flow.
SIZE_DIR = $(BUILD)/size
SIZE_YOSYS = YOSYS_MAX_THREADS=2 $(YOSYS)
SIZE_RTL_rx_dsp = $(RX_DSP_RTL)
SIZE_RTL_mahlab_rx = $(TOP_RTL)

.PHONY: size-breakdown

$(SIZE_DIR)/%.mapped.json: $(BUILD)/%/synth.v scripts/size_breakdown.tcl flow/lib/synth.tcl
	@mkdir -p $(@D)
	LEVEL=$* OUT=$(@D) RTL_FILES="$(SIZE_RTL_$*)" $(SIZE_YOSYS) -l $(@D)/$*.log -c scripts/size_breakdown.tcl

size-breakdown: $(SIZE_DIR)/rx_dsp.mapped.json $(SIZE_DIR)/mahlab_rx.mapped.json scripts/size_breakdown.py
	python3 scripts/size_breakdown.py $(SIZE_DIR) > $(SIZE_DIR)/breakdown.rst
	cat $(SIZE_DIR)/breakdown.rst
