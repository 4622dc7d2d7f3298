# NOISE ALARM ECO
# The release's files stay as they are. The ECO's RTL, bench and document changes live in one
# patch, applied to a copy of the files that the bench and synthesis read.
ECO_PATCH = eco/noise_alarm.patch
ECO_DIR = $(BUILD)/eco/noise_alarm
ECO_SRC = $(ECO_DIR)/src
ECO_STAGE = $(ECO_DIR)/stage
ECO_COPY = rtl tb model doc design.json designs
ECO_INPUTS := $(shell find $(ECO_COPY) tests/cases -type f ! -name '*.pyc') mk/bench.mk $(ECO_PATCH)

.PHONY: eco-source eco-bench

# SOURCE COPY
# Any offset, fuzz or rejected hunk fails the target, since each would mean that the release's
# files have moved under the patch. The patched files reach the copy by content, so a change to
# the documents alone leaves the bench's build as it is.
eco-source: $(ECO_DIR)/source.done

$(ECO_DIR)/source.done: $(ECO_INPUTS)
	rm -rf $(ECO_STAGE) $@
	mkdir -p $(ECO_STAGE)/tests $(ECO_STAGE)/mk $(ECO_STAGE)/signoff
	cp -R $(ECO_COPY) $(ECO_STAGE)/
	cp -R tests/cases $(ECO_STAGE)/tests/
	cp mk/bench.mk $(ECO_STAGE)/mk/
	: > $(ECO_STAGE)/signoff/pending
	cd $(ECO_STAGE) && patch -p1 --forward --batch --fuzz=0 < $(abspath $(ECO_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; exit 1; }
	@if grep -q '^Hunk' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; exit 1; fi
	@grep -c '^patching file' $(ECO_DIR)/patch.log | xargs echo "files patched:"
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE)
	touch $@

# BENCH
# The sign-off bench runs of design.json with the probes, as in make bench. The copy's pending
# list is empty, so every run must end BENCH PASS.
eco-bench: $(ECO_DIR)/source.done
	$(MAKE) -C $(ECO_SRC) -f mk/bench.mk bench BUILD=$(abspath $(ECO_DIR))/build

# ECO SYNTHESIS
# The patched RTL goes through the release's synthesis script in a folder
# of its own whose flow and kit views are links to the project's. The units
# that the patch leaves alone then take the released netlist, so that the
# ECO copies only what the patch changed.
ECO_UNITS = dsp_regs snr_est rx_dsp
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RX_DSP_RTL))
ECO_SYNTH_ROOT = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_ROOT)/build/rx_dsp

$(ECO_RTL): $(ECO_DIR)/source.done
	@test -f $@

# root folder, then the links that it needs
define eco_links
	@mkdir -p $(1)/build
	ln -sfn $(CURDIR)/flow $(1)/flow
	ln -sfn $(CURDIR)/constraints $(1)/constraints
	ln -sfn $(CURDIR)/scripts $(1)/scripts
	ln -sfn $(abspath $(BUILD))/kit $(1)/build/kit
	ln -sfn $(abspath $(ECO_SRC))/rtl $(1)/rtl
endef

$(ECO_SYNTH)/synth.stamp: $(ECO_DIR)/source.done $(ECO_RTL) flow/rx_dsp/setup.tcl flow/rx_dsp/synth.tcl flow/lib/synth.tcl flow/lib/libraries.tcl $(SRAM_LIBS) FORCE | eco-roots
	$(call write_stamp)

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.stamp | eco-roots
	cd $(ECO_SYNTH_ROOT) && RTL_FILES="$(RX_DSP_RTL)" $(YOSYS) -l build/rx_dsp/logs/synth.log -c flow/rx_dsp/synth.tcl

