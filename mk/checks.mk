# OWN CHECKS
# The checks read the build as it stands and never start the flow, so make
# signoff must build the layouts before it runs them.
CHECKS_DIR = $(BUILD)/checks

# CHECKED DESIGN
# The folder whose rx_dsp and mahlab_rx entries the checks read, and the
# folder that holds the design.json, RTL, bench and test cases that they
# read, empty for the project's root. Both reach the scripts through the
# environment.
CHECKED_BUILD = $(BUILD)
CHECKED_SOURCE =
CHECKED_DESIGN = $(CHECKED_SOURCE:%=%/)design.json
export CHECKED_BUILD CHECKED_SOURCE

.PHONY: checks four-state tm2-spacing clock-slew scan-enable checks-selftest

checks: four-state tm2-spacing clock-slew scan-enable

# FOUR-STATE RESET
# rst_n is held for the minimum pad reset of the design specification (Resets).
RESET_NS = 100

four-state:
	python3 scripts/four_state_reset.py --reset-ns $(RESET_NS) --work $(CHECKS_DIR)/four_state

# TOPMETAL2 SPACING
TM2_GDS = $(CHECKED_BUILD)/mahlab_rx/mahlab_rx.gds

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_GDS)

# CLOCK SLEW
# The bar is each mode's clock-path transition limit in its SDC, which a
# level's locked clock_slew_ps can only tighten. CLOCK_SLEW_LIMIT_PS tightens
# it further for a trial. CLOCK_SLEW_STAGE=cts judges the clock tree stage on
# the placement estimate, before routing.
CLOCK_SLEW_LIMIT_PS =
CLOCK_SLEW_STAGE = finish
CLOCK_SLEW_LEVELS = rx_dsp mahlab_rx
CLOCK_SLEW_CORNERS = slow fast
CLOCK_SLEW_MODES = func shift bist
CLOCK_SLEW_DIR = $(CHECKS_DIR)/clock_slew$(if $(filter-out finish,$(CLOCK_SLEW_STAGE)),_$(CLOCK_SLEW_STAGE))
CHECKS_THREADS = 2

# level, corner, mode, result file, tighter limit, stage, SDC in place of the mode's
clock_slew_run = LEVEL=$(1) CORNER=$(2) MODE=$(3) RESULT=$(4) LIMIT_PS=$(5) STAGE=$(6) SDC=$(7) \
  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) -log $(basename $(4)).log scripts/clock_slew.tcl

clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)
	@runs=0; failed=0; \
	for level in $(CLOCK_SLEW_LEVELS); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    for mode in $(CLOCK_SLEW_MODES); do \
	      result=$(CLOCK_SLEW_DIR)/$$level.$$corner.$$mode.result; \
	      rm -f $$result; \
	      $(call clock_slew_run,$$level,$$corner,$$mode,$$result,$(CLOCK_SLEW_LIMIT_PS),$(CLOCK_SLEW_STAGE),) > /dev/null 2>&1; \
	      status=$$?; \
	      runs=$$((runs + 1)); \
	      if [ ! -s $$result ]; then \
	        echo "$$level $$corner $$mode: no result, see $(CLOCK_SLEW_DIR)/$$level.$$corner.$$mode.log"; \
	        failed=$$((failed + 1)); \
	        continue; \
	      fi; \
	      grep -v '^PASS \|^FAIL ' $$result; \
	      if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$result)" != "PASS $$level $$corner $$mode" ]; then \
	        failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock slew: $$failed of $$runs runs"; exit 1; fi; \
	echo "PASS clock slew: $$runs runs"

# SCAN ENABLE
# Every scan flop's SCE reads scan_en's constant in each mode, on the final
# databases of both levels.
SCAN_ENABLE_LEVELS = rx_dsp mahlab_rx
SCAN_ENABLE_MODES = func shift bist

# level, mode, result file, database
scan_enable_run = LEVEL=$(1) MODE=$(2) RESULT=$(3) DB=$(4) \
  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) -log $(basename $(3)).log scripts/scan_enable.tcl

scan-enable:
	@mkdir -p $(CHECKS_DIR)/scan_enable
	@runs=0; failed=0; \
	for level in $(SCAN_ENABLE_LEVELS); do \
	  for mode in $(SCAN_ENABLE_MODES); do \
	    result=$(CHECKS_DIR)/scan_enable/$$level.$$mode.result; \
	    rm -f $$result; \
	    $(call scan_enable_run,$$level,$$mode,$$result,$(CHECKED_BUILD)/$$level/finish.odb) > /dev/null 2>&1; \
	    status=$$?; \
	    runs=$$((runs + 1)); \
	    if [ ! -s $$result ]; then \
	      echo "$$level $$mode: no result, see $(CHECKS_DIR)/scan_enable/$$level.$$mode.log"; \
	      failed=$$((failed + 1)); \
	      continue; \
	    fi; \
	    grep -v '^PASS \|^FAIL ' $$result; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$result)" != "PASS $$level $$mode" ]; then \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL scan enable: $$failed of $$runs runs"; exit 1; fi; \
	echo "PASS scan enable: $$runs runs"

# SELF-TEST
# Each check must pass on a sound input and fail on a bad one.
# clock_slew_pad sets a 160 ps clock-path limit, above every buffer, gate
# and clock pin of the top's tree and below the clock pads' core pins, which
# no load brings under about 170 ps at the slow corner: only those are over.
CHECKS_SELFTEST_DIR = $(CHECKS_DIR)/selftest

