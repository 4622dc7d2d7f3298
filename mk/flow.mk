# SETTINGS
OPENROAD = openroad -exit -no_init -threads $(THREADS)
YOSYS = yosys -q
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
RX_DSP_RTL := $(shell $(DESIGN_FILES) designs/rx_dsp.json)
TOP_RTL := $(shell $(DESIGN_FILES) design.json)

SDC_rx_dsp = constraints/rx_dsp.func.sdc
SDC_mahlab_rx = constraints/mahlab_rx.func.sdc
SDC_FILES_rx_dsp = $(wildcard constraints/rx_dsp.*.sdc)
SDC_FILES_mahlab_rx = $(wildcard constraints/mahlab_rx.*.sdc)

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
# library whose unit is the picofarad, which stops the resizer (RSZ-0169).
# Its delay tables end at 0.064 pF, so the flow reads copies with that limit.
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS = $(foreach master,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(BUILD)/kit/$(master)_$(corner).lib))

$(BUILD)/kit/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	grep -q 'max_capacitance : "0.064"' $@

FLOW_LIB = flow/lib/libraries.tcl flow/lib/stage.tcl flow/lib/place.tcl $(SRAM_LIBS)

.PHONY: FORCE synth floorplan pdn place_global place_detail place views images ci-flow check-flow check-selftest

# STAMPS
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a newer date alone.
define write_stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "THREADS=$(THREADS) $(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD stage: level, stage, the stage before, further inputs
define openroad_stage
$(BUILD)/$(1)/$(2).stamp: $(3) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(FLOW_LIB) $(4) FORCE
	$$(call write_stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	SDC_FILE=$(SDC_$(1)) $$(OPENROAD) -log $$(@D)/logs/$(2).log flow/$(1)/$(2).tcl
endef

# SYNTHESIS
$(BUILD)/rx_dsp/synth.stamp: $(RX_DSP_RTL) flow/rx_dsp/setup.tcl flow/rx_dsp/synth.tcl flow/lib/synth.tcl flow/lib/libraries.tcl $(SRAM_LIBS) FORCE
	$(call write_stamp,LANES=$(LANES))

$(BUILD)/rx_dsp/synth.v: $(BUILD)/rx_dsp/synth.stamp
	RTL_FILES="$(RX_DSP_RTL)" LANES=$(LANES) $(YOSYS) -l $(@D)/logs/synth.log -c flow/rx_dsp/synth.tcl

$(BUILD)/mahlab_rx/synth.stamp: $(TOP_RTL) flow/mahlab_rx/setup.tcl flow/mahlab_rx/synth.tcl flow/lib/synth.tcl flow/lib/libraries.tcl $(SRAM_LIBS) FORCE
	$(call write_stamp)

$(BUILD)/mahlab_rx/synth.v: $(BUILD)/mahlab_rx/synth.stamp
	RTL_FILES="$(TOP_RTL)" $(YOSYS) -l $(@D)/logs/synth.log -c flow/mahlab_rx/synth.tcl

# PARTITION
$(eval $(call openroad_stage,rx_dsp,floorplan,$(BUILD)/rx_dsp/synth.v,$(SDC_FILES_rx_dsp) flow/lib/scan.tcl))
$(eval $(call openroad_stage,rx_dsp,pdn,$(BUILD)/rx_dsp/floorplan.odb,))
$(eval $(call openroad_stage,rx_dsp,place_global,$(BUILD)/rx_dsp/pdn.odb,$(SDC_FILES_rx_dsp)))
$(eval $(call openroad_stage,rx_dsp,place_detail,$(BUILD)/rx_dsp/place_global.odb,$(SDC_FILES_rx_dsp)))

# The top sees the partition through its abstract and a timing model for
# each corner. write_timing_model counts the clock port's driving cell into
# every arc, so the models come from the func SDC without set_driving_cell.
$(BUILD)/rx_dsp/model.sdc: $(SDC_rx_dsp) constraints/rx_dsp.common.sdc
	@mkdir -p $(@D)
	sed -e '/^source constraints\/rx_dsp.common.sdc/{r constraints/rx_dsp.common.sdc' -e 'd}' $< | grep -v '^set_driving_cell' > $@
	grep -q '^create_clock' $@
	! grep -q 'source constraints/\|set_driving_cell' $@

# The views come from the routed partition; ABSTRACT_STAGE=cts lets the top
# start from the clock tree stage while the partition routes.
ABSTRACT_STAGE ?= finish
ABSTRACT_INPUTS = $(BUILD)/rx_dsp/$(ABSTRACT_STAGE).odb $(if $(filter finish,$(ABSTRACT_STAGE)),$(BUILD)/rx_dsp/rx_dsp.spef)

$(BUILD)/rx_dsp/abstract.stamp: $(ABSTRACT_INPUTS) $(BUILD)/rx_dsp/model.sdc flow/rx_dsp/setup.tcl flow/rx_dsp/abstract.tcl $(FLOW_LIB) FORCE
	$(call write_stamp,ABSTRACT_STAGE=$(ABSTRACT_STAGE))

$(BUILD)/rx_dsp/rx_dsp.lef $(BUILD)/rx_dsp/rx_dsp_slow.lib &: $(BUILD)/rx_dsp/abstract.stamp
	CORNER=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE) SDC_FILE=$(BUILD)/rx_dsp/model.sdc $(OPENROAD) -log $(@D)/logs/abstract_slow.log flow/rx_dsp/abstract.tcl

