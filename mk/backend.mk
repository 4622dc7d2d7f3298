# SETTINGS
# Clock tree, routing and finishing run with threads of their own, so that
# a new count reruns them and not the stages before.
BACKEND_THREADS ?= 8
OPENROAD_BACKEND = openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_LIB = $(FLOW_LIB) flow/lib/backend.tcl flow/lib/clock_reach.tcl

KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS = $(KIT_PLATFORM)/gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

.PHONY: cts route finish gds

# OpenROAD stage after placement: level, stage, the stage before, further inputs
define backend_stage
$(BUILD)/$(1)/$(2).stamp: $(3) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(BACKEND_LIB) $(4) FORCE
	$$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	STAGE_INPUT=$(basename $(notdir $(3))) SDC_FILE=$(SDC_$(1)) $$(OPENROAD_BACKEND) -log $$(@D)/logs/$(2).log flow/$(1)/$(2).tcl
endef

# PARTITION
$(eval $(call backend_stage,rx_dsp,cts,$(BUILD)/rx_dsp/place_detail.odb,$(SDC_FILES_rx_dsp) flow/rx_dsp/skew.tcl flow/rx_dsp/trunk.tcl))
$(eval $(call backend_stage,rx_dsp,route_global,$(BUILD)/rx_dsp/cts.odb,$(SDC_FILES_rx_dsp)))
$(eval $(call backend_stage,rx_dsp,route,$(BUILD)/rx_dsp/route_global.odb,$(SDC_FILES_rx_dsp)))
# The routed block is extracted in a session that saves no database, since
# the router cannot read back wires that extraction has ordered anew.
$(BUILD)/rx_dsp/%.spef: $(BUILD)/rx_dsp/%.odb flow/rx_dsp/route_spef.tcl $(BACKEND_LIB)
	STAGE=$* SDC_FILE=$(SDC_rx_dsp) $(OPENROAD_BACKEND) -log $(@D)/logs/$*_spef.log flow/rx_dsp/route_spef.tcl

# ECO PASSES
# Each pass repairs on the parasitics extracted from the one before, routes
# again only what it touched, and is extracted for the next. A third pass
# made r14 worse (-1.205 ns, recovery through a delay cell that the design
# repair took for a fanout buffer), so two passes stand.
ECO_PASSES = 2
define eco_pass
$(BUILD)/rx_dsp/eco_$(1).stamp: $(BUILD)/rx_dsp/$(2).odb $(BUILD)/rx_dsp/$(2).spef flow/rx_dsp/setup.tcl flow/rx_dsp/eco.tcl flow/rx_dsp/skew.tcl flow/lib/eco.tcl $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE
	$$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(BUILD)/rx_dsp/eco_$(1).odb: $(BUILD)/rx_dsp/eco_$(1).stamp
	ECO_INPUT=$(2) ECO_OUTPUT=eco_$(1) SDC_FILE=$(SDC_rx_dsp) $$(OPENROAD_BACKEND) -log $$(@D)/logs/eco_$(1).log flow/rx_dsp/eco.tcl
endef
$(eval $(call eco_pass,1,route))
$(eval $(call eco_pass,2,eco_1))
ECO_LAST = $(BUILD)/rx_dsp/eco_$(ECO_PASSES)

# The last pass's slow drivers on paths still short hand their loads to a
# buffer of their own, and the launching registers take an earlier clock
# (flow/rx_dsp/split.tcl), in two rounds, each on the extraction of the one
# before.
$(BUILD)/rx_dsp/eco_split.stamp: $(ECO_LAST).odb $(ECO_LAST).spef flow/rx_dsp/setup.tcl flow/rx_dsp/split.tcl flow/lib/eco.tcl $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE
	$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(BUILD)/rx_dsp/eco_split.odb: $(BUILD)/rx_dsp/eco_split.stamp
	ECO_INPUT=eco_$(ECO_PASSES) ECO_OUTPUT=eco_split SDC_FILE=$(SDC_rx_dsp) $(OPENROAD_BACKEND) -log $(@D)/logs/eco_split.log flow/rx_dsp/split.tcl

