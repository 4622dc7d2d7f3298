BUILD := build
THREADS ?= 4

.PHONY: all cases bench unit early place check signoff clean

all: place

include mk/model.mk
include mk/bench.mk
include mk/flow.mk
include mk/backend.mk
include mk/ci.mk

clean:
	rm -rf $(BUILD)/*
