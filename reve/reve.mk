# Revision E: a new base-layer build with revision D's function and the round order (eco/order_rtl.patch), on
# revision B's flow and settings (revb/revb.mk) with revision D's own settings. This is the layout that goes
# to the expander top.

E_DIR := build/$(TOP)_e
E_NETLIST := $(E_DIR)/1_synth.v
E_SOURCES := $(ORDER_SOURCES)
E_RTL_FILES := $(ORDER_RTL_FILES)
E_SIGNOFF_CONFIG := signoff/$(TOP)_e.toml

# The last hold stage pads against OpenROAD's extraction of the finished layout, which sign-off runs, as for
# revisions C and D (runs 28 and 31).
E_HOLD_SPEF := $(E_DIR)/6_final_reference.spef

# Hold on global routes may be 50 ps short at the fast corner before detailed routing, against 40 ps in
# revision B's settings. The tree's leaf nets to the copy engine's clock gates run up to 50 um, and global
# routing prices them on the layers that it gives them, so the gates of u_copy.wdata_q read up to 44 ps later
# than on the tree stage's estimates (run 31). Hold is padded after detailed routing on extracted wires.
E_ROUTE_HOLD_GATE := -50.0

# The rows between each bitmap pair above the highest M6 VDD strap take no cells. There the feedthrough's
# repeaters, at the middle of their nets along the north edge, drew 0.29 mW beside the macros' 3 mW, and the
# static drop on VDD read 2.67% at the port 0 channel's top row (run 32).
E_CHANNEL_TOP_KEEPOUT := 1

# Each SRAM group tap leads its earliest driver by 60 to 100 ps at the fast corner on the tree stage's
# estimates, through a buffer on the tree net within 80 um that comes nearest the middle of that window. With
# the lead set at the slow corner alone, the east copy buffer pair led its earliest driver at the fast corner,
# a read data register on another branch, by 15.6 ps, and the tree stage put 41 hold cells on the SRAM inputs.
# The next buffer up the branch leads by 90 to 100 ps there but by up to 196 ps at the slow corner, and the
# routed layout then took 473 hold buffers on the pair's outputs. The window left no hold cell on the SRAM
# inputs and 78 on their outputs (run 36).
E_MACRO_FAST_LEAD := 60.0 100.0 80.0

# Setup is repaired on extracted wires to 35 ps, so that sign-off reads at least +30 ps. With the usual 5 ps
# the slot table's settle deadline paths were left at +14.5 ps there (run 36).
E_EXTRACTED_SETUP_MARGIN := 35

$(eval $(call base_layer_build,E,e))

$(E_HOLD_SPEF): $(E_DIR)/6_final.def revc/reference_spef.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules
	REFERENCE_DEF=$< REFERENCE_SPEF=$@ REFERENCE_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit revc/reference_spef.tcl > $(E_DIR)/reference_spef.log 2>&1 \
	  || { tail -n 20 $(E_DIR)/reference_spef.log; exit 1; }

# pictures of the routed layout, small for the README and large for doc/images
E_PICTURE_DIR := $(E_DIR)/pictures

$(E_PICTURE_DIR)/osuna_pme_routed.png: $(E_DIR)/7_final.def $(FLOW_DIR)/picture_routed.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(E_DIR) PICTURE_DEF=$< PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture_routed.tcl > $(@D)/picture_routed.log 2>&1 || { tail -n 20 $(@D)/picture_routed.log; exit 1; }

.PHONY: e-routed-picture
e-routed-picture: $(E_PICTURE_DIR)/osuna_pme_routed.png
