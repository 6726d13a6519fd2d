# Layout stages from floorplan to detailed placement, each reading the database of the stage before

FLOW_DIR := flow
LAYOUT_COMMON := $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_HOOKS)

define layout_stage
	@mkdir -p $(BUILD_DIR)
	$(PNR) $(FLOW_DIR)/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(1).log; exit 1; }
endef

$(BUILD_DIR)/2_floorplan.odb: $(NETLIST) $(SDC_FUNC) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/ft_pin_order.txt $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call layout_stage,pdn)

$(BUILD_DIR)/3_1_scan_swap.odb: $(BUILD_DIR)/3_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(BUILD_DIR)/3_2_global_place.odb: $(BUILD_DIR)/3_1_scan_swap.odb $(SDC_FUNC) $(FLOW_DIR)/place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,place)

$(BUILD_DIR)/3_3_spares.odb: $(BUILD_DIR)/3_2_global_place.odb $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_cells.tcl $(LAYOUT_COMMON)
	$(call layout_stage,spares)

$(BUILD_DIR)/3_4_stitch.odb: $(BUILD_DIR)/3_3_spares.odb $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/scan_registers.tcl
	$(call layout_stage,stitch)

$(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.def $(BUILD_DIR)/4_place.v &: $(BUILD_DIR)/3_4_stitch.odb $(SDC_FUNC) \
    $(FLOW_DIR)/detail_place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,detail_place)

# pictures of the placed layout and its density, drawn by OpenROAD's viewer without a display
$(BUILD_DIR)/osuna_pme_placed.png $(BUILD_DIR)/osuna_pme_density.png &: $(BUILD_DIR)/4_place.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/picture.log; exit 1; }

.PHONY: layout-picture
layout-picture: $(BUILD_DIR)/osuna_pme_placed.png $(BUILD_DIR)/osuna_pme_density.png

# Clock tree, routing and finishing, at the slow and fast corners
CLOCK_COMMON := $(addprefix $(FLOW_DIR)/,port_buffers.tcl spare_clock_pins.tcl lite_clk_delay.tcl spare_clock_taps.tcl)
ROUTE_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_HOOKS) $(SDC_FUNC)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb $(FLOW_DIR)/cts.tcl $(CLOCK_COMMON) $(FLOW_DIR)/restitch.tcl $(FLOW_DIR)/scan_registers.tcl \
    $(ROUTE_COMMON)
	$(call layout_stage,cts)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_cts.odb $(FLOW_DIR)/route.tcl $(ROUTE_COMMON)
	$(call layout_stage,route)

$(BUILD_DIR)/5_1_fast_hold.odb: $(BUILD_DIR)/5_route.odb $(FLOW_DIR)/fast_hold.tcl $(ROUTE_COMMON)
	$(call layout_stage,fast_hold)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v &: $(BUILD_DIR)/5_1_fast_hold.odb $(FLOW_DIR)/finish.tcl \
    $(ROUTE_COMMON)
	$(call layout_stage,finish)

# The SRAMs of the kit have no layout, so their cells stay empty in the merged GDS.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(FLOW_DIR)/merge_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) -rd allow_empty='fake.*' -r $(FLOW_DIR)/merge_gds.py \
	  > $(BUILD_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/merge_gds.log; exit 1; }

# pictures of the routed layout, small for the README and large for doc/images
PICTURE_DIR ?= $(BUILD_DIR)
ROUTED_PICTURES := $(PICTURE_DIR)/osuna_pme_routed.png $(PICTURE_DIR)/osuna_pme_routed_large.png $(PICTURE_DIR)/osuna_pme_spares.png

$(ROUTED_PICTURES) &: $(BUILD_DIR)/6_final.def $(FLOW_DIR)/picture_routed.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DIR=$(PICTURE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture_routed.tcl > $(PICTURE_DIR)/picture_routed.log 2>&1 || { tail -n 20 $(PICTURE_DIR)/picture_routed.log; exit 1; }

.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURES)

.PHONY: cts route final
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds

# Hand-off views for the expander top: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each
# mode and the pin order, of the frozen layout (build/handoff/frozen) and of the ECO's (build/handoff/eco)
VIEW_DIR := build/handoff
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

$(VIEW_DIR)/osuna_pme_view.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# views of one layout: folder, database, GDS, netlist and extraction rules
define handoff_views
$(1)/osuna_pme_%.lib $(1)/osuna_pme_%.spef: $(2) $(VIEW_DIR)/osuna_pme_view.sdc $(FLOW_DIR)/views.tcl $(5)
	@mkdir -p $(1)
	VIEW_DIR=$(1) VIEW_DB=$(2) VIEW_RULES=$(5) VIEW_CORNER=$$* VIEW_SDC=$(VIEW_DIR)/osuna_pme_view.sdc \
	  $$(PNR) $(FLOW_DIR)/views.tcl > $(1)/views_$$*.log 2>&1 || { tail -n 20 $(1)/views_$$*.log; exit 1; }

$(1)/osuna_pme.lef: $(1)/osuna_pme_SS.lib

$(1)/osuna_pme_%.sdc: constraints/%.sdc $(2) $(FLOW_DIR)/views.tcl
	@mkdir -p $(1)
	VIEW_DIR=$(1) VIEW_DB=$(2) VIEW_CORNER=SS VIEW_MODE_SDC=$$< \
	  $$(PNR) $(FLOW_DIR)/views.tcl > $(1)/sdc_$$*.log 2>&1 || { tail -n 20 $(1)/sdc_$$*.log; exit 1; }

$(1)/osuna_pme.gds: $(3)
	cp $$< $$@

$(1)/osuna_pme.v: $(4)
	cp $$< $$@

$(1)/osuna_pme_ft_pin_order.txt: $(FLOW_DIR)/ft_pin_order.txt
	cp $$< $$@

.PHONY: $(1)/all
$(1)/all: $(foreach corner,$(VIEW_CORNERS),$(1)/osuna_pme_$(corner).lib $(1)/osuna_pme_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(1)/osuna_pme_$(mode).sdc) $(1)/osuna_pme.lef $(1)/osuna_pme.gds $(1)/osuna_pme.v \
    $(1)/osuna_pme_ft_pin_order.txt
endef

$(eval $(call handoff_views,$(VIEW_DIR)/frozen,$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/6_final.gds,$(BUILD_DIR)/6_final.v,$(PLATFORM_DIR)/rcx_patterns.rules))
