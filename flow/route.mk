# Routing, GDS, hand-off views and the routed design's own checks

# threads of the detailed router; each block pins the count that its release
# was routed with, so that a rebuild repeats it
ROUTE_THREADS ?= 8
TEST_MODE_SDCS := shift constraints/shift.sdc capture constraints/capture.sdc
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
OPENROAD ?= openroad

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS := $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
# The register files ship without a layout and stay empty cells in the GDS.
GDS_ALLOW_EMPTY := fakeregfile_.*

.PHONY: global-route detail-route gds views handoff route-checks \
	hold-buffer-area vt-share m7-reservation layout-routed-image layout-outline-image

global-route: $(LAYOUT)/7_global_route.odb
detail-route: $(LAYOUT)/8_route.odb
gds: $(LAYOUT)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
handoff: gds views hold-buffer-area
layout-routed-image: $(PICTURES)/layout_routed.png
layout-outline-image: $(PICTURES)/layout_outline.png

# global route and repair on the routes
$(LAYOUT)/7_global_route.stamp: $(LAYOUT)/6_detail_place.odb FORCE
	@$(STAMP) $@ $< $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/modes.tcl flow/global_route.tcl

$(LAYOUT)/7_global_route.odb: $(LAYOUT)/7_global_route.stamp
	$(call layout_stage,global_route,7_global_route,$(LAYOUT)/6_detail_place.odb,\
	  CONGESTION_REPORT=$(LAYOUT)/7_global_route.congestion.rpt GUIDE_FILE=$(LAYOUT)/7_global_route.guide)

$(LAYOUT)/7_global_route.guide: $(LAYOUT)/7_global_route.odb
	@test -f $@ || (echo "$@ was not written with $<"; false)

# detailed route, fill and the final DEF
# OpenROAD routes in detail, from the DEF and the guides of the global route.
$(LAYOUT)/8_detail_route.stamp: $(LAYOUT)/7_global_route.def $(LAYOUT)/7_global_route.guide FORCE
	@$(STAMP) $@ $(LAYOUT)/7_global_route.def $(LAYOUT)/7_global_route.guide $(LAYOUT_COMMON) flow/detail_route.tcl

$(LAYOUT)/8_detail_route.def: $(LAYOUT)/8_detail_route.stamp
	mkdir -p $(LAYOUT) && PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) MACRO_LEFS="$(MACRO_LEFS)" \
	  IN_DEF=$(LAYOUT)/7_global_route.def \
	  GUIDE_FILE=$(LAYOUT)/7_global_route.guide ROUTE_THREADS=$(ROUTE_THREADS) \
	  DRC_REPORT=$(LAYOUT)/8_route.drc.rpt ANTENNA_REPORT=$(LAYOUT)/8_route.antenna.rpt FINAL_DEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/detail_route.tcl > $(LAYOUT)/8_detail_route.log 2>&1 \
	  || (tail -40 $(LAYOUT)/8_detail_route.log; false)

# slew and capacitance repair of the routed design, an ECO that passes a
# design without a miss on unchanged (flow/repair.tcl)
$(LAYOUT)/8_repair.stamp: $(LAYOUT)/8_detail_route.def FORCE
	@$(STAMP) $@ $< $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/modes.tcl flow/repair.tcl

repair_phase = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) DESIGN=$(TOP) SDC=$(LAYOUT_SDC) \
	IN_DEF=$(LAYOUT)/8_detail_route.def OUT_DEF=$(LAYOUT)/final.def REPAIR_PHASE=$(1) \
	REPAIR_SPEF=$(LAYOUT)/8_repair.spef GUIDE_FILE=$(LAYOUT)/8_repair.guide DRC_REPORT=$(LAYOUT)/8_repair.drc.rpt \
	ROUTE_THREADS=$(ROUTE_THREADS) $(ROUTER) $(ROUTER_OPTS) flow/repair.tcl > $(LAYOUT)/8_repair_$(1).log 2>&1 \
	|| (tail -40 $(LAYOUT)/8_repair_$(1).log; false)

