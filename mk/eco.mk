# NOISE ALARM ECO
# The release's files stay as they are. The ECO's RTL, bench and document changes live in one
# patch, applied to a copy of the files that the bench and synthesis read.
ECO_PATCH = eco/noise_alarm.patch
ECO_DIR = $(BUILD)/eco/noise_alarm
ECO_SRC = $(ECO_DIR)/src
ECO_STAGE = $(ECO_DIR)/stage
ECO_COPY = rtl tb model doc design.json designs
ECO_INPUTS := $(shell find $(ECO_COPY) tests/cases -type f ! -name '*.pyc') mk/bench.mk $(ECO_PATCH)

.PHONY: eco-source eco-bench

# SOURCE COPY
# Any offset, fuzz or rejected hunk fails the target, since each would mean that the release's
# files have moved under the patch. The patched files reach the copy by content, so a change to
# the documents alone leaves the bench's build as it is.
eco-source: $(ECO_DIR)/source.done

$(ECO_DIR)/source.done: $(ECO_INPUTS)
	rm -rf $(ECO_STAGE) $@
	mkdir -p $(ECO_STAGE)/tests $(ECO_STAGE)/mk $(ECO_STAGE)/signoff
	cp -R $(ECO_COPY) $(ECO_STAGE)/
	cp -R tests/cases $(ECO_STAGE)/tests/
	cp mk/bench.mk $(ECO_STAGE)/mk/
	: > $(ECO_STAGE)/signoff/pending
	cd $(ECO_STAGE) && patch -p1 --forward --batch --fuzz=0 < $(abspath $(ECO_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; exit 1; }
	@if grep -q '^Hunk' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; exit 1; fi
	@grep -c '^patching file' $(ECO_DIR)/patch.log | xargs echo "files patched:"
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE)
	touch $@

# BENCH
# The sign-off bench runs of design.json with the probes, as in make bench. The copy's pending
# list is empty, so every run must end BENCH PASS.
eco-bench: $(ECO_DIR)/source.done
	$(MAKE) -C $(ECO_SRC) -f mk/bench.mk bench BUILD=$(abspath $(ECO_DIR))/build