$(BUILD)/rx_dsp/eco_split_2.stamp: $(BUILD)/rx_dsp/eco_split.odb $(BUILD)/rx_dsp/eco_split.spef flow/rx_dsp/setup.tcl flow/rx_dsp/split.tcl flow/lib/eco.tcl $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE
	$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(BUILD)/rx_dsp/eco_split_2.odb: $(BUILD)/rx_dsp/eco_split_2.stamp
	ECO_INPUT=eco_split ECO_OUTPUT=eco_split_2 SDC_FILE=$(SDC_rx_dsp) $(OPENROAD_BACKEND) -log $(@D)/logs/eco_split_2.log flow/rx_dsp/split.tcl

$(eval $(call backend_stage,rx_dsp,finish,$(BUILD)/rx_dsp/eco_split_2.odb,$(SDC_FILES_rx_dsp) flow/rx_dsp/fill.tcl flow/rx_dsp/fill.json))

# TOP
$(eval $(call backend_stage,mahlab_rx,cts,$(BUILD)/mahlab_rx/place_detail.odb,$(SDC_FILES_mahlab_rx) flow/mahlab_rx/test_clocks.tcl flow/rx_dsp/trunk.tcl $(RX_DSP_VIEWS)))
$(eval $(call backend_stage,mahlab_rx,hold,$(BUILD)/mahlab_rx/cts.odb,$(SDC_FILES_mahlab_rx) $(RX_DSP_VIEWS)))
$(eval $(call backend_stage,mahlab_rx,shift,$(BUILD)/mahlab_rx/hold.odb,$(SDC_FILES_mahlab_rx) flow/mahlab_rx/test_mode.tcl flow/mahlab_rx/test_clocks.tcl $(RX_DSP_VIEWS)))
$(eval $(call backend_stage,mahlab_rx,bist,$(BUILD)/mahlab_rx/shift.odb,$(SDC_FILES_mahlab_rx) flow/mahlab_rx/test_mode.tcl flow/mahlab_rx/test_clocks.tcl $(RX_DSP_VIEWS)))
$(eval $(call backend_stage,mahlab_rx,route,$(BUILD)/mahlab_rx/bist.odb,$(SDC_FILES_mahlab_rx) $(RX_DSP_VIEWS)))

# Hold in the test modes is repaired again on the routed top, one mode a
# pass, each on the parasitics extracted from the stage before.
$(BUILD)/mahlab_rx/route.spef $(BUILD)/mahlab_rx/eco_shift.spef: $(BUILD)/mahlab_rx/%.spef: $(BUILD)/mahlab_rx/%.odb flow/mahlab_rx/route_spef.tcl $(BACKEND_LIB)
	STAGE=$* SDC_FILE=$(SDC_mahlab_rx) $(OPENROAD_BACKEND) -log $(@D)/logs/$*_spef.log flow/mahlab_rx/route_spef.tcl

TOP_ECO_INPUTS = flow/mahlab_rx/eco.tcl flow/mahlab_rx/test_clocks.tcl flow/lib/eco.tcl $(SDC_FILES_mahlab_rx) $(RX_DSP_VIEWS)
$(eval $(call backend_stage,mahlab_rx,eco_shift,$(BUILD)/mahlab_rx/route.odb,$(BUILD)/mahlab_rx/route.spef $(TOP_ECO_INPUTS)))
$(eval $(call backend_stage,mahlab_rx,eco_bist,$(BUILD)/mahlab_rx/eco_shift.odb,$(BUILD)/mahlab_rx/eco_shift.spef $(TOP_ECO_INPUTS)))
$(eval $(call backend_stage,mahlab_rx,finish,$(BUILD)/mahlab_rx/eco_bist.odb,$(SDC_FILES_mahlab_rx) $(RX_DSP_VIEWS)))

# STREAM OUT
# KLayout finds the LEFs of its technology file relative to the DEF, so each
# level writes its own technology file beside its DEF.
$(BUILD)/rx_dsp/klayout.lyt: LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
$(BUILD)/mahlab_rx/klayout.lyt: LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(KIT_LEF)/sg13g2_io.lef $(KIT_LEF)/bondpad_70x70.lef $(BUILD)/rx_dsp/rx_dsp.lef

