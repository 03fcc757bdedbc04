# Window and commit bounds of rx_pipeline

.PHONY: window-proof

# The frozen RTL fails the proof. The release 1.1 copy passes it, and CI runs
# it there as make eco-window-proof.
WINDOW_PROOF_FILES ?= $(RTL_FILES)
WINDOW_PROOF_FLAGS ?=

window-proof:
	python3 formal/window_proof.py --folder $(BUILD)/window_proof $(WINDOW_PROOF_FLAGS) $(WINDOW_PROOF_FILES)