$(LAYOUT)/final.def: $(LAYOUT)/8_repair.stamp
	rm -f $@
	$(call repair_phase,check)
	test -f $@ || ($(call repair_phase,repair))

# the routed design in the router's database, and its timing
$(LAYOUT)/8_route.stamp: $(LAYOUT)/final.def FORCE
	@$(STAMP) $@ $< $(LAYOUT_SDC_FILES) $(LAYOUT_COMMON) flow/modes.tcl flow/finish.tcl

$(LAYOUT)/8_route.odb: $(LAYOUT)/8_route.stamp
	$(call layout_stage,finish,8_route,,FINAL_DEF=$(LAYOUT)/final.def)

# GDS
$(LAYOUT)/final.gds: $(LAYOUT)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LAYOUT)/final_gds.log 2>&1 \
	  || (tail -20 $(LAYOUT)/final_gds.log; false)

# hand-off views, one corner a session
$(VIEWS)/$(TOP)_%.lib: $(LAYOUT)/8_route.odb flow/views.tcl $(LAYOUT_SDC_FILES)
	mkdir -p $(VIEWS) && PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" DESIGN=$(TOP) SDC=$(LAYOUT_SDC) \
	  TEST_MODE_SDCS="$(TEST_MODE_SDCS)" IN_DB=$< VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) \
	  $(ROUTER) $(ROUTER_OPTS) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 \
	  || (tail -30 $(VIEWS)/views_$*.log; false)

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
$(VIEWS)/$(TOP)_capture.sdc: $(VIEWS)/$(TOP)_tt.lib
	@test -f $@ || (echo "$@ was not written with $<"; false)

# own checks of the routed design, run after sign-off
# CHECK_LAYOUT names another routed layout folder, such as the ECO's.
CHECK_LAYOUT ?= $(LAYOUT)

route-checks: hold-buffer-area vt-share m7-reservation

hold-buffer-area: $(CHECK_LAYOUT)/8_route.odb
	@mkdir -p $(VIEWS)
	@ROUTED_DB=$< $(ROUTER) $(ROUTER_OPTS) scripts/hold_buffer_area.tcl > $(VIEWS)/hold_buffer_area.log 2>&1; \
	  status=$$?; grep '^hold_buffer_area' $(VIEWS)/hold_buffer_area.log | tee $(VIEWS)/hold_buffer_area.rpt; \
	  exit $$status

vt-share: $(CHECK_LAYOUT)/final.def
	python3 scripts/vt_share.py --def $<

m7-reservation: $(CHECK_LAYOUT)/final.def
	python3 scripts/m7_reservation.py --def $< --lef $(TECH_LEF)

# picture of the routed block
$(PICTURES)/layout_routed.png: $(LAYOUT)/final.def scripts/layout_image.tcl
	mkdir -p $(@D) && DEF=$< MACRO_LEFS="$(MACRO_LEFS)" PNG=$@ WIDTH=$(LAYOUT_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LAYOUT)/layout_routed_image.log 2>&1 \
	  || (tail -20 $(LAYOUT)/layout_routed_image.log; false)

# outline picture for the README: macros, pin sides and the top's M7 band
KLAYOUT ?= klayout
OUTLINE_IMAGE_WIDTH := 720

$(PICTURES)/layout_outline.png: $(LAYOUT)/final.def scripts/outline_image.py $(LAYOUT_SETTINGS)
	mkdir -p $(@D) && QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$< -rd lefs="$(MACRO_LEFS)" \
	  -rd config=$(LAYOUT_SETTINGS) -rd png=$@ -rd width=$(OUTLINE_IMAGE_WIDTH) \
	  -r scripts/outline_image.py > $(LAYOUT)/layout_outline_image.log 2>&1 \
	  || (tail -20 $(LAYOUT)/layout_outline_image.log; false)