$(BUILD)/rx_dsp/rx_dsp_%.lib: $(BUILD)/rx_dsp/abstract.stamp
	CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) SDC_FILE=$(BUILD)/rx_dsp/model.sdc $(OPENROAD) -log $(@D)/logs/abstract_$*.log flow/rx_dsp/abstract.tcl

RX_DSP_VIEWS = $(BUILD)/rx_dsp/rx_dsp.lef $(foreach corner,slow typ fast,$(BUILD)/rx_dsp/rx_dsp_$(corner).lib)
views: $(RX_DSP_VIEWS)

# TOP
$(eval $(call openroad_stage,mahlab_rx,floorplan,$(BUILD)/mahlab_rx/synth.v,$(SDC_FILES_mahlab_rx) flow/lib/scan.tcl $(BUILD)/rx_dsp/rx_dsp.lef))
$(eval $(call openroad_stage,mahlab_rx,pdn,$(BUILD)/mahlab_rx/floorplan.odb,$(BUILD)/rx_dsp/rx_dsp.lef))
$(eval $(call openroad_stage,mahlab_rx,place_global,$(BUILD)/mahlab_rx/pdn.odb,$(SDC_FILES_mahlab_rx) flow/lib/clocks.tcl $(BUILD)/rx_dsp/rx_dsp.lef $(BUILD)/rx_dsp/rx_dsp_slow.lib))
$(eval $(call openroad_stage,mahlab_rx,place_detail,$(BUILD)/mahlab_rx/place_global.odb,$(SDC_FILES_mahlab_rx) flow/lib/clocks.tcl $(BUILD)/rx_dsp/rx_dsp.lef $(BUILD)/rx_dsp/rx_dsp_slow.lib))

# TARGETS
synth: $(BUILD)/rx_dsp/synth.v $(BUILD)/mahlab_rx/synth.v
floorplan: $(BUILD)/rx_dsp/floorplan.odb $(BUILD)/mahlab_rx/floorplan.odb
pdn: $(BUILD)/rx_dsp/pdn.odb $(BUILD)/mahlab_rx/pdn.odb
place_global: $(BUILD)/rx_dsp/place_global.odb $(BUILD)/mahlab_rx/place_global.odb
place_detail: $(BUILD)/rx_dsp/place_detail.odb $(BUILD)/mahlab_rx/place_detail.odb
place: place_detail

# PICTURES
$(BUILD)/%/place_detail.def: $(BUILD)/%/place_detail.odb scripts/write_def.tcl
	DB=$< DEF=$@ $(OPENROAD) scripts/write_def.tcl

$(BUILD)/rx_dsp/place_detail.png: $(BUILD)/rx_dsp/place_detail.def scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $@ --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  --lef $(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

$(BUILD)/mahlab_rx/place_detail.png: $(BUILD)/mahlab_rx/place_detail.def $(BUILD)/rx_dsp/rx_dsp.lef scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $@ --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  --lef $(KIT_LEF)/sg13g2_io.lef --lef $(KIT_LEF)/bondpad_70x70.lef --lef $(BUILD)/rx_dsp/rx_dsp.lef

images: $(BUILD)/rx_dsp/place_detail.png $(BUILD)/mahlab_rx/place_detail.png

# CHECKS
# CI places the partition globally and holds it to the floorplan, its
# constraints, legal macros and connected supplies.
check_flow = LEVEL=$(1) DB=$(2) SDC_FILE=$(SDC_$(1)) $(OPENROAD) -log $(3)

ci-flow: $(BUILD)/rx_dsp/place_global.odb
	$(call check_flow,rx_dsp,$<,$(BUILD)/rx_dsp/logs/check_floorplan.log) scripts/check_floorplan.tcl
	$(call check_flow,rx_dsp,$<,$(BUILD)/rx_dsp/logs/check_constraints.log) scripts/check_constraints.tcl

check-flow: $(BUILD)/rx_dsp/place_detail.odb $(BUILD)/mahlab_rx/place_detail.odb
	$(call check_flow,rx_dsp,$(BUILD)/rx_dsp/place_detail.odb,$(BUILD)/rx_dsp/logs/check_floorplan.log) scripts/check_floorplan.tcl
	$(call check_flow,rx_dsp,$(BUILD)/rx_dsp/place_detail.odb,$(BUILD)/rx_dsp/logs/check_constraints.log) scripts/check_constraints.tcl
	$(call check_flow,mahlab_rx,$(BUILD)/mahlab_rx/place_detail.odb,$(BUILD)/mahlab_rx/logs/check_floorplan.log) scripts/check_floorplan.tcl
	$(call check_flow,mahlab_rx,$(BUILD)/mahlab_rx/place_detail.odb,$(BUILD)/mahlab_rx/logs/check_constraints.log) scripts/check_constraints.tcl

# Each check must fail on a copy of the partition damaged in its own way.
check-selftest: $(BUILD)/rx_dsp/place_global.odb
	THREADS=$(THREADS) scripts/check_selftest.sh $<
