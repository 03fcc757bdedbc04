# Window and commit bounds of rx_pipeline

.PHONY: window-proof

# The frozen RTL fails the proof and the release 1.1 sources do not pass it
# yet, so the target stays out of CI. WINDOW_PROOF_FILES takes a patched copy.
WINDOW_PROOF_FILES ?= $(RTL_FILES)
WINDOW_PROOF_FLAGS ?=

window-proof:
	python3 formal/window_proof.py --folder $(BUILD)/window_proof $(WINDOW_PROOF_FLAGS) $(WINDOW_PROOF_FILES)