# ECO LAYOUT
# The release's own stage scripts run again in a root folder of their own,
# whose build/rx_dsp holds the ECO's stages; only the transplant is new.
ECO_ROOT = $(ECO_DIR)/layout
ECO_BLOCK = $(ECO_ROOT)/build/rx_dsp
# environment, then the stage's arguments
eco_openroad = cd $(ECO_ROOT) && $(1) SDC_FILE=$(SDC_rx_dsp) $(OPENROAD_BACKEND)
RELEASED_SPEFS = $(foreach corner,slow typ fast,$(BUILD)/rx_dsp/rx_dsp_$(corner).spef)
SRAM_LEFS = $(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# The links are made again at every run, so that a checkout in another
# folder, with a build folder carried over, runs its own scripts. Stages
# take them as order-only prerequisites, which never rerun a stage.
.PHONY: eco-roots
eco-roots: $(SRAM_LIBS)
	$(call eco_links,$(ECO_SYNTH_ROOT))
	$(call eco_links,$(ECO_ROOT))
	@mkdir -p $(ECO_SYNTH)/logs $(ECO_SYNTH)/reports $(ECO_BLOCK)/logs $(ECO_BLOCK)/reports

$(ECO_BLOCK)/synth.v: $(BUILD)/rx_dsp/synth.v $(ECO_SYNTH)/synth.v flow/eco/merge_netlist.py | eco-roots
	python3 flow/eco/merge_netlist.py $(BUILD)/rx_dsp/synth.v $(ECO_SYNTH)/synth.v $@ --units $(ECO_UNITS)

$(ECO_BLOCK)/flat.v: $(ECO_BLOCK)/synth.v flow/eco/flatten.tcl flow/lib/libraries.tcl | eco-roots
	$(call eco_openroad,NETLIST=build/rx_dsp/synth.v FLAT_NETLIST=build/rx_dsp/flat.v) -log build/rx_dsp/logs/flatten.log flow/eco/flatten.tcl

$(ECO_BLOCK)/cones.tcl: $(ECO_BLOCK)/flat.v $(BUILD)/rx_dsp/finish.v flow/eco/cones.py
	python3 flow/eco/cones.py --released $(BUILD)/rx_dsp/finish.v --patched $< \
	  --lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS) --liberty $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --inserted 'scan_out*' --tcl $@ --report $(ECO_BLOCK)/reports/cones.rpt

$(ECO_BLOCK)/noise_alarm.stamp: $(ECO_BLOCK)/cones.tcl $(BUILD)/rx_dsp/finish.odb $(RELEASED_SPEFS) flow/eco/transplant.tcl flow/rx_dsp/setup.tcl flow/lib/eco.tcl flow/lib/scan.tcl $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE | eco-roots
	$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(ECO_BLOCK)/noise_alarm.odb: $(ECO_BLOCK)/noise_alarm.stamp
	$(call eco_openroad,ECO_OUTPUT=noise_alarm RELEASED_DB=$(abspath $(BUILD))/rx_dsp/finish.odb RELEASED_SPEF=$(abspath $(BUILD))/rx_dsp/rx_dsp.spef) \
	  -log build/rx_dsp/logs/noise_alarm.log flow/eco/transplant.tcl

# The released partition's cells by name, which the repair passes hold
$(ECO_BLOCK)/released_cells.txt: $(BUILD)/rx_dsp/finish.odb | eco-roots
	awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {print $$2}' $(BUILD)/rx_dsp/finish.def > $@.new
	test -s $@.new && mv $@.new $@

# REPAIR
# ECO_REPAIR_PASSES passes, each on the parasitics extracted from the stage
# before. The release's own pass is not used: it also moves clock pins and
# useful-skew stages, which would change released clock leaves.
ECO_REPAIR_PASSES = 1
ECO_REPAIRED = $(lastword noise_alarm $(foreach pass,$(shell seq 1 $(ECO_REPAIR_PASSES)),noise_alarm_repair_$(pass)))
ECO_STAGES = noise_alarm $(foreach pass,$(shell seq 1 $(ECO_REPAIR_PASSES)),noise_alarm_repair_$(pass)) noise_alarm_antenna
ECO_LAST = $(lastword $(ECO_STAGES))

