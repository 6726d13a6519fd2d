# Revision C: a new base-layer build with the floor steps' function and the fixes (eco/fixes_rtl.patch), on
# revision B's flow and settings (revb/revb.mk). This is the layout that goes to the expander top.

C_DIR := build/$(TOP)_c
C_NETLIST := $(C_DIR)/1_synth.v
C_SOURCES := $(FIXES_SOURCES)
C_RTL_FILES := $(FIXES_RTL_FILES)
C_SIGNOFF_CONFIG := signoff/$(TOP)_c.toml

# The router's extraction read hold at FF up to 4.1 ps above sign-off's on the AXI4-Lite inputs of the first
# layout of this flow with the floor steps' RTL (run 28), where OpenROAD's extraction, which sign-off runs,
# read it within 0.1 ps. The last hold stage therefore pads against OpenROAD's parasitics of the finished
# layout.
C_HOLD_SPEF := $(C_DIR)/6_final_reference.spef

$(eval $(call base_layer_build,C,c))

$(C_HOLD_SPEF): $(C_DIR)/6_final.def revc/reference_spef.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules
	REFERENCE_DEF=$< REFERENCE_SPEF=$@ REFERENCE_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit revc/reference_spef.tcl > $(C_DIR)/reference_spef.log 2>&1 \
	  || { tail -n 20 $(C_DIR)/reference_spef.log; exit 1; }

# pictures of the routed layout, small for the README and large for doc/images
C_PICTURE_DIR := $(C_DIR)/pictures

$(C_PICTURE_DIR)/osuna_pme_routed.png: $(C_DIR)/7_final.def $(FLOW_DIR)/picture_routed.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(C_DIR) PICTURE_DEF=$< PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture_routed.tcl > $(@D)/picture_routed.log 2>&1 || { tail -n 20 $(@D)/picture_routed.log; exit 1; }

.PHONY: c-routed-picture
c-routed-picture: $(C_PICTURE_DIR)/osuna_pme_routed.png
