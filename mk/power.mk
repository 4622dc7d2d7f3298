# SETTINGS
# These checks read the finished databases, netlists and SPEF as they stand
# and never rebuild them, so they run after the flow. Each session is a
# file target, so make -j 3 runs three at a time.
POWER_BUILD = $(BUILD)/power
STA = sta -no_init -no_splash -exit
SUMMARY = python3 scripts/power_summary.py

.PHONY: FORCE flat-timing idle-power ir-drop power-selftest

# FLAT TIMING
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast
FLAT_DIR = $(POWER_BUILD)/flat
FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

# One session for each mode and corner; a session that fails leaves no
# result, which the summary reports as a failure.
$(FLAT_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) RESULT=$@.new \
	  $(STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 && mv $@.new $@ || true

flat-timing: $(FLAT_RESULTS)
	$(SUMMARY) flat $(FLAT_RESULTS)
