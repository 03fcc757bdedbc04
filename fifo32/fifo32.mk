# ilkn_rx_fifo32: the derivative with a 32-entry commit FIFO, built by the
# block's own rules into a folder of its own (make -f fifo32/fifo32.mk TARGET)

TOP := ilkn_rx_fifo32
FIFO_DEPTH := 32
BUILD := build/fifo32
DESIGN_JSON := fifo32/design.json
LAYOUT_SETTINGS := flow/fifo32.cfg
SIGNOFF_CONFIG := signoff/ilkn_rx_fifo32.toml
PICTURES := runs/fifo32
# release 1.4 of the derivative was routed in detail with four threads
ROUTE_THREADS := 4

include Makefile

# sources: a copy of the block's sources with the derivative's own patch on top
DERIVATIVE_PATCH := fifo32/ilkn_rx_fifo32.patch
DERIVATIVE_SRC := $(BUILD)/src
SOURCE_DIRS := rtl tb model tests models
SOURCES := $(sort $(shell find $(SOURCE_DIRS) -type f -not -path '*/__pycache__/*'))

.PHONY: fifo32-src

fifo32-src: $(DERIVATIVE_SRC)/applied

$(BUILD)/src.stamp: FORCE
	@$(STAMP) $@ $(DERIVATIVE_PATCH) $(SOURCES)

$(DERIVATIVE_SRC)/applied: $(BUILD)/src.stamp
	rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_SRC) && cp -a $(SOURCE_DIRS) $(DERIVATIVE_SRC)/
	patch -d $(DERIVATIVE_SRC) -p1 -F0 -N --no-backup-if-mismatch -i $(abspath $(DERIVATIVE_PATCH)) \
	  > $(BUILD)/src_patch.log 2>&1 || (cat $(BUILD)/src_patch.log; false)
	@touch $@

$(SYNTH_DIR)/inputs.stamp: $(DERIVATIVE_SRC)/applied

# window and commit bounds at depth 32, on the derivative's sources
window-proof alloc-proof: $(DERIVATIVE_SRC)/applied

# the RTL half of the reset check reads the patched copy
reset-xcheck: $(DERIVATIVE_SRC)/applied