$(foreach stage,$(ECO_STAGES),$(ECO_BLOCK)/$(stage).spef): $(ECO_BLOCK)/%.spef: $(ECO_BLOCK)/%.odb flow/rx_dsp/route_spef.tcl $(BACKEND_LIB) | eco-roots
	$(call eco_openroad,STAGE=$*) -log build/rx_dsp/logs/$*_spef.log flow/rx_dsp/route_spef.tcl

define eco_repair
$(ECO_BLOCK)/noise_alarm_repair_$(1).stamp: $(ECO_BLOCK)/$(2).odb $(ECO_BLOCK)/$(2).spef $(ECO_BLOCK)/released_cells.txt flow/rx_dsp/setup.tcl flow/eco/repair.tcl flow/lib/eco.tcl $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE | eco-roots
	$$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(ECO_BLOCK)/noise_alarm_repair_$(1).odb: $(ECO_BLOCK)/noise_alarm_repair_$(1).stamp
	$$(call eco_openroad,ECO_INPUT=$(2) ECO_OUTPUT=noise_alarm_repair_$(1) RELEASED_CELLS=build/rx_dsp/released_cells.txt) -log build/rx_dsp/logs/noise_alarm_repair_$(1).log flow/eco/repair.tcl
endef
$(eval $(call eco_repair,1,noise_alarm))
$(eval $(call eco_repair,2,noise_alarm_repair_1))

# ANTENNAS
# A diode beside each gate pin that the check still finds after repair
$(ECO_BLOCK)/noise_alarm_antenna.stamp: $(ECO_BLOCK)/$(ECO_REPAIRED).odb $(ECO_BLOCK)/$(ECO_REPAIRED).spef flow/rx_dsp/setup.tcl flow/eco/antenna.tcl flow/lib/eco.tcl $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE | eco-roots
	$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(ECO_BLOCK)/noise_alarm_antenna.odb: $(ECO_BLOCK)/noise_alarm_antenna.stamp
	$(call eco_openroad,ECO_INPUT=$(ECO_REPAIRED) ECO_OUTPUT=noise_alarm_antenna) -log build/rx_dsp/logs/noise_alarm_antenna.log flow/eco/antenna.tcl

# FINISH AND VIEWS
$(ECO_BLOCK)/finish.stamp: $(ECO_BLOCK)/$(ECO_LAST).odb flow/rx_dsp/setup.tcl flow/rx_dsp/finish.tcl flow/rx_dsp/fill.tcl flow/rx_dsp/fill.json $(BACKEND_LIB) $(SDC_FILES_rx_dsp) FORCE | eco-roots
	$(call write_stamp,BACKEND_THREADS=$(BACKEND_THREADS))

$(ECO_BLOCK)/finish.odb: $(ECO_BLOCK)/finish.stamp
	$(call eco_openroad,STAGE_INPUT=$(ECO_LAST)) -log build/rx_dsp/logs/finish.log flow/rx_dsp/finish.tcl

$(ECO_BLOCK)/rx_dsp.spef $(foreach corner,slow typ fast,$(ECO_BLOCK)/rx_dsp_$(corner).spef) $(ECO_BLOCK)/finish.def $(ECO_BLOCK)/finish.v: $(ECO_BLOCK)/finish.odb
	test -f $@

$(ECO_BLOCK)/model.sdc: $(BUILD)/rx_dsp/model.sdc | eco-roots
	cp $< $@

# One corner a session, as in the release: with several corners loaded the
# fast view takes the slow corner's clock-to-output.
$(ECO_BLOCK)/abstract.stamp: $(ECO_BLOCK)/finish.odb $(ECO_BLOCK)/rx_dsp.spef $(ECO_BLOCK)/model.sdc flow/rx_dsp/setup.tcl flow/rx_dsp/abstract.tcl $(FLOW_LIB) FORCE | eco-roots
	$(call write_stamp,ABSTRACT_STAGE=finish)

