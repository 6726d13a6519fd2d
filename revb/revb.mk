# Base-layer builds that take the kit update natively, with the SRAM clock taps built before the tree and the
# spares sized for a change at the register unit: revision B (release 1.3's function, the base layers of
# release 2.1) and revision C (revc/revc.mk). Their stages are the frozen layout's scripts where the plan keeps
# them, each run on build/osuna_pme_REVISION with these settings.

BASE_SCRIPT_DIR := revb
BASE_SETTINGS := $(BASE_SCRIPT_DIR)/settings.tcl
BASE_KIT_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt banned_cells.tcl layer_rc.tcl rcx_patterns.rules)
BASE_COMMON := $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_HOOKS) $(BASE_SETTINGS) $(BASE_KIT_FILES)
BASE_ROUTE_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_HOOKS) $(BASE_SETTINGS) $(BASE_KIT_FILES) $(SDC_FUNC)

# spares: the layout keeps every cell in reach with the 8 clusters nearest the register unit taken
BASE_TAKEN_UNIT := u_regs.*
BASE_TAKEN_COUNT := 8

# synthesis with the banned cells barred
BASE_SYNTH_OPTIONS := -effort medium

# Synthesis of patched sources as a base-layer build's: folder, sources stamp, RTL files and netlist. The
# stamp takes the folder's SYNTH_DIR too, since SYNTH_CMD names the run record in it.
define banned_cell_synthesis
$(1)/inputs.sha $(1)/$(TOP).v: SYNTH_DIR := $(1)
$(1)/inputs.sha: $(2) $(SDC_FUNC) $(SYNTH_SCRIPT) $(KIT_UPDATE_DIR)/banned_cells.txt FORCE
	$$(call content_stamp,$$(SYNTH_VERSION) $$(SYNTH_CMD) $$(TOP_PARAMETERS) $$(BASE_SYNTH_OPTIONS))

$(1)/$(TOP).v: $(1)/inputs.sha
	rm -rf $(1)/stages $(1)/hints $(1)/run.json
	TOP=$$(TOP) SYNTH_DIR=$(1) TOP_PARAMETERS="$$(TOP_PARAMETERS)" RTL_FILES="$(3)" \
	  SYNTH_DONT_USE="$$$$(cat $$(KIT_UPDATE_DIR)/banned_cells.txt)" SYNTH_OPTIONS="$$(BASE_SYNTH_OPTIONS)" \
	  $$(SYNTH_CMD) > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }

$(4): $(1)/$(TOP).v $(SYNTH_NETLIST_HOOK)
	$$(SYNTH_NETLIST_HOOK_CMD) $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; echo "$$@ unchanged"; else mv $$@.new $$@; fi
endef

# one stage: folder, script, further environment
define base_stage
	@mkdir -p $(1)
	BUILD_DIR=$(1) NETLIST=$(1)/1_synth.v REVISION_SETTINGS=$(BASE_SETTINGS) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) $(3) \
	  $(PNR) $(2) > $(1)/$(basename $(notdir $(2))).log 2>&1 || { tail -n 30 $(1)/$(basename $(notdir $(2))).log; exit 1; }
endef

# The tree stage stops above 40 hold cells on the SRAM inputs (in its script) and above the clock network's
# power budget: release 1.1's ECO layout (4.92 mW) plus the clock pins of 124 spare registers. The budget is
# judged on placement estimates with the timer's activity, scaled by sign-off's figure over this script's on
# release 1.3's metal-only layout. A miss that signoff/pending lists goes on where CLOCK_POWER_LISTED is 1,
# with the miss printed. Three attempts missed the budget on revision B (run 23), and the miss is listed.
CLOCK_POWER_BUDGET := 4.966
CLOCK_POWER_SCALE_BASE := 5.830
CLOCK_POWER_LISTED := 1

# netlist of every stage's database, for the banned-cell count
BASE_STAGES := 2_floorplan 3_pdn 3_1_scan_swap 3_2_global_place 3_3_spares 3_4_stitch 4_place 5_cts 5_route 5_1_fast_hold 6_final 7_final

# revision bounds: 1,666 hold cells away from the SRAMs in release 1.3, 40 on them and 2.5% for the tree
BASE_HOLD_BUDGET := 1750
BASE_MACRO_HOLD_LIMIT := 40
BASE_POWER_BUDGET := $(BASE_SCRIPT_DIR)/power_budget.txt

# Every rule of one base-layer build: the revision's letter in capitals and in lower case. It reads
# REVISION_DIR, REVISION_NETLIST, REVISION_SOURCES, REVISION_RTL_FILES, REVISION_SIGNOFF_CONFIG,
# REVISION_HOLD_SPEF, REVISION_ROUTE_HOLD_GATE, REVISION_CHANNEL_TOP_KEEPOUT, REVISION_MACRO_FAST_LEAD and
# REVISION_EXTRACTED_SETUP_MARGIN with the capital letter in place of REVISION.
define base_layer_build
$(eval $(call banned_cell_synthesis,$($(1)_DIR)/synth,$($(1)_SOURCES),$($(1)_RTL_FILES),$($(1)_NETLIST)))