$(BUILD)/%/klayout.lyt: $(KIT_PLATFORM)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEFS) --reference-dir $(@D) --map-files $(KIT_PLATFORM)/sg13g2.map

# The SRAM views hold empty bit-cell placeholders, which the merge accepts by name.
SRAM_PLACEHOLDERS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
stream = GDS_ALLOW_EMPTY='$(SRAM_PLACEHOLDERS)' klayout -zz \
  -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/finish.def -rd in_files="$(2)" -rd seal_file="$(3)" \
  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map -rd out_file=$@ \
  -r $(FLOW_HOME)/util/def2stream.py

$(BUILD)/rx_dsp/rx_dsp.gds: $(BUILD)/rx_dsp/finish.odb $(BUILD)/rx_dsp/klayout.lyt
	$(call stream,rx_dsp,$(KIT_GDS)/sg13g2_stdcell.gds $(KIT_GDS)/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(KIT_GDS)/RM_IHPSG13_1P_256x48_c2_bm_bist.gds,) \
	  > $(@D)/logs/gds.log 2>&1 || (tail $(@D)/logs/gds.log; exit 1)

# Only the chip gets a seal ring. It lies along the die edge, inside the 70 um
# that the pad ring leaves for it.
$(BUILD)/mahlab_rx/sealring.gds: $(BUILD)/mahlab_rx/finish.odb
	DIE=$$(sed -n 's/^die_width_um //p' $(@D)/reports/finish.metrics); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -rd width=$$DIE -rd height=$$DIE -rd output=$@ -r $(KIT_SCRIPTS)/sealring.py > $(@D)/logs/sealring.log 2>&1

$(BUILD)/mahlab_rx/mahlab_rx_unfilled.gds: $(BUILD)/mahlab_rx/finish.odb $(BUILD)/mahlab_rx/klayout.lyt $(BUILD)/mahlab_rx/sealring.gds $(BUILD)/rx_dsp/rx_dsp.gds
	$(call stream,mahlab_rx,$(KIT_GDS)/sg13g2_stdcell.gds $(KIT_GDS)/sg13g2_io.gds $(KIT_GDS)/bondpad_70x70.gds $(BUILD)/rx_dsp/rx_dsp.gds,$(BUILD)/mahlab_rx/sealring.gds) \
	  > $(@D)/logs/gds.log 2>&1 || (tail $(@D)/logs/gds.log; exit 1)

# CHIP FILL
# The chip's fill lives in its GDS alone. The partition keeps its own fill
# below TopMetal2, so its outline is a keep-out on those layers.
$(BUILD)/mahlab_rx/mahlab_rx.gds: $(BUILD)/mahlab_rx/mahlab_rx_unfilled.gds scripts/chip_fill.py
	$(PYTHON_EXE) scripts/chip_fill.py $< $@ --block rx_dsp > $(@D)/logs/fill.log 2>&1 || (tail $(@D)/logs/fill.log; exit 1)

# PICTURES
$(BUILD)/rx_dsp/route.png: $(BUILD)/rx_dsp/finish.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/rx_dsp/finish.def $@ --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  --lef $(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

$(BUILD)/mahlab_rx/route.png: $(BUILD)/mahlab_rx/finish.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/mahlab_rx/finish.def $@ --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  --lef $(KIT_LEF)/sg13g2_io.lef --lef $(KIT_LEF)/bondpad_70x70.lef --lef $(BUILD)/rx_dsp/rx_dsp.lef

# TARGETS
cts: $(BUILD)/rx_dsp/cts.odb $(BUILD)/mahlab_rx/cts.odb
route: $(BUILD)/rx_dsp/route.odb $(BUILD)/mahlab_rx/route.odb
finish: $(BUILD)/rx_dsp/finish.odb $(BUILD)/mahlab_rx/finish.odb
gds: $(BUILD)/rx_dsp/rx_dsp.gds $(BUILD)/mahlab_rx/mahlab_rx.gds

# The partition's parasitics come with its finishing stage.
$(BUILD)/rx_dsp/rx_dsp.spef: $(BUILD)/rx_dsp/finish.odb
	test -f $@
