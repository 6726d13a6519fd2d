# Revision B: a new base-layer build with release 1.3's function, the kit update taken natively, the SRAM clock
# taps built before the tree and the spares sized for a change at the register unit. Its stages are the frozen
# layout's scripts where the plan keeps them, run on build/osuna_pme_b with the revision's settings.

B_DIR := build/$(TOP)_b
B_SYNTH_DIR := $(B_DIR)/synth
B_NETLIST := $(B_DIR)/1_synth.v
B_SCRIPT_DIR := revb
B_SETTINGS := $(B_SCRIPT_DIR)/settings.tcl
B_KIT_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt banned_cells.tcl layer_rc.tcl rcx_patterns.rules)
B_SIGNOFF_CONFIG := signoff/$(TOP)_b.toml

# spares: the layout keeps every cell in reach with the 8 clusters nearest the register unit taken
B_TAKEN_UNIT := u_regs.*
B_TAKEN_COUNT := 8

.PHONY: b-synth b-place b-cts b-route b-final b-early b-banned-cells equiv-b equiv-b-place b-checks b-bad-inputs

# synthesis of the patched RTL, with the banned cells barred
b-synth: $(B_NETLIST)

B_SYNTH_OPTIONS := -effort medium

# Synthesis of patched sources as revision B's: folder, sources stamp, RTL files and netlist. The stamp takes
# the folder's SYNTH_DIR too, since SYNTH_CMD names the run record in it.
define banned_cell_synthesis
$(1)/inputs.sha $(1)/$(TOP).v: SYNTH_DIR := $(1)
$(1)/inputs.sha: $(2) $(SDC_FUNC) $(SYNTH_SCRIPT) $(KIT_UPDATE_DIR)/banned_cells.txt FORCE
	$$(call content_stamp,$$(SYNTH_VERSION) $$(SYNTH_CMD) $$(TOP_PARAMETERS) $$(B_SYNTH_OPTIONS))

$(1)/$(TOP).v: $(1)/inputs.sha
	rm -rf $(1)/stages $(1)/hints $(1)/run.json
	TOP=$$(TOP) SYNTH_DIR=$(1) TOP_PARAMETERS="$$(TOP_PARAMETERS)" RTL_FILES="$(3)" \
	  SYNTH_DONT_USE="$$$$(cat $$(KIT_UPDATE_DIR)/banned_cells.txt)" SYNTH_OPTIONS="$$(B_SYNTH_OPTIONS)" \
	  $$(SYNTH_CMD) > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }

$(4): $(1)/$(TOP).v $(SYNTH_NETLIST_HOOK)
	$$(SYNTH_NETLIST_HOOK_CMD) $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; echo "$$@ unchanged"; else mv $$@.new $$@; fi
endef

$(eval $(call banned_cell_synthesis,$(B_SYNTH_DIR),$(FLOOR_SOURCES),$(FLOOR_RTL_FILES),$(B_NETLIST)))

# layout stages
B_ENV = BUILD_DIR=$(B_DIR) NETLIST=$(B_NETLIST) REVISION_SETTINGS=$(B_SETTINGS) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)
B_COMMON := $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_HOOKS) $(B_SETTINGS) $(B_KIT_FILES)
B_ROUTE_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.tcl $(LAYOUT_HOOKS) $(B_SETTINGS) $(B_KIT_FILES) $(SDC_FUNC)

define b_stage
	@mkdir -p $(B_DIR)
	$(B_ENV) $(2) $(PNR) $(1) > $(B_DIR)/$(basename $(notdir $(1))).log 2>&1 || { tail -n 30 $(B_DIR)/$(basename $(notdir $(1))).log; exit 1; }
endef

$(B_DIR)/2_floorplan.odb: $(B_NETLIST) $(SDC_FUNC) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/ft_pin_order.txt $(B_COMMON)
	$(call b_stage,$(FLOW_DIR)/floorplan.tcl)

$(B_DIR)/3_pdn.odb: $(B_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call b_stage,$(FLOW_DIR)/pdn.tcl)