.PHONY: $(2)-synth $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-early $(2)-banned-cells $(2)-banned-cells-one \
        equiv-$(2) equiv-$(2)-place $(2)-checks $(2)-bad-inputs $(2)-picture
$(2)-synth: $($(1)_NETLIST)

# layout stages
$($(1)_DIR)/2_floorplan.odb: $($(1)_NETLIST) $(SDC_FUNC) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/ft_pin_order.txt $(BASE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/floorplan.tcl)

$($(1)_DIR)/3_pdn.odb: $($(1)_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/pdn.tcl)

$($(1)_DIR)/3_1_scan_swap.odb: $($(1)_DIR)/3_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/scan_swap.tcl)

$($(1)_DIR)/3_2_global_place.odb: $($(1)_DIR)/3_1_scan_swap.odb $(SDC_FUNC) $(FLOW_DIR)/place.tcl $(BASE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/place.tcl,$(if $($(1)_CHANNEL_TOP_KEEPOUT),CHANNEL_TOP_KEEPOUT=$($(1)_CHANNEL_TOP_KEEPOUT)))

$($(1)_DIR)/3_3_spares.odb: $($(1)_DIR)/3_2_global_place.odb $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_cells.tcl $(BASE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/spares.tcl,SPARE_TAKEN_UNIT='$(BASE_TAKEN_UNIT)' SPARE_TAKEN_COUNT=$(BASE_TAKEN_COUNT))

$($(1)_DIR)/3_4_stitch.odb: $($(1)_DIR)/3_3_spares.odb $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/scan_registers.tcl
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/stitch.tcl)

$($(1)_DIR)/4_place.odb $($(1)_DIR)/4_place.def $($(1)_DIR)/4_place.v &: $($(1)_DIR)/3_4_stitch.odb $(SDC_FUNC) \
    $(FLOW_DIR)/detail_place.tcl $(BASE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/detail_place.tcl)

$($(1)_DIR)/5_cts.odb: $($(1)_DIR)/4_place.odb $(BASE_SCRIPT_DIR)/cts.tcl $(BASE_SCRIPT_DIR)/clock_power.tcl $(CLOCK_COMMON) \
    $(FLOW_DIR)/restitch.tcl $(FLOW_DIR)/scan_registers.tcl $(BASE_ROUTE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(BASE_SCRIPT_DIR)/cts.tcl,$(if $($(1)_MACRO_FAST_LEAD),MACRO_FAST_LEAD='$($(1)_MACRO_FAST_LEAD)'))
	@BUILD_DIR=$($(1)_DIR) NETLIST=$($(1)_NETLIST) REVISION_SETTINGS=$(BASE_SETTINGS) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	  STAGE_DB=$$@ CLOCK_POWER_BUDGET=$(CLOCK_POWER_BUDGET) CLOCK_POWER_SCALE_BASE=$(CLOCK_POWER_SCALE_BASE) \
	  $$(PNR) $(BASE_SCRIPT_DIR)/clock_power.tcl > $($(1)_DIR)/clock_power.log 2>&1; status=$$$$?; \
	  grep '^Clock network\|^CLOCK POWER' $($(1)_DIR)/clock_power.log; \
	  if [ $$$$status -ne 0 ] && [ "$(CLOCK_POWER_LISTED)" = 1 ] && grep -q '^CLOCK POWER FAIL: .* over the budget' $($(1)_DIR)/clock_power.log; then \
	    echo "The clock network's power miss is listed in signoff/pending; the flow goes on."; \
	  elif [ $$$$status -ne 0 ]; then mv $$@ $($(1)_DIR)/5_cts_stopped.odb; exit 1; fi

$($(1)_DIR)/5_route.odb: $($(1)_DIR)/5_cts.odb $(FLOW_DIR)/route.tcl $(BASE_ROUTE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/route.tcl,$(if $($(1)_ROUTE_HOLD_GATE),ROUTE_HOLD_GATE=$($(1)_ROUTE_HOLD_GATE)))

$($(1)_DIR)/5_1_fast_hold.odb: $($(1)_DIR)/5_route.odb $(FLOW_DIR)/fast_hold.tcl $(BASE_ROUTE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/fast_hold.tcl)

$($(1)_DIR)/6_final.odb $($(1)_DIR)/6_final.def $($(1)_DIR)/6_final.v &: $($(1)_DIR)/5_1_fast_hold.odb $(FLOW_DIR)/finish.tcl \
    $(BASE_ROUTE_COMMON)
	$$(call base_stage,$($(1)_DIR),$(FLOW_DIR)/finish.tcl,$(if $($(1)_EXTRACTED_SETUP_MARGIN),EXTRACTED_SETUP_MARGIN=$($(1)_EXTRACTED_SETUP_MARGIN)))

