# PARTITION BENCH SOURCES
BUILD ?= build

# PARTITION_RTL_DIR points the build at another copy of the partition's RTL, such as a scratch
# copy with older files, with its own PARTITION_BENCH_DIR.
PARTITION_RTL_DIR ?= rtl
PARTITION_BENCH_QUERY = python3 -c 'import json, sys; d = json.load(open("designs/rx_dsp.json")); print(eval(sys.argv[1]))'
PARTITION_BENCH_RTL := $(patsubst rtl/%,$(PARTITION_RTL_DIR)/%,$(shell $(PARTITION_BENCH_QUERY) '" ".join(d["files"])'))
PARTITION_BENCH_TB = tb/rx_dsp_tb.sv
PARTITION_BENCH_TOP = rx_dsp_tb
PARTITION_BENCH_PERIOD := $(shell $(PARTITION_BENCH_QUERY) 'd["clocks"][0]["period_ns"]')

PARTITION_KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PARTITION_BENCH_MODELS = \
  $(PARTITION_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PARTITION_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PARTITION_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PARTITION_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(PARTITION_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

PARTITION_BENCH_DIR ?= $(BUILD)/bench_partition
PARTITION_BENCH_BIN = $(PARTITION_BENCH_DIR)/obj/V$(PARTITION_BENCH_TOP)

# Each run sweeps a toggle of each pair across a burst. The writes run back to back, as the top
# runs writes queued behind a held one, or six cycles apart. The sweeps aim at the step-47 burst
# every second cycle from 110 cycles before it to 14 after, on the odd cycles from 201 before, and
# at the step-63 burst.
PARTITION_BENCH_RUNS ?= +gap=0 +gap=6 +gap=0@+sweep_from=-201@+sweep_to=15 +burst=1

.PHONY: bench-partition bench-partition-build

# BUILD
# The partition's own assertions are on.
PARTITION_BENCH_JOBS ?= 4
PARTITION_BENCH_FLAGS = --binary --timing --assert -j $(PARTITION_BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

bench-partition-build: $(PARTITION_BENCH_BIN)

$(PARTITION_BENCH_BIN): $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_TB) designs/rx_dsp.json
	@mkdir -p $(PARTITION_BENCH_DIR)
	verilator $(PARTITION_BENCH_FLAGS) --top-module $(PARTITION_BENCH_TOP) --Mdir $(PARTITION_BENCH_DIR)/obj \
	  $(PARTITION_BENCH_MODELS) $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_TB) \
	  > $(PARTITION_BENCH_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(PARTITION_BENCH_DIR)/build.log; exit 1; }

# RUNS
# A run fails on a last line other than BENCH PASS, or on any error line: Verilator's own, an
# assertion's or the bench's MISMATCH lines. Verilator's closing lines start with a dash.
bench-partition: $(PARTITION_BENCH_BIN)
	@failed=0; \
	for run in $(PARTITION_BENCH_RUNS); do \
	  args=$$(echo "$$run" | tr '@' ' '); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/=/_/g'); \
	  log=$(PARTITION_BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(PARTITION_BENCH_BIN) $$args +period_ns=$(PARTITION_BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  errors=$$(grep -c '%Error\|^MISMATCH' $$log); \
	  grep '^reference:\|^toggles\|^bursts\|^  ' $$log | sed 's/^/  /'; \
	  verdict="$$last"; \
	  if [ "$$errors" != 0 ]; then verdict="$$errors error lines, first: $$(grep -m 1 '%Error\|^MISMATCH' $$log)"; fi; \
	  printf '%-36s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  if [ "$$last" != "BENCH PASS" ] || [ "$$errors" != 0 ]; then failed=1; fi; \
	done; \
	exit $$failed
