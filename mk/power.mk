# SETTINGS
# These checks read the finished databases, netlists and SPEF as they stand
# and never rebuild them, so they run after the flow. Each session writes
# one result file, and a session that fails leaves none, which the summary
# reports as a failure.
POWER_BUILD = $(BUILD)/power
POWER_JOBS ?= 3
POWER_STA = sta -no_init -no_splash -exit
POWER_OPENROAD = openroad -exit -no_init -no_splash -threads $(POWER_JOBS)
POWER_SUMMARY = python3 scripts/power_summary.py

.PHONY: FORCE flat-timing flat-timing-sessions idle-power idle-power-sessions ir-drop power-selftest

# FLAT TIMING
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast
FLAT_DIR = $(POWER_BUILD)/flat
FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

$(FLAT_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) RESULT=$@.new \
	  $(POWER_STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 && mv $@.new $@ || true

flat-timing-sessions: $(FLAT_RESULTS)

flat-timing:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) flat-timing-sessions
	$(POWER_SUMMARY) flat $(FLAT_RESULTS)

# WORKLOAD ACTIVITY
# The bench runs under a wrapper that dumps the chip's signals over one
# window of its workload run. A first run without a dump gives the windows,
# which the two dumped runs repeat exactly.
IDLE_DIR = $(POWER_BUILD)/idle
IDLE_BIN = $(IDLE_DIR)/obj/Vidle_power_trace
IDLE_RUN = $(IDLE_BIN) +test=workload +period_ns=$(BENCH_PERIOD) +verilator+quiet
IDLE_NETLISTS = --netlist u_rx_dsp.=$(BUILD)/rx_dsp/finish.v --netlist =$(BUILD)/mahlab_rx/finish.v

$(IDLE_BIN): $(BENCH_RTL) $(BENCH_TB) scripts/idle_power.sv design.json
	@mkdir -p $(IDLE_DIR)
	verilator $(BENCH_FLAGS) --trace --top-module idle_power_trace --Mdir $(IDLE_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) scripts/idle_power.sv \
	  > $(IDLE_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(IDLE_DIR)/build.log; exit 1; }

$(IDLE_DIR)/workload.log: $(IDLE_BIN)
	$(IDLE_RUN) > $@.new 2>&1
	grep -q '^BENCH PASS$$' $@.new
	mv $@.new $@

# window name: load or idle
window_ns = $$(sed -n 's/^FIGURE $(1)_$(2)_ns //p' $(IDLE_DIR)/workload.log)

$(IDLE_DIR)/%.vcd: $(IDLE_DIR)/workload.log
	start=$(call window_ns,$*,start); end=$(call window_ns,$*,end); \
	test -n "$$start" && test -n "$$end" || { echo "no $* window in $<"; exit 1; }; \
	$(IDLE_RUN) +trace_start_ns=$$start +trace_end_ns=$$end +trace_file=$@.new > $(IDLE_DIR)/$*.log 2>&1; \
	grep -q "^TRACE $$start $$end$$" $(IDLE_DIR)/$*.log || { echo "the $* run stopped short, see $(IDLE_DIR)/$*.log"; exit 1; }
	mv $@.new $@

# The register names come from the netlists, which the flow may have
# rebuilt, so the tables are made afresh each time.
$(IDLE_DIR)/%.table: $(IDLE_DIR)/%.vcd FORCE
	window=$$(awk "BEGIN { print $(call window_ns,$*,end) - $(call window_ns,$*,start) }"); \
	python3 scripts/idle_power.py $< $@ --scope idle_power_trace.bench.dut --window-ns $$window $(IDLE_NETLISTS)

# IDLE POWER
# The statement of work's limit: idle power within 15% of full-load
# standard-cell power.
IDLE_LIMIT_PCT = 15
IDLE_WINDOWS = load idle
IDLE_RESULTS = $(foreach window,$(IDLE_WINDOWS),$(IDLE_DIR)/$(window).txt)

$(IDLE_DIR)/%.txt: $(IDLE_DIR)/%.table FORCE
	@rm -f $@
	WINDOW=$* ACTIVITY=$< RESULT=$@ $(POWER_STA) scripts/idle_power.tcl > $(IDLE_DIR)/$*.sta.log 2>&1 || true