# hold at FF as sign-off reads it, padded by ECO where it misses, on the parasitics that REVISION_HOLD_SPEF
# names where a revision gives them
$($(1)_DIR)/7_final.odb $($(1)_DIR)/7_final.def $($(1)_DIR)/7_final.v $($(1)_DIR)/7_final.spef &: $($(1)_DIR)/6_final.odb \
    $(BASE_SCRIPT_DIR)/hold_eco.tcl $(BASE_ROUTE_COMMON) $($(1)_HOLD_SPEF)
	$$(call base_stage,$($(1)_DIR),$(BASE_SCRIPT_DIR)/hold_eco.tcl,$(if $($(1)_HOLD_SPEF),HOLD_SPEF=$($(1)_HOLD_SPEF)))

$($(1)_DIR)/7_final.gds: $($(1)_DIR)/7_final.def $(FLOW_DIR)/merge_gds.py
	klayout -zz -rd def_file=$$< -rd gds_file=$$@ -rd top=$(TOP) -rd allow_empty='fake.*' -r $(FLOW_DIR)/merge_gds.py \
	  > $($(1)_DIR)/merge_gds.log 2>&1 || { tail -n 20 $($(1)_DIR)/merge_gds.log; exit 1; }

$(2)-place: $($(1)_DIR)/4_place.odb $($(1)_DIR)/4_place.def $($(1)_DIR)/4_place.v
$(2)-cts: $($(1)_DIR)/5_cts.odb
$(2)-route: $($(1)_DIR)/5_route.odb
$(2)-final: $($(1)_DIR)/7_final.odb $($(1)_DIR)/7_final.def $($(1)_DIR)/7_final.v $($(1)_DIR)/7_final.gds

# early sign-off of the placed layout: constraints and taps, and placement, macros and grid
$(2)-early: $($(1)_DIR)/4_place.def
	$$(SIGNOFF_RUN) $($(1)_SIGNOFF_CONFIG) --early $$< --out build/signoff/$(TOP)_$(2).early
	$$(SIGNOFF_RUN) $($(1)_SIGNOFF_CONFIG) -D stage=4_place --only placement,macros,grid --out build/signoff/$(TOP)_$(2).placed

$($(1)_DIR)/netlists/%.v: $($(1)_DIR)/%.odb scripts/write_views.tcl
	@mkdir -p $$(@D)
	STAGE_DB=$$< STAGE_DEF=$$(@D)/$$*.def STAGE_NETLIST=$$@ $$(PNR) scripts/write_views.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -n 20 $$(@D)/$$*.log; exit 1; }

# banned cells on the netlist of every stage
$(2)-banned-cells: $(addprefix $($(1)_DIR)/netlists/,$(addsuffix .v,$(BASE_STAGES))) $($(1)_NETLIST) $(KIT_UPDATE_DIR)/banned_cells.txt
	@status=0; for netlist in $($(1)_NETLIST) $(addprefix $($(1)_DIR)/netlists/,$(addsuffix .v,$(BASE_STAGES))); do \
	  echo "$$$$netlist:"; $$(TCLSH) scripts/banned_cells.tcl $$$$netlist $(KIT_UPDATE_DIR)/banned_cells.txt || status=1; \
	done; exit $$$$status

$(2)-banned-cells-one:
	$$(TCLSH) scripts/banned_cells.tcl $$(BANNED_ONE) $(KIT_UPDATE_DIR)/banned_cells.txt

# The banned-cell count must fail on the placed netlist with one of its flops made a banned one.
$(2)-bad-inputs: CASES_DIR := $($(1)_DIR)/cases
$(2)-bad-inputs: $($(1)_DIR)/netlists/4_place.v $(KIT_UPDATE_DIR)/banned_cells.txt
	@mkdir -p $$(CASES_DIR)
	@sed -f tests/cases/b_flop_banned.sed $($(1)_DIR)/netlists/4_place.v > $$(CASES_DIR)/flop_banned.v
	@! cmp -s $($(1)_DIR)/netlists/4_place.v $$(CASES_DIR)/flop_banned.v
	$$(call must_fail,$(2)-banned-cells-one BANNED_ONE=$$(CASES_DIR)/flop_banned.v,flop_banned,^BANNED CELLS FAIL)

# equivalence of the placed and the routed netlists with the patched RTL, guided by the revision's synthesis
equiv-$(2)-place: $(EQUIV_DIR)/$(2)_place/pass
equiv-$(2): $(EQUIV_DIR)/$(2)/pass

