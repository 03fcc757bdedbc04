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