idle-power-sessions: $(IDLE_RESULTS)

idle-power:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) idle-power-sessions
	$(POWER_SUMMARY) idle $(IDLE_RESULTS) --limit $(IDLE_LIMIT_PCT)

# IR DROP AND CURRENT DENSITY
# Both levels at full load. The top draws the partition's power, so the
# partition runs first. The limit is the sum of the levels' shares.
IR_DIR = $(POWER_BUILD)/ir
IR_LIMITS = signoff/mahlab_rx.limits.toml signoff/rx_dsp.limits.toml
IR_LIMIT_PCT =

$(IR_DIR)/rx_dsp.txt: $(IDLE_DIR)/load.table FORCE
	@mkdir -p $(@D)
	@rm -f $@
	LEVEL=rx_dsp WORK=$(IR_DIR) ACTIVITY=$< RESULT=$@ \
	  $(POWER_OPENROAD) -log $(IR_DIR)/rx_dsp.log scripts/ir_drop.tcl > /dev/null 2>&1 || true

$(IR_DIR)/mahlab_rx.txt: $(IDLE_DIR)/load.table $(IR_DIR)/rx_dsp.txt FORCE
	@rm -f $@
	LEVEL=mahlab_rx WORK=$(IR_DIR) ACTIVITY=$< RESULT=$@ PARTITION_RESULT=$(IR_DIR)/rx_dsp.txt \
	  $(POWER_OPENROAD) -log $(IR_DIR)/mahlab_rx.log scripts/ir_drop.tcl > /dev/null 2>&1 || true

ir-drop: $(IR_DIR)/rx_dsp.txt $(IR_DIR)/mahlab_rx.txt
	$(POWER_SUMMARY) ir $^ $(if $(IR_LIMIT_PCT),--limit $(IR_LIMIT_PCT),--limits $(IR_LIMITS))

# SELF-TEST
# Each check must fail on a bad input: the core clock cut to 1 ns, an idle
# limit of 0.1% and a drop limit of 0.001%. Each case must fail in its
# judgement, not for want of a result.
SELFTEST_DIR = $(POWER_BUILD)/selftest

# name, the summary line that must fail, command
define power_failure_case
	@$(3) > $(SELFTEST_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2).* FAIL$$' $(SELFTEST_DIR)/$(1).log && ! grep -q '^error:' $(SELFTEST_DIR)/$(1).log; then \
	  echo "ok   $(1): $$(grep -m 1 '$(2).* FAIL$$' $(SELFTEST_DIR)/$(1).log)"; \
	else \
	  echo "BAD  $(1): exit $$status, expected a failed judgement (see $(SELFTEST_DIR)/$(1).log)"; \
	  exit 1; \
	fi
endef

$(SELFTEST_DIR)/clock_1ns.sdc: constraints/mahlab_rx.func.sdc
	@mkdir -p $(@D)
	sed 's/^create_clock -name clk_core -period 7.512 /create_clock -name clk_core -period 1.0 /' $< > $@
	grep -q '^create_clock -name clk_core -period 1.0 ' $@

power-selftest: $(SELFTEST_DIR)/clock_1ns.sdc
	@rm -f $(SELFTEST_DIR)/func_slow.txt
	-MODE=func CORNER=slow FLAT_SDC=$< RESULT=$(SELFTEST_DIR)/func_slow.txt \
	  $(POWER_STA) scripts/flat_timing.tcl > $(SELFTEST_DIR)/func_slow.log 2>&1
	$(call power_failure_case,flat_timing_1ns,^func  *slow  *setup,$(POWER_SUMMARY) flat $(SELFTEST_DIR)/func_slow.txt)
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) idle-power-sessions
	$(call power_failure_case,idle_power_0.1pct,^chip ,$(POWER_SUMMARY) idle $(IDLE_RESULTS) --limit 0.1)
	@$(MAKE) --no-print-directory $(IR_DIR)/mahlab_rx.txt
	$(call power_failure_case,ir_drop_0.001pct,^chip  *VDD ,$(POWER_SUMMARY) ir $(IR_DIR)/rx_dsp.txt $(IR_DIR)/mahlab_rx.txt --limit 0.001)
	@echo "PASS power-selftest"
