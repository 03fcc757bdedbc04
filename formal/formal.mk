# Window and commit bounds of rx_pipeline

.PHONY: window-proof alloc-proof

# CI runs both proofs on the block and on the 32-entry derivative through
# fifo32/fifo32.mk.
WINDOW_PROOF_FILES ?= $(RTL_FILES)
WINDOW_PROOF_FLAGS ?=

window-proof:
	python3 formal/window_proof.py --folder $(BUILD)/window_proof --fifo-depth $(FIFO_DEPTH) $(WINDOW_PROOF_FLAGS) \
	  $(WINDOW_PROOF_FILES)

# The allocation check, with the owed flag updates of the drain
alloc-proof:
	python3 formal/window_proof.py --folder $(BUILD)/alloc_proof --fifo-depth $(FIFO_DEPTH) \
	  --checks window,target,e8,alloc --engines kind,bmc,cover,owed $(WINDOW_PROOF_FLAGS) $(WINDOW_PROOF_FILES)
