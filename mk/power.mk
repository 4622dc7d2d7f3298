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
# The chip bench's workload runs once on the RTL and writes each change of
# the chip's pins. A small bench then replays those pins into both final
# netlists, flattened over Liberty's cell functions so that every cell pin
# keeps a wire named INSTANCE.PIN, compares the outputs with the recording
# and dumps SAIF over one window. Traced directly, the chip bench stops
# Verilator with an internal error (V3Localize) on one of its forks.
IDLE_DIR = $(POWER_BUILD)/idle
IDLE_JOBS ?= 2

# The two builds verilate side by side on one core each. The gate-level
# one, which ends last, compiles on IDLE_JOBS cores.
IDLE_FLAGS = --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4

# The bench's test sequence compiles to a single function of some 200,000
# lines, which GCC takes 25 minutes over at -O1, so this build is at -O0.
IDLE_RECORD_BIN = $(IDLE_DIR)/record/Vidle_power_record

$(IDLE_RECORD_BIN): $(BENCH_RTL) $(BENCH_TB) scripts/idle_power.sv $(CHECKED_DESIGN)
	@mkdir -p $(IDLE_DIR)
	verilator $(IDLE_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module idle_power_record \
	  --Mdir $(IDLE_DIR)/record $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) scripts/idle_power.sv \
	  > $(IDLE_DIR)/record.log 2>&1 || { grep -m 20 '%Error' $(IDLE_DIR)/record.log; exit 1; }

# The workload runs in the source folder, where its test cases lie, so with
# CHECKED_SOURCE set the power folder must be given as an absolute path.
$(IDLE_DIR)/workload.log: $(IDLE_RECORD_BIN)
	$(CHECKED_SOURCE:%=cd % && )$(IDLE_RECORD_BIN) +test=workload +period_ns=$(BENCH_PERIOD) +pins_file=$(IDLE_DIR)/pins.txt.new \
	  +verilator+quiet > $@.new 2>&1
	grep -q '^BENCH PASS$$' $@.new || { echo "the workload failed on the RTL, see $@.new"; exit 1; }
	mv $(IDLE_DIR)/pins.txt.new $(IDLE_DIR)/pins.txt
	mv $@.new $@

# The SRAMs and pads stay instances, simulated by the kit's models.
IDLE_NETLISTS = $(CHECKED_BUILD)/mahlab_rx/finish.v $(CHECKED_BUILD)/rx_dsp/finish.v
IDLE_CELL_LIB = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
IDLE_CLOCK_GATE = tests/scan/sg13g2_slgcp_1.v
IDLE_MACRO_MODELS = $(filter %/sg13g2_io.v %_bist.v,$(BENCH_MODELS))

$(IDLE_DIR)/chip_flat.v: $(IDLE_NETLISTS) $(IDLE_CELL_LIB) $(IDLE_CLOCK_GATE)
	@mkdir -p $(@D)
	yosys -q -l $(IDLE_DIR)/flatten.log -p "read_liberty -ignore_miss_func $(IDLE_CELL_LIB); \
	  read_verilog $(IDLE_CLOCK_GATE); read_verilog -lib -DFUNCTIONAL $(IDLE_MACRO_MODELS); \
	  read_verilog $(IDLE_NETLISTS); hierarchy -check -top mahlab_rx; flatten; \
	  write_verilog -noattr $@.new" > /dev/null
	mv $@.new $@

IDLE_REPLAY_BIN = $(IDLE_DIR)/replay/Vpower_replay

