# SOURCES
BENCH_QUERY = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL := $(shell $(BENCH_QUERY) '" ".join(d["files"])')
BENCH_TB := $(shell $(BENCH_QUERY) '" ".join(d["bench"]["files"])')
BENCH_TOP := $(shell $(BENCH_QUERY) 'd["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_QUERY) 'd["clocks"][0]["period_ns"]')

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_DIR = $(BUILD)/bench
BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

# BUILD
# Warnings stop nothing here, as in sign-off. The kit's pad models drive their pad pins as inouts,
# which Verilator reports as an assignment to an input (ASSIGNIN) on the top's input ports.
BENCH_FLAGS = --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) design.json
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# RUNS
# A run that fails is an error unless signoff/pending lists it. Verilator's own closing lines start with a dash.
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $$($(BENCH_QUERY) '"\n".join(a.replace(" ", "@") for a in d["bench"]["plusargs"])'); do \
	  args=$$(echo "$$run" | tr '@' ' '); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-16s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] && ! grep -q "^mahlab_rx:bench:run/$$name " signoff/pending; then failed=1; fi; \
	done; \
	exit $$failed