$(B_DIR)/3_1_scan_swap.odb: $(B_DIR)/3_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$(call b_stage,$(FLOW_DIR)/scan_swap.tcl)

$(B_DIR)/3_2_global_place.odb: $(B_DIR)/3_1_scan_swap.odb $(SDC_FUNC) $(FLOW_DIR)/place.tcl $(B_COMMON)
	$(call b_stage,$(FLOW_DIR)/place.tcl)

$(B_DIR)/3_3_spares.odb: $(B_DIR)/3_2_global_place.odb $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_cells.tcl $(B_COMMON)
	$(call b_stage,$(FLOW_DIR)/spares.tcl,SPARE_TAKEN_UNIT='$(B_TAKEN_UNIT)' SPARE_TAKEN_COUNT=$(B_TAKEN_COUNT))

$(B_DIR)/3_4_stitch.odb: $(B_DIR)/3_3_spares.odb $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/scan_registers.tcl
	$(call b_stage,$(FLOW_DIR)/stitch.tcl)

$(B_DIR)/4_place.odb $(B_DIR)/4_place.def $(B_DIR)/4_place.v &: $(B_DIR)/3_4_stitch.odb $(SDC_FUNC) \
    $(FLOW_DIR)/detail_place.tcl $(B_COMMON)
	$(call b_stage,$(FLOW_DIR)/detail_place.tcl)

# The tree stage stops above 40 hold cells on the SRAM inputs (in its script) and above the clock network's
# power budget: release 1.1's ECO layout (4.92 mW) plus the clock pins of 124 spare registers. The budget is
# judged on placement estimates with the timer's activity, scaled by sign-off's figure over this script's on
# release 1.3's metal-only layout. A miss that signoff/pending lists goes on where B_CLOCK_POWER_LISTED is 1,
# with the miss printed. Three attempts missed the budget (run 23), and the miss is listed.
B_CLOCK_POWER_BUDGET := 4.966
B_CLOCK_POWER_SCALE_BASE := 5.830
B_CLOCK_POWER_LISTED := 1

$(B_DIR)/5_cts.odb: $(B_DIR)/4_place.odb $(B_SCRIPT_DIR)/cts.tcl $(B_SCRIPT_DIR)/clock_power.tcl $(CLOCK_COMMON) \
    $(FLOW_DIR)/restitch.tcl $(FLOW_DIR)/scan_registers.tcl $(B_ROUTE_COMMON)
	$(call b_stage,$(B_SCRIPT_DIR)/cts.tcl)
	@$(B_ENV) STAGE_DB=$@ CLOCK_POWER_BUDGET=$(B_CLOCK_POWER_BUDGET) CLOCK_POWER_SCALE_BASE=$(B_CLOCK_POWER_SCALE_BASE) \
	  $(PNR) $(B_SCRIPT_DIR)/clock_power.tcl > $(B_DIR)/clock_power.log 2>&1; status=$$?; \
	  grep '^Clock network\|^CLOCK POWER' $(B_DIR)/clock_power.log; \
	  if [ $$status -ne 0 ] && [ "$(B_CLOCK_POWER_LISTED)" = 1 ] && grep -q '^CLOCK POWER FAIL: .* over the budget' $(B_DIR)/clock_power.log; then \
	    echo "The clock network's power miss is listed in signoff/pending; the flow goes on."; \
	  elif [ $$status -ne 0 ]; then mv $@ $(B_DIR)/5_cts_stopped.odb; exit 1; fi

$(B_DIR)/5_route.odb: $(B_DIR)/5_cts.odb $(FLOW_DIR)/route.tcl $(B_ROUTE_COMMON)
	$(call b_stage,$(FLOW_DIR)/route.tcl)

$(B_DIR)/5_1_fast_hold.odb: $(B_DIR)/5_route.odb $(FLOW_DIR)/fast_hold.tcl $(B_ROUTE_COMMON)
	$(call b_stage,$(FLOW_DIR)/fast_hold.tcl)

$(B_DIR)/6_final.odb $(B_DIR)/6_final.def $(B_DIR)/6_final.v &: $(B_DIR)/5_1_fast_hold.odb $(FLOW_DIR)/finish.tcl \
    $(B_ROUTE_COMMON)
	$(call b_stage,$(FLOW_DIR)/finish.tcl)