$(IDLE_REPLAY_BIN): $(IDLE_DIR)/chip_flat.v scripts/power_replay.sv
	verilator $(IDLE_FLAGS) --build-jobs $(IDLE_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --trace-saif --trace-underscore \
	  --top-module power_replay --Mdir $(IDLE_DIR)/replay $(IDLE_MACRO_MODELS) $(IDLE_DIR)/chip_flat.v \
	  scripts/power_replay.sv > $(IDLE_DIR)/replay.log 2>&1 || { grep -m 20 '%Error' $(IDLE_DIR)/replay.log; exit 1; }

# Windows: run is the whole workload, over which sign-off takes its power.
# A replay whose outputs differ from the recording, or which stops before
# its window ends, gives no dump.
window_ns = $$(sed -n 's/^FIGURE $(1)_$(2)_ns //p' $(IDLE_DIR)/workload.log)

$(IDLE_DIR)/run.log $(IDLE_DIR)/load.log $(IDLE_DIR)/idle.log: $(IDLE_DIR)/%.log: $(IDLE_REPLAY_BIN) $(IDLE_DIR)/workload.log
	if [ $* = run ]; then window="0"; else \
	  start=$(call window_ns,$*,start); end=$(call window_ns,$*,end); \
	  test -n "$$start" && test -n "$$end" || { echo "no $* window in $(IDLE_DIR)/workload.log"; exit 1; }; \
	  window="$$start +trace_end_ns=$$end"; \
	fi; \
	$(IDLE_REPLAY_BIN) +pins_file=$(IDLE_DIR)/pins.txt +trace_start_ns=$$window \
	  +trace_file=$(IDLE_DIR)/$*.saif.new +verilator+quiet > $@.new 2>&1
	grep -q '^REPLAY PASS ' $@.new || { echo "the $* replay failed, see $@.new"; exit 1; }
	if [ $* != run ]; then grep -q "^TRACE $(call window_ns,$*,start) $(call window_ns,$*,end)$$" $@.new \
	  || { echo "the $* replay stopped short, see $@.new"; exit 1; }; fi
	mv $(IDLE_DIR)/$*.saif.new $(IDLE_DIR)/$*.saif
	mv $@.new $@

# The instance names come from the netlists, which the flow may have
# rebuilt, so the tables are made afresh each time.
.PRECIOUS: $(IDLE_DIR)/%.table

$(IDLE_DIR)/%.table: $(IDLE_DIR)/%.log FORCE
	window=$$(sed -n 's/^TRACE //p' $<); \
	test -n "$$window" || { echo "no TRACE line in $<"; exit 1; }; \
	set -- $$window; \
	python3 scripts/idle_power.py $(IDLE_DIR)/$*.saif $@ --scope power_replay/dut \
	  --start-ns $$1 --end-ns $$2 --netlist mahlab_rx==$(CHECKED_BUILD)/mahlab_rx/finish.v \
	  --netlist rx_dsp=u_rx_dsp=$(CHECKED_BUILD)/rx_dsp/finish.v

# IDLE POWER
# The statement of work's limit: idle power within 15% of full-load
# standard-cell power. The whole run is reported beside the two windows,
# since sign-off's power is taken over it.
IDLE_LIMIT_PCT = 15
IDLE_WINDOWS = run load idle
IDLE_LEVELS = rx_dsp mahlab_rx
IDLE_RESULTS = $(foreach window,$(IDLE_WINDOWS),$(foreach level,$(IDLE_LEVELS),$(IDLE_DIR)/$(window).$(level).txt))
IDLE_VIEWS = $(SRAM_LIBS)

# One session a window and level
define idle_session
$(IDLE_DIR)/%.$(1).txt: $(IDLE_DIR)/%.table $(IDLE_VIEWS) FORCE
	@rm -f $$@
	WINDOW=$$* LEVEL=$(1) ACTIVITY=$$< RESULT=$$@ $$(POWER_STA) scripts/idle_power.tcl > $$(@:.txt=.log) 2>&1 || true
endef
$(foreach level,$(IDLE_LEVELS),$(eval $(call idle_session,$(level))))

idle-power-sessions: $(IDLE_RESULTS)

idle-power:
	@$(MAKE) --no-print-directory -j $(IDLE_JOBS) idle-power-sessions
	$(POWER_SUMMARY) idle $(IDLE_RESULTS) --limit $(IDLE_LIMIT_PCT)

# IR DROP AND CURRENT DENSITY
# Both levels at full load. The top draws the partition's power, so the
# partition runs first. The limit is the sum of the levels' shares.
IR_DIR = $(POWER_BUILD)/ir
IR_LIMITS = signoff/mahlab_rx.limits.toml signoff/rx_dsp.limits.toml
IR_LIMIT_PCT =
IR_OPENROAD = openroad -exit -no_init -no_splash -threads $(IDLE_JOBS)

$(IR_DIR)/rx_dsp.txt: $(IDLE_DIR)/load.table $(IDLE_VIEWS) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	LEVEL=rx_dsp WORK=$(IR_DIR) ACTIVITY=$< RESULT=$@ \
	  $(IR_OPENROAD) -log $(IR_DIR)/rx_dsp.log scripts/ir_drop.tcl > /dev/null 2>&1 || true

$(IR_DIR)/mahlab_rx.txt: $(IDLE_DIR)/load.table $(IR_DIR)/rx_dsp.txt $(IDLE_VIEWS) FORCE
	@rm -f $@
	LEVEL=mahlab_rx WORK=$(IR_DIR) ACTIVITY=$< RESULT=$@ PARTITION_RESULT=$(IR_DIR)/rx_dsp.txt \
	  $(IR_OPENROAD) -log $(IR_DIR)/mahlab_rx.log scripts/ir_drop.tcl > /dev/null 2>&1 || true

ir-drop: $(IR_DIR)/rx_dsp.txt $(IR_DIR)/mahlab_rx.txt
	$(POWER_SUMMARY) ir $(IR_DIR)/rx_dsp.txt $(IR_DIR)/mahlab_rx.txt $(if $(IR_LIMIT_PCT),--limit $(IR_LIMIT_PCT),--limits $(IR_LIMITS))

# SELF-TEST
# Each check must fail on a bad input: the core clock cut to 1 ns, a
# recording whose fr_clk is inverted after reset, a dump read over a window
# longer than it, a partition table cut to a third of its pins, an idle
# limit of 0.1% and a drop limit of 0.001%. Each case must fail in its
# judgement, not for want of a result.
SELFTEST_DIR = $(POWER_BUILD)/selftest

# name, the line that must fail, command
define power_failure_case
	@$(3) > $(SELFTEST_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(SELFTEST_DIR)/$(1).log; then \
	  echo "ok   $(1): $$(grep -m 1 '$(2)' $(SELFTEST_DIR)/$(1).log)"; \
	else \
	  echo "BAD  $(1): exit $$status, expected a failed judgement (see $(SELFTEST_DIR)/$(1).log)"; \
	  exit 1; \
	fi
endef

$(SELFTEST_DIR)/clock_1ns.sdc: constraints/mahlab_rx.func.sdc
	@mkdir -p $(@D)
	sed 's/^create_clock -name clk_core -period 7.512 /create_clock -name clk_core -period 1.0 /' $< > $@
	grep -q '^create_clock -name clk_core -period 1.0 ' $@

$(SELFTEST_DIR)/pins_flipped.txt: $(IDLE_DIR)/workload.log
	@mkdir -p $(@D)
	awk 'NR > 20000 { exit } NR > 10000 { $$3 = (substr($$3, 1, 1) == "1" ? "0" : "1") substr($$3, 2) } { print }' \
	  $(IDLE_DIR)/pins.txt > $@

$(SELFTEST_DIR)/load.table: $(IDLE_DIR)/load.table
	@mkdir -p $(@D)
	awk 'NR == 1 || $$1 != "rx_dsp" || NR % 3 == 0' $< > $@

$(SELFTEST_DIR)/load.rx_dsp.txt: $(SELFTEST_DIR)/load.table $(IDLE_VIEWS)
	@rm -f $@
	WINDOW=load LEVEL=rx_dsp ACTIVITY=$< RESULT=$@ $(POWER_STA) scripts/idle_power.tcl > $(SELFTEST_DIR)/load.rx_dsp.log 2>&1 || true

power-selftest: $(SELFTEST_DIR)/clock_1ns.sdc
	@rm -f $(SELFTEST_DIR)/func_slow.txt $(SELFTEST_DIR)/load.rx_dsp.txt
	-MODE=func CORNER=slow FLAT_SDC=$< RESULT=$(SELFTEST_DIR)/func_slow.txt \
	  $(POWER_STA) scripts/flat_timing.tcl > $(SELFTEST_DIR)/func_slow.log 2>&1
	$(call power_failure_case,flat_timing_1ns,^func  *slow  *setup.* FAIL,$(POWER_SUMMARY) flat $(SELFTEST_DIR)/func_slow.txt)
	@$(MAKE) --no-print-directory -j $(IDLE_JOBS) idle-power-sessions $(SELFTEST_DIR)/load.rx_dsp.txt \
	  $(SELFTEST_DIR)/pins_flipped.txt
	$(call power_failure_case,replay_fr_clk_flipped,^REPLAY FAIL,$(IDLE_REPLAY_BIN) +pins_file=$(SELFTEST_DIR)/pins_flipped.txt +verilator+quiet)
	$(call power_failure_case,saif_window_long,^error: .* the dump ends at,python3 scripts/idle_power.py $(IDLE_DIR)/load.saif $(SELFTEST_DIR)/long.table \
	  --scope power_replay/dut --start-ns 0 --end-ns 1000000000 --netlist rx_dsp=u_rx_dsp=$(CHECKED_BUILD)/rx_dsp/finish.v)
	$(call power_failure_case,pins_a_third,^load  *rx_dsp .* FAIL,$(POWER_SUMMARY) idle $(SELFTEST_DIR)/load.rx_dsp.txt \
	  $(filter-out $(IDLE_DIR)/load.rx_dsp.txt,$(IDLE_RESULTS)) --limit $(IDLE_LIMIT_PCT))
	$(call power_failure_case,idle_power_0.1pct,^chip .* FAIL,$(POWER_SUMMARY) idle $(IDLE_RESULTS) --limit 0.1)
	@$(MAKE) --no-print-directory $(IR_DIR)/mahlab_rx.txt
	$(call power_failure_case,ir_drop_0.001pct,^chip  *VDD .* FAIL,$(POWER_SUMMARY) ir $(IR_DIR)/rx_dsp.txt $(IR_DIR)/mahlab_rx.txt --limit 0.001)
	@echo "PASS power-selftest"
