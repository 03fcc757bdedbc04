# ilkn_rx build: synthesis, layout stages, checks and sign-off
SHELL := /bin/bash
BUILD ?= build
TOP ?= ilkn_rx
FIFO_DEPTH ?= 64
THREADS ?= 4
STAMP := python3 scripts/stamp.py
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
DESIGN_JSON ?= design.json
LAYOUT_SETTINGS ?= flow/floorplan.cfg
# makefile that make was called with, for the calls below
SELF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
# register files of the FIFO and of the tables, from the layout settings
MACRO_MASTERS := $(shell awk '$$1 == "fifo_master" || $$1 == "table_master" {print $$2}' $(LAYOUT_SETTINGS))

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
MODEL_FILES := $(wildcard models/*.v)

.PHONY: all macro-views model bench early check-floorplan ci-flow signoff signoff-run own-checks clean FORCE
all: ci-flow

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include scripts/handoff.mk
-include scripts/checks.mk
include formal/formal.mk

# register-file views for sign-off's power and IR drop
MACRO_VIEWS := $(foreach master,$(MACRO_MASTERS),$(BUILD)/macros/$(master).lib)

macro-views: $(MACRO_VIEWS)

$(BUILD)/macros/%.lib: scripts/macro_power_view.py
	mkdir -p $(@D) && python3 scripts/macro_power_view.py --lib $(PLATFORM_DIR)/lib/NLDM/$*.lib --out $@

# protocol models, outside CI
model:
	MODEL_BUILD=$(BUILD)/model bash model/murphi/run.sh

# bench on the RTL
bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
early: macro-views $(BUILD)/layout/4_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/4_global_place.def

check-floorplan: $(BUILD)/layout/4_global_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/layout/4_global_place.def --config $(LAYOUT_SETTINGS)

# landing flow: through global placement, then equivalence, early sign-off
# and the floorplan check
ci-flow: global-place equiv early check-floorplan

# whole sign-off from a clean checkout to GDS (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures)
SIGNOFF_FLAGS ?=
# The sign-off faults of the own checks read the routed netlist and the routed
# database, so both are written first.
signoff-run: macro-views $(BUILD)/layout/final.def $(BUILD)/layout/final.gds $(BUILD)/layout/final.v \
  $(BUILD)/layout/8_route.odb
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_FLAGS)

# insertion delay, skew and clock-pin slew over every sink, each mode and corner
# The settings name the register files whose Liberty the session reads.
clock-report: $(CHECK_LAYOUT)/8_route.odb
	CLOCK_DB=$< PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  $(ROUTER) $(ROUTER_OPTS) scripts/clock_report.tcl > $(CHECK_LAYOUT)/clock_report.log 2>&1; \
	  status=$$?; tail -40 $(CHECK_LAYOUT)/clock_report.log; exit $$status

# netlist of the routed layout, for the scan and reset checks
$(BUILD)/layout/final.v: $(BUILD)/layout/final.def scripts/def_netlist.tcl
	DEF=$< MACRO_LEFS="$(MACRO_LEFS)" NETLIST_OUT=$@ $(OPENROAD) -no_init -exit scripts/def_netlist.tcl > $(BUILD)/layout/final_netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/layout/final_netlist.log; false)

own-checks: $(BUILD)/layout/final.v clock-report route-checks
	$(MAKE) -f $(SELF_MAKEFILE) -k scan-shift reset-xcheck CHECK_NETLIST=$(BUILD)/layout/final.v

# the derivative ilkn_rx_fifo32, built by the same rules into build/fifo32
DERIVATIVE_MAKE := $(MAKE) -f fifo32/fifo32.mk

fifo32-%:
	$(DERIVATIVE_MAKE) $*

# ilkn_rx first, then the derivative, one whole sign-off at a time. The own
# checks run whatever the command's verdict, and any failure fails.
signoff:
	status=0; $(MAKE) signoff-run || status=1; $(MAKE) -k own-checks || status=1; \
	$(DERIVATIVE_MAKE) signoff-run || status=1; $(DERIVATIVE_MAKE) -k own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/views $(BUILD)/equiv $(BUILD)/signoff

FORCE:
