# SOURCES
BENCH_QUERY = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL := $(shell $(BENCH_QUERY) '" ".join(d["files"])')
BENCH_TB := $(shell $(BENCH_QUERY) '" ".join(d["bench"]["files"])')
BENCH_TOP := $(shell $(BENCH_QUERY) 'd["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_QUERY) 'd["clocks"][0]["period_ns"]')
BENCH_PLUSARGS := $(shell $(BENCH_QUERY) '" ".join(a.replace(" ", "@") for a in d["bench"]["plusargs"])')

# The sign-off bench sees the chip's pins only. These add the probes that look inside: the
# macro access check, bound to every kit SRAM module, the clock gate and partition output checks,
# which sign-off runs as an extra bench, and a top that wraps the bench.
BENCH_ACCESS_CHECK = tb/macro_access_check.sv
BENCH_BOUND_CHECKS = tb/bound_checks.sv
BENCH_PROBES = tb/mahlab_rx_probes.sv
BENCH_PROBE_TOP = mahlab_rx_probes

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_DIR = $(BUILD)/bench
BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_PROBE_TOP)

.PHONY: bench bench-build bench-selftest

# BUILD
# Warnings stop nothing here, as in sign-off. The kit's pad models drive their pad pins as inouts,
# which Verilator reports as an assignment to an input (ASSIGNIN) on the top's input ports.
BENCH_JOBS ?= 2
BENCH_FLAGS = --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_ACCESS_CHECK) $(BENCH_BOUND_CHECKS) $(BENCH_PROBES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_PROBE_TOP) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_ACCESS_CHECK) $(BENCH_BOUND_CHECKS) $(BENCH_PROBES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# RUNS
# Every run of design.json, each from the project's root with the first clock's period last. A run
# fails on a last line other than BENCH PASS or on an error line, which the access check prints and
# then lets the run go on. A failing run is an error unless signoff/pending lists it, under the
# sign-off bench's key or, for a failure that only the probes see, under bench_probes/NAME.
# Verilator's own closing lines start with a dash.
define bench_runs
	@failed=0; \
	for run in $(BENCH_PLUSARGS); do \
	  args=$$(echo "$$run" | tr '@' ' '); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) +verilator+quiet +verilator+error+limit+100 > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  errors=$$(grep -c '%Error' $$log); \
	  verdict="$$last"; \
	  if [ "$$errors" != 0 ]; then verdict="$$errors error lines, first: $$(grep -m 1 '%Error' $$log)"; fi; \
	  printf '%-16s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  if { [ "$$last" != "BENCH PASS" ] || [ "$$errors" != 0 ]; } \
	     && ! grep -q "^mahlab_rx:bench:run/$$name " signoff/pending && ! grep -q "^bench_probes/$$name " signoff/pending; then \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR))

# PROBE SELF-TEST
# Each probe must fail its run once the fault it watches for is forced.
BENCH_FAULTS = +probe_fault=access@+test=disable +probe_fault=busy@+test=workload \
  +probe_fault=test_enable@+test=disable +step_limit=7@+test=disable +spi_fault=sclk_high@+test=spi

bench-selftest: $(BENCH_BIN)
	@failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  args=$$(echo "$$fault" | tr '@' ' '); \
	  log=$(BENCH_DIR)/selftest_$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/=/_/g').log; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) +verilator+quiet +verilator+error+limit+100 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  seen=$$(grep -m 1 'MISMATCH\|%Error' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && [ -z "$$seen" ]; then echo "not caught: $$args"; failed=1; \
	  else echo "caught: $$args: $$seen"; fi; \
	done; \
	exit $$failed
