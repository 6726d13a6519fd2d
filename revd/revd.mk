# Revision D: a new base-layer build with revision C's function and the mends (eco/mends_rtl.patch), on
# revision B's flow and settings (revb/revb.mk). This is the layout that goes to the expander top.

D_DIR := build/$(TOP)_d
D_NETLIST := $(D_DIR)/1_synth.v
D_SOURCES := $(MENDS_SOURCES)
D_RTL_FILES := $(MENDS_RTL_FILES)
D_SIGNOFF_CONFIG := signoff/$(TOP)_d.toml

# The last hold stage pads against OpenROAD's extraction of the finished layout, which sign-off runs, as for
# revision C (run 28).
D_HOLD_SPEF := $(D_DIR)/6_final_reference.spef

# Hold on global routes may be 50 ps short at the fast corner before detailed routing, against 40 ps in
# revision B's settings. The tree's leaf nets to the copy engine's clock gates run up to 50 um, and global
# routing prices them on the layers that it gives them, so the gates of u_copy.wdata_q read up to 44 ps later
# than on the tree stage's estimates (run 31). Hold is padded after detailed routing on extracted wires.
D_ROUTE_HOLD_GATE := -50.0

# The rows between each bitmap pair above the highest M6 VDD strap take no cells. There the feedthrough's
# repeaters, at the middle of their nets along the north edge, drew 0.29 mW beside the macros' 3 mW, and the
# static drop on VDD read 2.67% at the port 0 channel's top row (run 32).
D_CHANNEL_TOP_KEEPOUT := 1

$(eval $(call base_layer_build,D,d))

$(D_HOLD_SPEF): $(D_DIR)/6_final.def revc/reference_spef.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules
	REFERENCE_DEF=$< REFERENCE_SPEF=$@ REFERENCE_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit revc/reference_spef.tcl > $(D_DIR)/reference_spef.log 2>&1 \
	  || { tail -n 20 $(D_DIR)/reference_spef.log; exit 1; }

# pictures of the routed layout, small for the README and large for doc/images
D_PICTURE_DIR := $(D_DIR)/pictures

$(D_PICTURE_DIR)/osuna_pme_routed.png: $(D_DIR)/7_final.def $(FLOW_DIR)/picture_routed.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(D_DIR) PICTURE_DEF=$< PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture_routed.tcl > $(@D)/picture_routed.log 2>&1 || { tail -n 20 $(@D)/picture_routed.log; exit 1; }

.PHONY: d-routed-picture
d-routed-picture: $(D_PICTURE_DIR)/osuna_pme_routed.png