$(ECO_BLOCK)/rx_dsp.lef $(ECO_BLOCK)/rx_dsp_slow.lib &: $(ECO_BLOCK)/abstract.stamp
	cd $(ECO_ROOT) && CORNER=slow ABSTRACT_STAGE=finish SDC_FILE=build/rx_dsp/model.sdc $(OPENROAD) -log build/rx_dsp/logs/abstract_slow.log flow/rx_dsp/abstract.tcl

$(ECO_BLOCK)/rx_dsp_typ.lib $(ECO_BLOCK)/rx_dsp_fast.lib: $(ECO_BLOCK)/rx_dsp_%.lib: $(ECO_BLOCK)/abstract.stamp
	cd $(ECO_ROOT) && CORNER=$* ABSTRACT_STAGE=finish SDC_FILE=build/rx_dsp/model.sdc $(OPENROAD) -log build/rx_dsp/logs/abstract_$*.log flow/rx_dsp/abstract.tcl

ECO_VIEWS = $(ECO_BLOCK)/rx_dsp.lef $(foreach corner,slow typ fast,$(ECO_BLOCK)/rx_dsp_$(corner).lib)

# STREAM OUT
# design, DEF, technology file, GDS files, seal ring
eco_stream = GDS_ALLOW_EMPTY='$(SRAM_PLACEHOLDERS)' klayout -zz \
  -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" -rd seal_file="$(5)" \
  -rd tech_file=$(3) -rd layer_map=$(KIT_PLATFORM)/sg13g2.map -rd out_file=$@ \
  -r $(FLOW_HOME)/util/def2stream.py

$(ECO_BLOCK)/klayout.lyt: $(KIT_PLATFORM)/sg13g2.lyt | eco-roots
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  --reference-dir $(@D) --map-files $(KIT_PLATFORM)/sg13g2.map

$(ECO_BLOCK)/rx_dsp.gds: $(ECO_BLOCK)/finish.odb $(ECO_BLOCK)/finish.def $(ECO_BLOCK)/klayout.lyt
	$(call eco_stream,rx_dsp,$(ECO_BLOCK)/finish.def,$(ECO_BLOCK)/klayout.lyt,$(KIT_GDS)/sg13g2_stdcell.gds $(KIT_GDS)/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(KIT_GDS)/RM_IHPSG13_1P_256x48_c2_bm_bist.gds,) \
	  > $(ECO_BLOCK)/logs/gds.log 2>&1 || (tail $(ECO_BLOCK)/logs/gds.log; exit 1)

# CHIP
# The top's database stays as released. Its DEF is streamed again with the
# ECO partition's GDS and filled as the release fills it.
ECO_CHIP = $(ECO_DIR)/chip

$(ECO_CHIP)/klayout.lyt: $(KIT_PLATFORM)/sg13g2.lyt $(ECO_BLOCK)/rx_dsp.lef
	@mkdir -p $(@D)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef $(KIT_LEF)/bondpad_70x70.lef $(ECO_BLOCK)/rx_dsp.lef \
	  --reference-dir $(BUILD)/mahlab_rx --map-files $(KIT_PLATFORM)/sg13g2.map

$(ECO_CHIP)/mahlab_rx_unfilled.gds: $(BUILD)/mahlab_rx/finish.odb $(BUILD)/mahlab_rx/sealring.gds $(ECO_CHIP)/klayout.lyt $(ECO_BLOCK)/rx_dsp.gds
	$(call eco_stream,mahlab_rx,$(BUILD)/mahlab_rx/finish.def,$(ECO_CHIP)/klayout.lyt,$(KIT_GDS)/sg13g2_stdcell.gds $(KIT_GDS)/sg13g2_io.gds $(KIT_GDS)/bondpad_70x70.gds $(ECO_BLOCK)/rx_dsp.gds,$(BUILD)/mahlab_rx/sealring.gds) \
	  > $(ECO_CHIP)/logs/gds.log 2>&1 || (tail $(ECO_CHIP)/logs/gds.log; exit 1)

