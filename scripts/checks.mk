# Scan shift and reset checks in the simulator

.PHONY: scan-shift reset-xcheck

# NETLIST is already the synthesis netlist that the floorplan reads, so the
# checks take theirs from CHECK_NETLIST.
CHECK_NETLIST ?= $(BUILD)/layout/6_detail_place.v
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt
CHECK_DIR ?= $(BUILD)/checks

# The stock dff.v defines the plain flops again, so it is left out.
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
CHECK_MODELS := --cells $(CELL_MODELS) --macros $(MODEL_FILES)

need_simulator = $(if $(SIMULATOR_RUN),,$(error tools/tools.mk defines no SIMULATOR_RUN for the checks))

scan-shift: $(CHECK_NETLIST) $(SCAN_CHAINS)
	$(need_simulator)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --top $(TOP) $(CHECK_MODELS) \
	  --folder $(CHECK_DIR)/scan_shift --simulator '$(SIMULATOR_RUN)'

# netlist and RTL, both reported before the target fails
CHECK_RTL_FILES ?= $(RTL_FILES)

reset-xcheck: $(CHECK_NETLIST)
	$(need_simulator)
	@status=0; \
	python3 scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --top $(TOP) $(CHECK_MODELS) \
	  --folder $(CHECK_DIR)/reset_netlist --simulator '$(SIMULATOR_RUN)' || status=1; \
	python3 scripts/reset_xcheck.py --rtl $(CHECK_RTL_FILES) --top $(TOP) $(CHECK_MODELS) \
	  --folder $(CHECK_DIR)/reset_rtl --simulator '$(SIMULATOR_RUN)' || status=1; \
	exit $$status

# Known miss of the frozen RTL: the packer's window overflows under the case set window_overflow. The target fails
# while the fault is there, so it stays out of CI and sign-off.
.PHONY: known-miss-window-overflow

BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
KNOWN_MISS_DIR ?= $(BUILD)/known_miss
KNOWN_MISS_SEED ?= 1

known-miss-window-overflow: tests/cases/window_overflow.hex
	$(need_simulator)
	@mkdir -p $(KNOWN_MISS_DIR)
	@printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(KNOWN_MISS_DIR)/window_overflow.f
	@log=$(KNOWN_MISS_DIR)/window_overflow.log; status=0; \
	$(subst {top},ilkn_rx_tb,$(subst {args},$(KNOWN_MISS_DIR)/window_overflow.f,$(SIMULATOR_RUN))) \
	  +test=window_overflow +seed=$(KNOWN_MISS_SEED) > $$log 2>&1 || status=1; \
	grep -m 12 -A 2 '^ERROR' $$log; grep '^BENCH' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then echo "window_overflow: failed, see $$log"; exit 1; fi
