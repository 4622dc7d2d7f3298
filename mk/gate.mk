# GATE-LEVEL CHECKS
# The chip's bench on the final netlists of both levels, with the macro access check on every SRAM
# instance and the bound checks, in every run of design.json. Like the other own checks it reads
# the build as it stands and never starts the flow.
GATE_DIR = $(BUILD)/gate
GATE_NETLISTS = $(CHECKED_BUILD)/mahlab_rx/finish.v $(CHECKED_BUILD)/rx_dsp/finish.v
GATE_JOBS ?= 2
GATE_RUN_SECONDS ?= 600

# Each run starts once from zeros and once from all ones, as in sign-off's gate-level simulation.
GATE_COMMA = ,
GATE_BENCH_RUNS = $(subst @+,$(GATE_COMMA),$(patsubst +%,%,$(BENCH_PLUSARGS)))
GATE_RUNS ?= $(foreach run,$(GATE_BENCH_RUNS),$(run) $(run)$(GATE_COMMA)verilator+rand+reset+1)

.PHONY: gate-checks gate-selftest

gate-checks:
	scripts/gate_checks.sh -j $(GATE_JOBS) -t $(GATE_RUN_SECONDS) -o $(GATE_DIR)/checks -r "$(GATE_RUNS)" $(GATE_NETLISTS)

# The check must pass on the netlists and fail on copies of the partition's netlist in which one
# SRAM's read enable is tied to its write enable and one clock gate's test enable is tied high, and
# on a missing netlist.
gate-selftest:
	tests/gate/selftest.sh -j $(GATE_JOBS) -o $(GATE_DIR)/selftest -c $(GATE_DIR)/checks $(GATE_NETLISTS)