$(ECO_CHIP)/mahlab_rx.gds: $(ECO_CHIP)/mahlab_rx_unfilled.gds scripts/chip_fill.py
	$(PYTHON_EXE) scripts/chip_fill.py $< $@ --block rx_dsp > $(ECO_CHIP)/logs/fill.log 2>&1 || (tail $(ECO_CHIP)/logs/fill.log; exit 1)

.PHONY: eco-layout eco-views eco-gds
eco-layout: $(ECO_BLOCK)/finish.odb
eco-views: $(ECO_VIEWS)
eco-gds: $(ECO_BLOCK)/rx_dsp.gds $(ECO_CHIP)/mahlab_rx.gds

# SIGN-OFF INPUTS
# The ECO's design files name the patched copy from the project's root.
ECO_DESIGNS = $(ECO_DIR)/design.json $(ECO_DIR)/designs/rx_dsp.json

$(ECO_DIR)/design.json: $(ECO_DIR)/source.done flow/eco/design_json.py
	python3 flow/eco/design_json.py $(ECO_SRC)/design.json $@ --root $(ECO_SRC)

$(ECO_DIR)/designs/rx_dsp.json: $(ECO_DIR)/source.done flow/eco/design_json.py
	@mkdir -p $(@D)
	python3 flow/eco/design_json.py $(ECO_SRC)/designs/rx_dsp.json $@ --root $(ECO_SRC)

# PICTURE
# The cells that the ECO added (red) and removed (blue) among the released
# partition's cells, around the changed area
$(ECO_BLOCK)/eco_area.png: $(BUILD)/rx_dsp/finish.def $(ECO_BLOCK)/finish.def scripts/eco_area_image.py
	$(PYTHON_EXE) scripts/eco_area_image.py $(BUILD)/rx_dsp/finish.def $(ECO_BLOCK)/finish.def $@ \
	  --lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))

.PHONY: eco-images
eco-images: $(ECO_BLOCK)/eco_area.png

# RELEASED TOP
# The ECO leaves the top's database as released. Sign-off's frozen check
# refuses a start equal to the final layout, so this check stands in: the
# top's database, DEF, netlist and parasitics must equal release 1.2's by
# hash. The self-test runs it on a copy with one byte added to the netlist.
ECO_TOP_HASHES = $(abspath eco/released_top.sha256)
ECO_TOP_BUILD = $(BUILD)
ECO_RELEASED_TOP = $(shell grep -v '^\#' eco/released_top.sha256 | awk '{print $$2}')

.PHONY: eco-top-unchanged eco-top-unchanged-selftest
eco-top-unchanged:
	@cd $(ECO_TOP_BUILD) && grep -v '^#' $(ECO_TOP_HASHES) | sha256sum --check --strict \
	  && echo "PASS top unchanged: $(words $(ECO_RELEASED_TOP)) files equal release 1.2's" \
	  || { echo "FAIL top unchanged: $(ECO_TOP_BUILD) differs from release 1.2"; exit 1; }

eco-top-unchanged-selftest:
	rm -rf $(ECO_DIR)/top_selftest
	mkdir -p $(ECO_DIR)/top_selftest/mahlab_rx
	cp $(addprefix $(BUILD)/,$(ECO_RELEASED_TOP)) $(ECO_DIR)/top_selftest/mahlab_rx/
	printf '\n' >> $(ECO_DIR)/top_selftest/mahlab_rx/finish.v
	@if $(MAKE) --no-print-directory eco-top-unchanged ECO_TOP_BUILD=$(ECO_DIR)/top_selftest; then \
	  echo "FAIL top unchanged self-test: a changed netlist passed"; exit 1; \
	else echo "PASS top unchanged self-test: a changed netlist fails"; fi
