# Functional ECO of release 1.0's routed layout to release 1.1

ECO := $(BUILD)/eco
ECO_PATCH := eco/ilkn_rx_1_1.patch
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_LAYOUT := $(ECO)/layout
ECO_SOURCE_DIRS := rtl tb model tests models
ECO_SOURCES := $(sort $(shell find $(ECO_SOURCE_DIRS) -type f -not -path '*/__pycache__/*'))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-patch eco-layout eco-own-checks eco-window-proof

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_SYNTH)/$(TOP).v
eco-patch: $(ECO)/patch.tcl
eco-layout: $(foreach file,8_route.odb final.def final.v final.gds scan_chains.txt removed_cells.txt timing.rpt,$(ECO_LAYOUT)/$(file))

# patched copy of the sources
# Release 1.0's files stay as they are. The copy is made again whenever the
# patch or any source changes, and a patch that does not apply exactly fails.
$(ECO)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -a $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -F0 -N --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) > $(ECO)/src_patch.log 2>&1 \
	  || (cat $(ECO)/src_patch.log; false)
	@cat $(ECO)/src_patch.log
	@touch $@

# synthesis of the copy, with release 1.0's script and settings
$(ECO_SYNTH)/inputs.stamp: $(ECO_SRC)/applied $(SYNTH_DIR)/settings.txt FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/settings.txt tools/synth.tcl $(wildcard constraints/*.sdc) $(ECO_RTL_FILES)

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.stamp
	$(call synthesize,$(ECO_SYNTH),$(FIFO_DEPTH),$(ECO_RTL_FILES))
	@cat $(ECO_SYNTH)/threshold.txt

# functional patch from the routed netlist to the new one
# the slow-corner Liberty that synthesis reads, and the register files
ECO_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY := $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) \
	$(foreach master,$(MACRO_MASTERS),$(ECO_LIB_DIR)/$(master).lib)

# The patch takes about half an hour, so it is made again only when the
# content of its inputs changes.
$(ECO)/patch.stamp: $(LAYOUT)/final.v $(ECO_SYNTH)/$(TOP).v FORCE
	@$(STAMP) $@ $(LAYOUT)/final.v $(ECO_SYNTH)/$(TOP).v scripts/eco_patch.py $(ECO_LIBERTY)

$(ECO)/patch.tcl: $(ECO)/patch.stamp
	python3 scripts/eco_patch.py --old $(LAYOUT)/final.v --new $(ECO_SYNTH)/$(TOP).v \
	  --liberty $(ECO_LIBERTY) --threads $(THREADS) --out $@ --report $(ECO)/patch.txt > $(ECO)/patch.log 2>&1 \
	  || (tail -30 $(ECO)/patch.log; rm -f $@; false)
	@tail -5 $(ECO)/patch.txt

# ECO layout
# The patch goes into release 1.0's routed database in one router session,
# which places, repairs and routes what changed.
ECO_PATCH_TCL ?= $(ECO)/patch.tcl
ECO_LAYOUT_FILES := $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/modes.tcl

$(ECO_LAYOUT)/eco.stamp: $(LAYOUT)/8_route.odb $(LAYOUT)/7_global_route.guide $(LAYOUT)/scan_chains.txt $(ECO_PATCH_TCL) FORCE
	@$(STAMP) $@ $(LAYOUT)/8_route.odb $(LAYOUT)/7_global_route.guide $(LAYOUT)/scan_chains.txt $(ECO_PATCH_TCL) \
	  $(ECO_LAYOUT_FILES) flow/floorplan.cfg flow/eco.tcl tools/eco_hooks.tcl

$(ECO_LAYOUT)/routed.def: $(ECO_LAYOUT)/eco.stamp
	mkdir -p $(ECO_LAYOUT) && PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_HOOKS=tools/eco_hooks.tcl \
	  IN_DB=$(LAYOUT)/8_route.odb IN_GUIDE_FILE=$(LAYOUT)/7_global_route.guide PATCH=$(ECO_PATCH_TCL) \
	  START_REPORT=$(ECO_LAYOUT)/start_cells.txt CELL_REPORT=$(ECO_LAYOUT)/cells.txt \
	  GUIDE_FILE=$(ECO_LAYOUT)/eco.guide ROUTE_THREADS=$(ROUTE_THREADS) DRC_REPORT=$(ECO_LAYOUT)/eco.drc.rpt \
	  START_DRC_REPORT=$(ECO_LAYOUT)/start.drc.rpt REMOVED_REPORT=$(ECO_LAYOUT)/removed_cells.txt \
	  IN_SCAN_CHAINS=$(LAYOUT)/scan_chains.txt SCAN_CHAINS_OUT=$(ECO_LAYOUT)/scan_chains.txt \
	  ANTENNA_REPORT=$(ECO_LAYOUT)/eco.antenna.rpt OUT_DB=$(ECO_LAYOUT)/eco.odb OUT_DEF=$@ \
	  $(ROUTER) $(ROUTER_OPTS) flow/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || (tail -40 $(ECO_LAYOUT)/eco.log; false)

# The router draws each port's stub to the outer edge of its pin. The stubs
# of release 1.0 go back, so the abstract leaves a top's router the room
# beside the pins that release 1.0 gave (runs/eco_layout.rst).
$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/routed.def $(LAYOUT)/final.def scripts/pin_stubs.py
	python3 scripts/pin_stubs.py --start $(LAYOUT)/final.def --def $< --out $@

$(foreach file,cells.txt start_cells.txt scan_chains.txt removed_cells.txt,$(ECO_LAYOUT)/$(file)): $(ECO_LAYOUT)/routed.def
	@test -f $@ || (echo "$@ was not written with $<"; false)

# routed database and its timing, against release 1.0's
$(ECO_LAYOUT)/8_route.stamp: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/cells.txt $(ECO_LAYOUT)/start_cells.txt $(ECO_LAYOUT)/scan_chains.txt FORCE
	@$(STAMP) $@ $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/cells.txt $(ECO_LAYOUT)/start_cells.txt $(ECO_LAYOUT)/scan_chains.txt \
	  $(ECO_LAYOUT_FILES) flow/eco_finish.tcl

$(ECO_LAYOUT)/8_route.odb: $(ECO_LAYOUT)/8_route.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(ECO_LAYOUT)/final.def \
	  CELL_REPORT=$(ECO_LAYOUT)/cells.txt START_REPORT=$(ECO_LAYOUT)/start_cells.txt SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	  OUT_DB=$@ TIMING_REPORT=$(ECO_LAYOUT)/timing.rpt \
	  $(ROUTER) $(ROUTER_OPTS) flow/eco_finish.tcl > $(ECO_LAYOUT)/8_route.log 2>&1 \
	  || (tail -40 $(ECO_LAYOUT)/8_route.log; false)

$(ECO_LAYOUT)/timing.rpt: $(ECO_LAYOUT)/8_route.odb
	@test -f $@ || (echo "$@ was not written with $<"; false)

$(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.def scripts/def_netlist.tcl
	DEF=$< MACRO_LEFS="$(MACRO_LEFS)" NETLIST_OUT=$@ $(OPENROAD) -no_init -exit scripts/def_netlist.tcl > $(ECO_LAYOUT)/final_netlist.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/final_netlist.log; false)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_LAYOUT)/final_gds.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/final_gds.log; false)

# own checks of the ECO layout, with the patched RTL for the reset check
eco-own-checks: eco-layout $(ECO_SRC)/applied
	$(MAKE) -k clock-report route-checks scan-shift reset-xcheck CHECK_LAYOUT=$(ECO_LAYOUT) \
	  VIEWS=$(ECO)/checks CHECK_DIR=$(ECO)/checks CHECK_NETLIST=$(ECO_LAYOUT)/final.v \
	  SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt CHECK_RTL_FILES="$(ECO_RTL_FILES)"

# window and commit bounds of the patched RTL (runs/window_proof.rst)
eco-window-proof: $(ECO_SRC)/applied
	python3 formal/window_proof.py --folder $(ECO)/window_proof $(ECO_RTL_FILES)

# one own check on the ECO layout, as the sign-off's faults call it; the
# layout files are taken as they stand, so a planted fault stays in them
ECO_CHECK_ARGS = CHECK_LAYOUT=$(ECO_LAYOUT) VIEWS=$(ECO)/checks CHECK_DIR=$(ECO)/checks \
	CHECK_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt CHECK_RTL_FILES="$(ECO_RTL_FILES)"
ECO_CHECK_OLD := $(foreach file,8_route.odb final.def final.v scan_chains.txt,-o $(ECO_LAYOUT)/$(file))

eco-check-%: $(ECO_SRC)/applied
	$(MAKE) $(ECO_CHECK_OLD) $* $(ECO_CHECK_ARGS)

# hand-off views of the ECO layout, each read back as for release 1.0
.PHONY: eco-handoff

# The views follow the routed database. Everything it is made from is taken
# as it stands, since the sub-make names the ECO's folder as its layout.
ECO_HANDOFF_OLD := $(foreach file,routed.def final.def final.v final.gds scan_chains.txt cells.txt \
	start_cells.txt removed_cells.txt,-o $(ECO_LAYOUT)/$(file))

eco-handoff: eco-layout
	$(MAKE) $(ECO_HANDOFF_OLD) handoff LAYOUT=$(ECO_LAYOUT) VIEWS=$(ECO)/views \
	  HANDOFF_CHECKS=$(ECO)/handoff_check CHECK_LAYOUT=$(ECO_LAYOUT)
