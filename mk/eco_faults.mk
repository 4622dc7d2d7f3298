# NOISE ALARM FAULTS
# A test-only copy of the ECO's files with deliberate alarm faults, each turned on by a plusarg.
# The copy's bench is built once, and each fault is one short run of it.
FAULT_PATCH = eco/faults/noise_alarm_faults.patch
FAULT_CASES = eco/faults/cases.tsv
FAULT_JUDGE = eco/faults/judge_faults.py
FAULT_DIR = $(ECO_DIR)/faults
FAULT_SRC = $(FAULT_DIR)/src
FAULT_STAGE = $(FAULT_DIR)/stage
FAULT_BUILD = $(abspath $(FAULT_DIR))/build
FAULT_RUNS = $(shell python3 $(FAULT_JUDGE) --runs $(FAULT_CASES))

.PHONY: eco-faults-source eco-bench-faults

# SOURCE COPY
# As in eco-source, any offset, fuzz or rejected hunk fails, and files reach the copy by content.
eco-faults-source: $(FAULT_DIR)/source.done

$(FAULT_DIR)/source.done: $(ECO_DIR)/source.done $(FAULT_PATCH)
	rm -rf $(FAULT_STAGE) $@
	mkdir -p $(FAULT_STAGE)
	rsync -r $(ECO_SRC)/ $(FAULT_STAGE)/
	cd $(FAULT_STAGE) && patch -p1 --forward --batch --fuzz=0 < $(abspath $(FAULT_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; exit 1; }
	@if grep -q '^Hunk' $(FAULT_DIR)/patch.log; then cat $(FAULT_DIR)/patch.log; exit 1; fi
	@grep -c '^patching file' $(FAULT_DIR)/patch.log | xargs echo "files patched:"
	mkdir -p $(FAULT_SRC)
	rsync -rc --delete $(FAULT_STAGE)/ $(FAULT_SRC)/
	rm -rf $(FAULT_STAGE)
	touch $@

# FAULT RUNS
# Runs with a fault are expected to fail, so the bench's own verdict is ignored here and the
# judge reads every log instead. A missing log, or one without a BENCH PASS or BENCH FAIL line,
# fails the target.
eco-bench-faults: $(FAULT_DIR)/source.done
	$(MAKE) -C $(FAULT_SRC) -f mk/bench.mk bench-build BUILD=$(FAULT_BUILD)
	rm -f $(FAULT_BUILD)/bench/*.log
	-$(MAKE) -C $(FAULT_SRC) -f mk/bench.mk bench BUILD=$(FAULT_BUILD) BENCH_PLUSARGS="$(FAULT_RUNS)"
	python3 $(FAULT_JUDGE) $(FAULT_CASES) $(FAULT_BUILD)/bench
