# Kit-update ECO on the frozen layout, each step reading the database of the step before

ECO_DIR := build/$(TOP)_eco
ECO_SCRIPT_DIR := eco
FROZEN_DB := $(BUILD_DIR)/6_final.odb
ECO_KIT_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt banned_cells.tcl layer_rc.tcl rcx_patterns.rules)
ECO_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.tcl $(SDC_FUNC) $(ECO_KIT_FILES)
export ECO_DIR FROZEN_DB KIT_UPDATE_DIR

define eco_step
	@mkdir -p $(ECO_DIR)
	$(PNR) $(ECO_SCRIPT_DIR)/$(1).tcl > $(ECO_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1).log; exit 1; }
endef

# banned cells replaced and legalized
$(ECO_DIR)/1_swap.odb: $(FROZEN_DB) $(ECO_SCRIPT_DIR)/swap.tcl $(ECO_COMMON)
	$(call eco_step,swap)

# repair on global routes, then detailed route of what changed
$(ECO_DIR)/3_route.odb: $(ECO_DIR)/1_swap.odb $(ECO_SCRIPT_DIR)/route.tcl $(ECO_COMMON)
	$(call eco_step,route)

# repair on extracted wires, fill and the final views
$(ECO_DIR)/5_final.odb $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.v &: $(ECO_DIR)/3_route.odb $(ECO_SCRIPT_DIR)/finish.tcl $(ECO_COMMON)
	$(call eco_step,finish)

$(ECO_DIR)/5_final.gds: $(ECO_DIR)/5_final.def $(FLOW_DIR)/merge_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) -rd allow_empty='fake.*' -r $(FLOW_DIR)/merge_gds.py \
	  > $(ECO_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/merge_gds.log; exit 1; }

.PHONY: eco eco-whatif eco-timing
eco: $(ECO_DIR)/5_final.odb $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.v $(ECO_DIR)/5_final.gds

# The frozen layout timed with the raised extraction, in both modes, with its banned cells counted
WHATIF_DIR := build/eco_whatif

define class_timing
	@mkdir -p $(2)
	@for mode in func shift; do \
	  TIMING_DB=$(1) TIMING_SDC=constraints/$$mode.sdc TIMING_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
	    TIMING_SPEF=$(2)/$$mode.spef BANNED_CELLS=$(KIT_UPDATE_DIR)/banned_cells.txt \
	    $(PNR) $(ECO_SCRIPT_DIR)/timing_classes.tcl > $(2)/$$mode.log 2>&1 || { tail -n 20 $(2)/$$mode.log; exit 1; }; \
	  echo "$$mode:"; grep -E '^banned instances|ends within 100 ps of failing|^  [a-z_:]+ +-?[0-9.]+ ps|^  none' $(2)/$$mode.log; \
	  grep '^Timing:' $(2)/$$mode.log; \
	done
endef

eco-whatif: $(FROZEN_DB) $(ECO_SCRIPT_DIR)/timing_classes.tcl $(ECO_COMMON)
	$(call class_timing,$(FROZEN_DB),$(WHATIF_DIR))

eco-timing: $(ECO_DIR)/5_final.odb $(ECO_SCRIPT_DIR)/timing_classes.tcl $(ECO_COMMON)
	$(call class_timing,$(ECO_DIR)/5_final.odb,$(ECO_DIR)/timing)

# pictures of the ECO layout, drawn as those of the frozen one
ECO_PICTURES := $(ECO_DIR)/pictures/osuna_pme_routed.png $(ECO_DIR)/pictures/osuna_pme_routed_large.png

$(ECO_PICTURES) &: $(ECO_DIR)/5_final.def $(FLOW_DIR)/picture_routed.tcl
	@mkdir -p $(ECO_DIR)/pictures
	PICTURE_DIR=$(ECO_DIR)/pictures PICTURE_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(FLOW_DIR)/picture_routed.tcl > $(ECO_DIR)/pictures/picture_routed.log 2>&1 || { tail -n 20 $(ECO_DIR)/pictures/picture_routed.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PICTURES)

# sign-off of the ECO layout, and the project's own checks on it
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_DFT_DIR := build/dft/eco

.PHONY: eco-checks equiv-eco banned-cells eco-bad-inputs

equiv-eco: $(EQUIV_DIR)/eco/pass

# The ECO netlist against the frozen RTL, as the frozen layout's netlists are
$(EQUIV_DIR)/eco/pass: $(ECO_DIR)/5_final.v $(NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0)
	touch $@

BANNED_NETLIST := $(ECO_DIR)/5_final.v

banned-cells: $(KIT_UPDATE_DIR)/banned_cells.txt
	$(TCLSH) scripts/banned_cells.tcl $(BANNED_NETLIST) $<

eco-checks: $(ECO_DIR)/5_final.v $(ECO_DIR)/5_final.odb $(ECO_DIR)/5_final.def
	status=0; \
	$(MAKE) banned-cells || status=1; \
	$(MAKE) kit-update-check || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/5_final.v SCAN_DIR=$(ECO_DFT_DIR)/scan || status=1; \
	$(MAKE) reset-x-netlist RESET_NETLIST=$(ECO_DIR)/5_final.v RESET_DIR=$(ECO_DFT_DIR)/reset || status=1; \
	$(MAKE) port-skew SKEW_DB=$(ECO_DIR)/5_final.odb SKEW_DIR=$(ECO_DFT_DIR)/skew || status=1; \
	$(MAKE) vt-share VT_DEF=$(ECO_DIR)/5_final.def || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(ECO_DIR)/5_final.odb || status=1; \
	$(MAKE) hold-buffers HOLD_DB=$(ECO_DIR)/5_final.odb HOLD_DIR=$(ECO_DFT_DIR)/hold HOLD_LIMIT=$(HOLD_BUDGET) || status=1; \
	$(MAKE) hold-slack HOLD_DB=$(ECO_DIR)/5_final.odb HOLD_DIR=$(ECO_DFT_DIR)/hold || status=1; \
	$(MAKE) spares SPARE_DB=$(ECO_DIR)/5_final.odb SPARE_DIR=$(ECO_DFT_DIR)/spares || status=1; \
	exit $$status

# The banned-cell count must fail on the frozen netlist, which still holds the banned cells.
eco-bad-inputs: CASES_DIR = build/eco_cases
eco-bad-inputs: $(KIT_UPDATE_DIR)/banned_cells.txt $(BUILD_DIR)/6_final.v
	@mkdir -p $(CASES_DIR)
	$(call must_fail,banned-cells BANNED_NETLIST=$(BUILD_DIR)/6_final.v,banned_frozen_netlist,^BANNED CELLS FAIL)

# hand-off views of the ECO layout, with the raised extraction
$(eval $(call handoff_views,$(VIEW_DIR)/eco,$(ECO_DIR)/5_final.odb,$(ECO_DIR)/5_final.gds,$(ECO_DIR)/5_final.v,$(KIT_UPDATE_DIR)/rcx_patterns.rules))