# hold at FF as sign-off reads it, padded by ECO where it misses
$(B_DIR)/7_final.odb $(B_DIR)/7_final.def $(B_DIR)/7_final.v $(B_DIR)/7_final.spef &: $(B_DIR)/6_final.odb \
    $(B_SCRIPT_DIR)/hold_eco.tcl $(B_ROUTE_COMMON)
	$(call b_stage,$(B_SCRIPT_DIR)/hold_eco.tcl)

$(B_DIR)/7_final.gds: $(B_DIR)/7_final.def $(FLOW_DIR)/merge_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP) -rd allow_empty='fake.*' -r $(FLOW_DIR)/merge_gds.py \
	  > $(B_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(B_DIR)/merge_gds.log; exit 1; }

b-place: $(B_DIR)/4_place.odb $(B_DIR)/4_place.def $(B_DIR)/4_place.v
b-cts: $(B_DIR)/5_cts.odb
b-route: $(B_DIR)/5_route.odb
b-final: $(B_DIR)/7_final.odb $(B_DIR)/7_final.def $(B_DIR)/7_final.v $(B_DIR)/7_final.gds

# early sign-off of the placed layout: constraints and taps, and placement, macros and grid
b-early: $(B_DIR)/4_place.def
	$(SIGNOFF_RUN) $(B_SIGNOFF_CONFIG) --early $< --out build/signoff/$(TOP)_b.early
	$(SIGNOFF_RUN) $(B_SIGNOFF_CONFIG) -D stage=4_place --only placement,macros,grid --out build/signoff/$(TOP)_b.placed

# netlist of every stage's database, for the banned-cell count
B_STAGES := 2_floorplan 3_pdn 3_1_scan_swap 3_2_global_place 3_3_spares 3_4_stitch 4_place 5_cts 5_route 5_1_fast_hold 6_final 7_final

$(B_DIR)/netlists/%.v: $(B_DIR)/%.odb scripts/write_views.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< STAGE_DEF=$(@D)/$*.def STAGE_NETLIST=$@ $(PNR) scripts/write_views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }

# Banned cells on the netlist of every stage
b-banned-cells: $(addprefix $(B_DIR)/netlists/,$(addsuffix .v,$(B_STAGES))) $(B_NETLIST) $(KIT_UPDATE_DIR)/banned_cells.txt
	@status=0; for netlist in $(B_NETLIST) $(addprefix $(B_DIR)/netlists/,$(addsuffix .v,$(B_STAGES))); do \
	  echo "$$netlist:"; $(TCLSH) scripts/banned_cells.tcl $$netlist $(KIT_UPDATE_DIR)/banned_cells.txt || status=1; \
	done; exit $$status

# equivalence of the placed and the routed netlists with the patched RTL, guided by revision B's synthesis
equiv-b-place: $(EQUIV_DIR)/b_place/pass
equiv-b: $(EQUIV_DIR)/b/pass

$(EQUIV_DIR)/b_place/pass: $(B_DIR)/4_place.v $(B_NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$(FLOOR_RTL_FILES),$(B_SYNTH_DIR))
	touch $@

$(EQUIV_DIR)/b/pass: $(B_DIR)/7_final.v $(B_NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$(FLOOR_RTL_FILES),$(B_SYNTH_DIR))
	touch $@

# the project's own checks on revision B's layout
B_DFT_DIR := build/dft_b
# revision B's bounds: 1,666 hold cells away from the SRAMs in release 1.3, 40 on them and 2.5% for the tree
B_HOLD_BUDGET := 1750
B_MACRO_HOLD_LIMIT := 40
B_POWER_BUDGET := $(B_SCRIPT_DIR)/power_budget.txt