$(EQUIV_DIR)/$(2)_place/pass: $($(1)_DIR)/4_place.v $($(1)_NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$$(call equivalence_job,$$(@D),$$<,--remove-port scan_out,$$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$($(1)_RTL_FILES),$($(1)_DIR)/synth)
	touch $$@

$(EQUIV_DIR)/$(2)/pass: $($(1)_DIR)/7_final.v $($(1)_NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$$(call equivalence_job,$$(@D),$$<,--remove-port scan_out,$$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$($(1)_RTL_FILES),$($(1)_DIR)/synth)
	touch $$@

# the project's own checks on the layout
$(2)-checks: $($(1)_DIR)/7_final.v $($(1)_DIR)/7_final.odb $($(1)_DIR)/7_final.def
	status=0; \
	$$(MAKE) $(2)-banned-cells || status=1; \
	$$(MAKE) equiv-$(2) || status=1; \
	$$(MAKE) scan-shift SCAN_NETLIST=$($(1)_DIR)/7_final.v SCAN_DIR=build/dft_$(2)/scan || status=1; \
	$$(MAKE) reset-x-netlist RESET_NETLIST=$($(1)_DIR)/7_final.v RESET_DIR=build/dft_$(2)/reset || status=1; \
	$$(MAKE) port-skew SKEW_DB=$($(1)_DIR)/7_final.odb SKEW_DIR=build/dft_$(2)/skew || status=1; \
	$$(MAKE) vt-share VT_DEF=$($(1)_DIR)/7_final.def NETLIST=$($(1)_NETLIST) || status=1; \
	$$(MAKE) check-floorplan FLOORPLAN_DB=$($(1)_DIR)/7_final.odb || status=1; \
	$$(MAKE) hold-buffers HOLD_DB=$($(1)_DIR)/7_final.odb HOLD_DIR=build/dft_$(2)/hold HOLD_LIMIT=$(BASE_HOLD_BUDGET) || status=1; \
	$$(MAKE) hold-slack HOLD_DB=$($(1)_DIR)/7_final.odb HOLD_DIR=build/dft_$(2)/hold || status=1; \
	$$(MAKE) macro-leads HOLD_DB=$($(1)_DIR)/7_final.odb LEADS_DIR=build/dft_$(2)/leads LEADS_CORNERS=FF \
	  MACRO_HOLD_LIMIT=$(BASE_MACRO_HOLD_LIMIT) || status=1; \
	$$(MAKE) macro-leads HOLD_DB=$($(1)_DIR)/7_final.odb LEADS_DIR=build/dft_$(2)/leads LEADS_CORNERS=SS || status=1; \
	$$(MAKE) spares SPARE_DB=$($(1)_DIR)/7_final.odb SPARE_DIR=build/dft_$(2)/spares || status=1; \
	$$(MAKE) spares SPARE_DB=$($(1)_DIR)/7_final.odb SPARE_DIR=build/dft_$(2)/spares_taken \
	  SPARE_TAKEN_UNIT='$(BASE_TAKEN_UNIT)' SPARE_TAKEN_COUNT=$(BASE_TAKEN_COUNT) || status=1; \
	$$(MAKE) power-groups POWER_SIGNOFF_DIR=build/signoff/$(TOP)_$(2) POWER_BUDGET=$(BASE_POWER_BUDGET) || status=1; \
	exit $$$$status

# hand-off views with the raised extraction, and the spare map
$(eval $(call handoff_views,$(VIEW_DIR)/$(2),$($(1)_DIR)/7_final.odb,$($(1)_DIR)/7_final.gds,$($(1)_DIR)/7_final.v,$(KIT_UPDATE_DIR)/rcx_patterns.rules))
$(eval $(call spare_map,$(VIEW_DIR)/$(2),$($(1)_DIR)/7_final.odb))

# picture of the SRAM group taps with their clock nets, and the spare clusters
$($(1)_DIR)/$(TOP)_$(2).png: $($(1)_DIR)/7_final.def $(BASE_SCRIPT_DIR)/picture.tcl
	PICTURE_DEF=$$< PICTURE_FILE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(BASE_SCRIPT_DIR)/picture.tcl > $($(1)_DIR)/picture.log 2>&1 || { tail -n 20 $($(1)_DIR)/picture.log; exit 1; }
	@grep '^Base-layer picture' $($(1)_DIR)/picture.log

$(2)-picture: $($(1)_DIR)/$(TOP)_$(2).png
endef

# Revision B, from the settle floor's patched RTL: the base layers of release 2.1, whose DEF the expander top
# keeps the abstract of
B_DIR := build/$(TOP)_b
B_NETLIST := $(B_DIR)/1_synth.v
B_SOURCES := $(FLOOR_SOURCES)
B_RTL_FILES := $(FLOOR_RTL_FILES)
B_SIGNOFF_CONFIG := signoff/$(TOP)_b.toml

$(eval $(call base_layer_build,B,b))
