BUILD := build
THREADS ?= 8

.PHONY: all cases bench unit early place check signoff clean

all: place

include mk/model.mk
include mk/bench.mk
include mk/bench_partition.mk
include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
include mk/power.mk
include mk/scan.mk
include mk/gate.mk
include mk/ci.mk
include mk/signoff.mk
include mk/size.mk
include mk/proofs.mk

clean:
	rm -rf $(BUILD)/*
