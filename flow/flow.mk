# Layout stages: floorplan, power grid, scan, placement and clock tree

LAYOUT := $(BUILD)/layout
NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT_SDC := constraints/func.sdc
LAYOUT_SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/platform.tcl $(LAYOUT_SETTINGS)
LAYOUT_IMAGE_WIDTH := 800
PICTURES ?= runs

.PHONY: floorplan pdn scan-swap global-place cts detail-place layout-image

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
scan-swap: $(LAYOUT)/3_scan_swap.odb
global-place: $(LAYOUT)/4_global_place.odb
cts: $(LAYOUT)/5_cts.odb
detail-place: $(LAYOUT)/6_detail_place.odb
layout-image: $(PICTURES)/layout_placed.png

# $(call layout_stage,SCRIPT,STAGE,INPUT_DB,MORE_ENVIRONMENT)
# Each stage is a router session with its inputs and outputs in the
# environment and its log beside the database.
layout_stage = mkdir -p $(LAYOUT) && \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) DESIGN=$(TOP) NETLIST=$(NETLIST) SDC=$(LAYOUT_SDC) \
	IN_DB=$(3) OUT_DB=$(LAYOUT)/$(2).odb OUT_DEF=$(LAYOUT)/$(2).def $(4) \
	$(ROUTER) $(ROUTER_OPTS) flow/$(1).tcl > $(LAYOUT)/$(2).log 2>&1 \
	|| (tail -40 $(LAYOUT)/$(2).log; false)

# A stage runs again only when the content of an input changes: its stamp
# is rewritten on every call but keeps its date unless the content differs.
$(LAYOUT)/1_floorplan.stamp: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl

$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.stamp
	$(call layout_stage,floorplan,1_floorplan,)

$(LAYOUT)/2_pdn.stamp: $(LAYOUT)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT_COMMON) flow/pdn.tcl

$(LAYOUT)/2_pdn.odb: $(LAYOUT)/2_pdn.stamp
	$(call layout_stage,pdn,2_pdn,$(LAYOUT)/1_floorplan.odb)

$(LAYOUT)/3_scan_swap.stamp: $(LAYOUT)/2_pdn.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT_COMMON) flow/scan_swap.tcl

$(LAYOUT)/3_scan_swap.odb: $(LAYOUT)/3_scan_swap.stamp
	$(call layout_stage,scan_swap,3_scan_swap,$(LAYOUT)/2_pdn.odb)

$(LAYOUT)/4_global_place.stamp: $(LAYOUT)/3_scan_swap.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/global_place.tcl

$(LAYOUT)/4_global_place.odb: $(LAYOUT)/4_global_place.stamp
	$(call layout_stage,global_place,4_global_place,$(LAYOUT)/3_scan_swap.odb,\
	  OUT_VERILOG=$(LAYOUT)/4_global_place.v SCAN_REPORT=$(LAYOUT)/scan_chains.txt \
	  CONGESTION_REPORT=$(LAYOUT)/4_global_place.congestion.rpt)

$(LAYOUT)/5_cts.stamp: $(LAYOUT)/4_global_place.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/cts.tcl flow/cts.cfg

$(LAYOUT)/5_cts.odb: $(LAYOUT)/5_cts.stamp
	$(call layout_stage,cts,5_cts,$(LAYOUT)/4_global_place.odb)

$(LAYOUT)/6_detail_place.stamp: $(LAYOUT)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/detail_place.tcl

$(LAYOUT)/6_detail_place.odb: $(LAYOUT)/6_detail_place.stamp
	$(call layout_stage,detail_place,6_detail_place,$(LAYOUT)/5_cts.odb,\
	  OUT_VERILOG=$(LAYOUT)/6_detail_place.v)

# files written beside a stage's database
$(LAYOUT)/%.def $(LAYOUT)/%.v: $(LAYOUT)/%.odb
	@test -f $@ || (echo "$@ was not written with $<"; false)

$(LAYOUT)/scan_chains.txt: $(LAYOUT)/4_global_place.odb
	@test -f $@

# picture of the placed block
$(PICTURES)/layout_placed.png: $(LAYOUT)/6_detail_place.def scripts/layout_image.tcl
	$(if $(OPENROAD),,$(error tools/tools.mk names no OPENROAD for the picture))
	mkdir -p $(@D) && DEF=$< MACRO_LEFS="$(MACRO_LEFS)" PNG=$@ WIDTH=$(LAYOUT_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LAYOUT)/layout_image.log 2>&1 \
	  || (tail -20 $(LAYOUT)/layout_image.log; false)