# name, expected outcome, command
define checks_case
	@$(3) > $(CHECKS_SELFTEST_DIR)/$(1).log 2>&1; \
	status=$$?; \
	last=$$(tail -n 1 $(CHECKS_SELFTEST_DIR)/$(1).log); \
	if [ $(2) = pass ] && [ $$status -eq 0 ] && [ "$${last#PASS}" != "$$last" ]; then \
	  echo "ok   $(1): $$last"; \
	elif [ $(2) = fail ] && [ $$status -ne 0 ] && [ "$${last#FAIL}" != "$$last" ]; then \
	  echo "ok   $(1): $$last"; \
	else \
	  echo "BAD  $(1): exit $$status, expected $(2): $$last"; \
	  exit 1; \
	fi
endef

checks-selftest:
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	$(call checks_case,four_state_reset,pass,python3 scripts/four_state_reset.py --reset-ns $(RESET_NS) --work $(CHECKS_SELFTEST_DIR)/four_state)
	$(call checks_case,four_state_no_reset,fail,python3 scripts/four_state_reset.py --reset-ns 0 --work $(CHECKS_SELFTEST_DIR)/four_state)
	@$(PYTHON_EXE) tests/checks/make_tm2_fixture.py $(CHECKS_SELFTEST_DIR)/tm2_apart.gds --gap 6
	@$(PYTHON_EXE) tests/checks/make_tm2_fixture.py $(CHECKS_SELFTEST_DIR)/tm2_close.gds --gap 3
	@$(PYTHON_EXE) tests/checks/make_tm2_fixture.py $(CHECKS_SELFTEST_DIR)/tm2_short.gds --gap 3 --length 40
	$(call checks_case,tm2_apart,pass,$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS_SELFTEST_DIR)/tm2_apart.gds)
	$(call checks_case,tm2_close,fail,$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS_SELFTEST_DIR)/tm2_close.gds)
	$(call checks_case,tm2_short,pass,$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS_SELFTEST_DIR)/tm2_short.gds)
	@sed 's/^set_max_transition -clock_path .*/set_max_transition -clock_path 100 [all_clocks]/' constraints/mahlab_rx.func.sdc > $(CHECKS_SELFTEST_DIR)/clock_slew_loose.sdc
	@grep -v '^set_max_transition -clock_path' constraints/mahlab_rx.func.sdc > $(CHECKS_SELFTEST_DIR)/clock_slew_unset.sdc
	$(call checks_case,clock_slew_loose,pass,$(call clock_slew_run,mahlab_rx,slow,func,$(CHECKS_SELFTEST_DIR)/clock_slew_loose.result,,finish,$(CHECKS_SELFTEST_DIR)/clock_slew_loose.sdc))
	$(call checks_case,clock_slew_1ps,fail,$(call clock_slew_run,mahlab_rx,slow,func,$(CHECKS_SELFTEST_DIR)/clock_slew_1ps.result,1,finish,$(CHECKS_SELFTEST_DIR)/clock_slew_loose.sdc))
	@grep -q 'limit 1 ps from the limit given to the check' $(CHECKS_SELFTEST_DIR)/clock_slew_1ps.result || { echo "BAD  clock_slew_1ps: the 1 ps limit was not applied"; exit 1; }
	$(call checks_case,clock_slew_unset,fail,$(call clock_slew_run,mahlab_rx,slow,func,$(CHECKS_SELFTEST_DIR)/clock_slew_unset.result,,finish,$(CHECKS_SELFTEST_DIR)/clock_slew_unset.sdc))
	@sed 's/^set_max_transition -clock_path .*/set_max_transition -clock_path 0.160 [all_clocks]/' constraints/mahlab_rx.func.sdc > $(CHECKS_SELFTEST_DIR)/clock_slew_pad.sdc
	$(call checks_case,clock_slew_pad,fail,$(call clock_slew_run,mahlab_rx,slow,func,$(CHECKS_SELFTEST_DIR)/clock_slew_pad.result,,finish,$(CHECKS_SELFTEST_DIR)/clock_slew_pad.sdc))
	@grep -Eq 'by level: sink 0 of [0-9]+ over[^;]*; leaf 0 of [0-9]+ over[^;]*; upper 0 of [0-9]+ over[^;]*; source [1-9][0-9]* of' $(CHECKS_SELFTEST_DIR)/clock_slew_pad.result || { echo "BAD  clock_slew_pad: pins other than the clock pads' core pins are over 160 ps, or none of those is"; exit 1; }
	$(call checks_case,scan_enable_final,pass,$(call scan_enable_run,rx_dsp,bist,$(CHECKS_SELFTEST_DIR)/scan_enable_final.result,$(CHECKED_BUILD)/rx_dsp/finish.odb))
	@LEVEL=rx_dsp DB_IN=$(CHECKED_BUILD)/rx_dsp/finish.odb DB_OUT=$(CHECKS_SELFTEST_DIR)/scan_enable_tied.odb \
	  openroad -exit -no_init -no_splash -log $(CHECKS_SELFTEST_DIR)/scan_enable_tie.log tests/checks/tie_scan_enable.tcl > /dev/null 2>&1
	$(call checks_case,scan_enable_tied,fail,$(call scan_enable_run,rx_dsp,bist,$(CHECKS_SELFTEST_DIR)/scan_enable_tied.result,$(CHECKS_SELFTEST_DIR)/scan_enable_tied.odb))
	@echo "PASS checks-selftest"
