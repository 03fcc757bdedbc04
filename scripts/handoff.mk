# Pin order for the neighbours, and the read-back of every hand-off view

HANDOFF_CHECKS := $(BUILD)/handoff_check
PIN_ORDER_FILES := $(VIEWS)/$(TOP)_pins_west.txt $(VIEWS)/$(TOP)_pins_east.txt
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,func shift capture,$(VIEWS)/$(TOP)_$(mode).sdc)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# trial placements in a top, orientation:x:y of the lower left corner (um)
# R0 sits on the common grid of the sites, the rows and the M4, M5 and M7
# tracks (1.728 um in x, 2.16 um in y). MX stands 0.27 um above that grid,
# which puts its mirrored M4 pins back on the M4 tracks.
TRIAL_PLACEMENTS := R0:17.28:17.28 MX:17.28:17.55

.PHONY: pin-order handoff-check handoff-list

# make handoff builds, checks and then lists every view. flow/route.mk gives
# the views themselves, and this file adds the rest.
handoff: pin-order handoff-check
	@$(list_views)

# pins of the west (PCS) and east (packet buffer) edges, one line a pin
pin-order: $(PIN_ORDER_FILES)

$(VIEWS)/$(TOP)_pins_%.txt: $(LAYOUT)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --edge $* --out $@

$(VIEW_SPEFS): $(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib
	@test -f $@ || (echo "$@ was not written with $<"; false)

# read-back
# Every check runs whatever the others gave, and any failure fails the
# target. The flat sessions come first, because the Liberty check takes the
# ports that they found untimed or behind a register file.
handoff-check: views gds $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(LAYOUT)/final.def
	@mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/ports_*.tsv; status=0; \
	for corner in $(VIEW_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" DESIGN=$(TOP) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(HANDOFF_CHECKS) VIEW_CORNER=$$corner \
	    $(ROUTER) $(ROUTER_OPTS) scripts/handoff_flat.tcl > $(HANDOFF_CHECKS)/flat_$$corner.log 2>&1 || status=1; \
	  grep '^handoff_flat:' $(HANDOFF_CHECKS)/flat_$$corner.log || { echo "handoff_flat: FAIL: no result, see $(HANDOFF_CHECKS)/flat_$$corner.log"; status=1; }; \
	done; \
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(HANDOFF_CHECKS) \
	  $(ROUTER) $(ROUTER_OPTS) scripts/handoff_check.tcl > $(HANDOFF_CHECKS)/liberty.log 2>&1 || status=1; \
	grep '^handoff_check:' $(HANDOFF_CHECKS)/liberty.log || { echo "handoff_check: FAIL: no result, see $(HANDOFF_CHECKS)/liberty.log"; status=1; }; \
	$(KLAYOUT_PYTHON) scripts/gds_check.py --gds $(LAYOUT)/final.gds --lef $(VIEWS)/$(TOP).lef \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt 2>&1 | tee $(HANDOFF_CHECKS)/gds.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/netlist_check.py --netlist $(VIEWS)/$(TOP).v --def $(LAYOUT)/final.def --top $(TOP) \
	  --spef $(VIEW_SPEFS) --cell-lef $(CELL_LEFS) $(MACRO_LEFS) 2>&1 | tee $(HANDOFF_CHECKS)/netlist.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/abstract_check.py --lef $(VIEWS)/$(TOP).lef --def $(LAYOUT)/final.def --config $(LAYOUT_SETTINGS) \
	  --tech-lef $(TECH_LEF) 2>&1 | tee $(HANDOFF_CHECKS)/abstract.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for placement in $(TRIAL_PLACEMENTS); do \
	  IFS=: read orientation x y <<< "$$placement"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(HANDOFF_CHECKS) \
	    ORIENTATION=$$orientation ORIGIN="$$x $$y" \
	    $(ROUTER) $(ROUTER_OPTS) scripts/handoff_mirror.tcl > $(HANDOFF_CHECKS)/placement_$$orientation.log 2>&1 || status=1; \
	  grep '^handoff_mirror:' $(HANDOFF_CHECKS)/placement_$$orientation.log; \
	  grep -q '^handoff_mirror: PASS' $(HANDOFF_CHECKS)/placement_$$orientation.log \
	    || { echo "handoff_mirror: FAIL: $$orientation, see $(HANDOFF_CHECKS)/placement_$$orientation.log"; status=1; }; \
	done; \
	exit $$status

# where each view is
HANDOFF_VIEWS := \
  "routed database" $(LAYOUT)/8_route.odb \
  "routed DEF" $(LAYOUT)/final.def \
  "GDS" $(LAYOUT)/final.gds \
  "abstract (LEF)" $(VIEWS)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),"Liberty, $(corner)" $(VIEWS)/$(TOP)_$(corner).lib) \
  "netlist" $(VIEWS)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),"SPEF, $(corner)" $(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,func shift capture,"SDC, $(mode) mode" $(VIEWS)/$(TOP)_$(mode).sdc) \
  "pin order, west edge (PCS)" $(VIEWS)/$(TOP)_pins_west.txt \
  "pin order, east edge (packet buffer)" $(VIEWS)/$(TOP)_pins_east.txt \
  "hold-buffer area report" $(VIEWS)/hold_buffer_area.rpt \
  "read-back logs" $(HANDOFF_CHECKS)

list_views = status=0; set -- $(HANDOFF_VIEWS); \
	while [ $$\# -gt 0 ]; do \
	  if [ -e "$$2" ]; then printf '%-38s %s\n' "$$1" "$$2"; \
	  else printf '%-38s %s (missing)\n' "$$1" "$$2"; status=1; fi; \
	  shift 2; \
	done; exit $$status

handoff-list:
	@$(list_views)
