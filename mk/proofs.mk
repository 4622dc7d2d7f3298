# FORMAL PROOFS
PROOFS_DIR = $(BUILD)/proofs

.PHONY: proofs proof-read-issued

proofs: proof-read-issued

# READ REGISTER OF THE SRAM WRAPPERS
# sby exits non-zero unless the held task passes and the free task fails, so an undecided proof,
# a time-out or a missing tool fails the target. It reads the files that the .sby names from the
# folder it runs in.
proof-read-issued:
	@mkdir -p $(PROOFS_DIR)
	cd tests/formal/read_issued && sby -f --sequential -j 1 --prefix $(abspath $(PROOFS_DIR))/read_issued read_issued.sby