b-checks: $(B_DIR)/7_final.v $(B_DIR)/7_final.odb $(B_DIR)/7_final.def
	status=0; \
	$(MAKE) b-banned-cells || status=1; \
	$(MAKE) equiv-b || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(B_DIR)/7_final.v SCAN_DIR=$(B_DFT_DIR)/scan || status=1; \
	$(MAKE) reset-x-netlist RESET_NETLIST=$(B_DIR)/7_final.v RESET_DIR=$(B_DFT_DIR)/reset || status=1; \
	$(MAKE) port-skew SKEW_DB=$(B_DIR)/7_final.odb SKEW_DIR=$(B_DFT_DIR)/skew || status=1; \
	$(MAKE) vt-share VT_DEF=$(B_DIR)/7_final.def NETLIST=$(B_NETLIST) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(B_DIR)/7_final.odb || status=1; \
	$(MAKE) hold-buffers HOLD_DB=$(B_DIR)/7_final.odb HOLD_DIR=$(B_DFT_DIR)/hold HOLD_LIMIT=$(B_HOLD_BUDGET) || status=1; \
	$(MAKE) hold-slack HOLD_DB=$(B_DIR)/7_final.odb HOLD_DIR=$(B_DFT_DIR)/hold || status=1; \
	$(MAKE) macro-leads HOLD_DB=$(B_DIR)/7_final.odb LEADS_DIR=$(B_DFT_DIR)/leads LEADS_CORNERS=FF \
	  MACRO_HOLD_LIMIT=$(B_MACRO_HOLD_LIMIT) || status=1; \
	$(MAKE) macro-leads HOLD_DB=$(B_DIR)/7_final.odb LEADS_DIR=$(B_DFT_DIR)/leads LEADS_CORNERS=SS || status=1; \
	$(MAKE) spares SPARE_DB=$(B_DIR)/7_final.odb SPARE_DIR=$(B_DFT_DIR)/spares || status=1; \
	$(MAKE) spares SPARE_DB=$(B_DIR)/7_final.odb SPARE_DIR=$(B_DFT_DIR)/spares_taken \
	  SPARE_TAKEN_UNIT='$(B_TAKEN_UNIT)' SPARE_TAKEN_COUNT=$(B_TAKEN_COUNT) || status=1; \
	$(MAKE) power-groups POWER_SIGNOFF_DIR=build/signoff/$(TOP)_b POWER_BUDGET=$(B_POWER_BUDGET) || status=1; \
	exit $$status

# The banned-cell count must fail on a placed netlist of revision B with one of its flops made a banned one.
b-bad-inputs: CASES_DIR := $(B_DIR)/cases
b-bad-inputs: $(B_DIR)/netlists/4_place.v $(KIT_UPDATE_DIR)/banned_cells.txt
	@mkdir -p $(CASES_DIR)
	@sed -f tests/cases/b_flop_banned.sed $(B_DIR)/netlists/4_place.v > $(CASES_DIR)/b_flop_banned.v
	@! cmp -s $(B_DIR)/netlists/4_place.v $(CASES_DIR)/b_flop_banned.v
	$(call must_fail,b-banned-cells-one BANNED_ONE=$(CASES_DIR)/b_flop_banned.v,b_flop_banned,^BANNED CELLS FAIL)

.PHONY: b-banned-cells-one
b-banned-cells-one:
	$(TCLSH) scripts/banned_cells.tcl $(BANNED_ONE) $(KIT_UPDATE_DIR)/banned_cells.txt

# hand-off views of revision B, with the raised extraction
$(eval $(call handoff_views,$(VIEW_DIR)/b,$(B_DIR)/7_final.odb,$(B_DIR)/7_final.gds,$(B_DIR)/7_final.v,$(KIT_UPDATE_DIR)/rcx_patterns.rules))

# picture of revision B: the SRAM group taps with their clock nets, and the spare clusters
B_PICTURE := $(B_DIR)/osuna_pme_b.png

$(B_PICTURE): $(B_DIR)/7_final.def $(B_SCRIPT_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  $(B_SCRIPT_DIR)/picture.tcl > $(B_DIR)/picture.log 2>&1 || { tail -n 20 $(B_DIR)/picture.log; exit 1; }
	@grep '^Revision B picture' $(B_DIR)/picture.log

.PHONY: b-picture
b-picture: $(B_PICTURE)
