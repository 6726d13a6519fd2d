# Floor steps of release 2.1: the floor steps' RTL and bench patches applied after the settle floor's, the
# synthesis of the patched RTL as revision B's, and the proof and checks of the metal-only layout on revision
# B's spares (its stage is in metal/metal.mk)

STEPS_DIR := build/floor_steps
STEPS_DESIGN := eco/floor_steps.json
STEPS_RTL_PATCH := eco/floor_steps_rtl.patch
STEPS_TB_PATCH := eco/floor_steps_tb.patch
STEPS_RTL_FILES := $(shell jq -r '.files[]' $(STEPS_DESIGN))
STEPS_BENCH_FILES := $(shell jq -r '.bench.files[]' $(STEPS_DESIGN))
STEPS_SOURCES := $(STEPS_DIR)/sources.sha
STEPS_SYNTH_DIR := $(STEPS_DIR)/synth
STEPS_NETLIST := $(STEPS_DIR)/1_synth.v
STEPS_SIGNOFF_CONFIG := signoff/$(TOP)_b_metal.toml

.PHONY: steps-sources steps-synth equiv-steps b-metal-checks b-metal-bad-inputs

# patched copies
STEPS_PATCHES := $(FLOOR_RTL_PATCH) $(FLOOR_TB_PATCH) $(STEPS_RTL_PATCH) $(STEPS_TB_PATCH)

$(STEPS_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(STEPS_PATCHES) $(STEPS_DESIGN) FORCE
	$(call content_stamp,)

$(STEPS_SOURCES): $(STEPS_DIR)/inputs.sha
	$(call patched_copies,$(STEPS_DIR),$(STEPS_DESIGN),$(STEPS_RTL_FILES) $(STEPS_BENCH_FILES),$(STEPS_PATCHES))

# The patches are written by hand, so make stops with the name of a missing one.
$(STEPS_RTL_PATCH) $(STEPS_TB_PATCH):
	@echo "$@ does not exist: the floor steps' sources need it, and make cannot build it"; exit 1

steps-sources: $(STEPS_SOURCES)

# synthesis of the patched RTL
steps-synth: $(STEPS_NETLIST)

$(eval $(call banned_cell_synthesis,$(STEPS_SYNTH_DIR),$(STEPS_SOURCES),$(STEPS_RTL_FILES),$(STEPS_NETLIST)))

# The routed netlist against the patched RTL, guided by the patched synthesis, with each spare register under
# the name that synthesis gives the RTL register that it holds
equiv-steps: $(EQUIV_DIR)/steps/pass

$(EQUIV_DIR)/steps/pass: $(B_METAL_DIR)/2_final.v $(STEPS_NETLIST) $(B_METAL_LOGIC_REGISTERS) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$(STEPS_RTL_FILES),$(STEPS_SYNTH_DIR),$(B_METAL_LOGIC_REGISTERS) $(STEPS_NETLIST))
	touch $@

# The project's own checks on the layout, with revision B's bounds. The spares' reach is measured to the
# complete clusters that the change leaves, with no others taken.
B_METAL_DFT_DIR := build/dft_b_metal

b-metal-checks: $(B_METAL_DIR)/2_final.v $(B_METAL_DIR)/2_final.odb $(B_METAL_DIR)/2_final.def $(B_METAL_DIR)/0_start_cells.txt
	status=0; \
	$(MAKE) metal-base-layers METAL_START_CELLS=$(B_METAL_DIR)/0_start_cells.txt METAL_BASE_DB=$(B_METAL_DIR)/2_final.odb \
	  METAL_BASE_LOG=$(B_METAL_DIR)/base_layers.log || status=1; \
	$(MAKE) banned-cells BANNED_NETLIST=$(B_METAL_DIR)/2_final.v || status=1; \
	$(MAKE) equiv-steps || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(B_METAL_DIR)/2_final.v SCAN_DIR=$(B_METAL_DFT_DIR)/scan || status=1; \
	$(MAKE) reset-x-netlist RESET_NETLIST=$(B_METAL_DIR)/2_final.v RESET_DIR=$(B_METAL_DFT_DIR)/reset || status=1; \
	$(MAKE) port-skew SKEW_DB=$(B_METAL_DIR)/2_final.odb SKEW_DIR=$(B_METAL_DFT_DIR)/skew || status=1; \
	$(MAKE) vt-share VT_DEF=$(B_METAL_DIR)/2_final.def NETLIST=$(STEPS_NETLIST) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(B_METAL_DIR)/2_final.odb || status=1; \
	$(MAKE) hold-buffers HOLD_DB=$(B_METAL_DIR)/2_final.odb HOLD_DIR=$(B_METAL_DFT_DIR)/hold HOLD_LIMIT=$(B_HOLD_BUDGET) || status=1; \
	$(MAKE) hold-slack HOLD_DB=$(B_METAL_DIR)/2_final.odb HOLD_DIR=$(B_METAL_DFT_DIR)/hold || status=1; \
	$(MAKE) macro-leads HOLD_DB=$(B_METAL_DIR)/2_final.odb LEADS_DIR=$(B_METAL_DFT_DIR)/leads LEADS_CORNERS=FF \
	  MACRO_HOLD_LIMIT=$(B_MACRO_HOLD_LIMIT) || status=1; \
	$(MAKE) macro-leads HOLD_DB=$(B_METAL_DIR)/2_final.odb LEADS_DIR=$(B_METAL_DFT_DIR)/leads LEADS_CORNERS=SS || status=1; \
	$(MAKE) spares SPARE_DB=$(B_METAL_DIR)/2_final.odb SPARE_DIR=$(B_METAL_DFT_DIR)/spares SPARE_CHANGE=$(B_METAL_CHANGE) \
	  REACH_LIMIT=$(REACH_LIMIT) || status=1; \
	exit $$status

# The base check must refuse revision B's DEF with one fill cell moved.
b-metal-bad-inputs: CASES_DIR := $(STEPS_DIR)/cases
b-metal-bad-inputs: $(B_METAL_BASE_DEF)
	@mkdir -p $(CASES_DIR)
	@sed -f tests/cases/b_metal_base_other.sed $(B_METAL_BASE_DEF) > $(CASES_DIR)/b_metal_base_other.def
	@cmp -s $(B_METAL_BASE_DEF) $(CASES_DIR)/b_metal_base_other.def && { echo "b_metal_base_other: the case changed nothing"; exit 1; } || true
	$(call must_fail,$(B_METAL_DIR)/base.sha B_METAL_BASE_DEF=$(CASES_DIR)/b_metal_base_other.def,b_metal_base_other,^METAL BASE FAIL: .* is not revision B.s routed layout)

# hand-off views of the layout, with the raised extraction (its spare map is in the Makefile with the others)
$(eval $(call handoff_views,$(VIEW_DIR)/b_metal,$(B_METAL_DIR)/2_final.odb,$(B_METAL_DIR)/2_final.gds,$(B_METAL_DIR)/2_final.v,$(KIT_UPDATE_DIR)/rcx_patterns.rules))

# pictures of the routed layout, the one that goes to the expander top, small for the README and large for
# doc/images
B_METAL_PICTURE_DIR := $(B_METAL_DIR)/pictures

$(B_METAL_PICTURE_DIR)/osuna_pme_routed.png: $(B_METAL_DIR)/2_final.def $(FLOW_DIR)/picture_routed.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture_routed.tcl > $(@D)/picture_routed.log 2>&1 || { tail -n 20 $(@D)/picture_routed.log; exit 1; }

.PHONY: b-metal-routed-picture
b-metal-routed-picture: $(B_METAL_PICTURE_DIR)/osuna_pme_routed.png
