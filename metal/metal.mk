# Metal-only changes on the spares of a routed layout, each step reading the database of the step before. Each
# change is an instance of the stage below, whose variables share a prefix: release 1.3's settle floor on the
# ECO layout (METAL), and release 2.1's floor steps on revision B (B_METAL).

METAL_SCRIPT_DIR := metal
METAL_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.tcl $(SDC_FUNC) $(LAYOUT_HOOKS) \
	$(KIT_UPDATE_DIR)/layer_rc.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules $(METAL_SCRIPT_DIR)/pin_moves.tcl

# settle floor of release 1.3
METAL_DIR := build/$(TOP)_metal
METAL_START := $(ECO_DIR)/5_final.odb
METAL_START_CELLS := $(METAL_DIR)/0_start_cells.txt
METAL_REHEARSAL := $(METAL_DIR)/rehearsal_change.txt
METAL_PICTURE := $(METAL_DIR)/osuna_pme_metal.png

# The change to make, a list of pin moves. The settle floor's list is built from its description
# (metal/settle_floor.txt); another list can be given on the command line (make metal METAL_CHANGE=FILE), such
# as the rehearsed change of release 1.2 ($(METAL_REHEARSAL)).
METAL_LOGIC := $(METAL_SCRIPT_DIR)/settle_floor.txt
METAL_LOGIC_CHANGE := $(METAL_DIR)/settle_floor_change.txt
METAL_LOGIC_REGISTERS := $(METAL_DIR)/settle_floor_registers.txt
METAL_CHANGE ?= $(METAL_LOGIC_CHANGE)
export METAL_DIR METAL_START METAL_REHEARSAL METAL_CHANGE METAL_LOGIC METAL_LOGIC_CHANGE METAL_LOGIC_REGISTERS

# The base is the ECO layout as make rebuilds it, byte for byte that of release 1.2 (run 17).
METAL_BASE_SHA256 := 9570e5a86f7e99cca4f16f0b4c47adf51a910f12eaece46090dd12a743975b7e
METAL_BASE_DEF := $(ECO_DIR)/5_final.def
METAL_BASE_NAME := release 1.2's ECO layout

# one step of the instance named by a prefix, whose files the scripts take from the environment
metal_env = METAL_DIR=$($(1)_DIR) METAL_START=$($(1)_START) METAL_CHANGE=$($(1)_CHANGE) METAL_LOGIC=$($(1)_LOGIC) \
  METAL_LOGIC_CHANGE=$($(1)_LOGIC_CHANGE) METAL_LOGIC_REGISTERS=$($(1)_LOGIC_REGISTERS)

define metal_step
	@mkdir -p $($(2)_DIR)
	$(call metal_env,$(2)) $(PNR) $(METAL_SCRIPT_DIR)/$(1).tcl > $($(2)_DIR)/$(1).log 2>&1 || { tail -n 30 $($(2)_DIR)/$(1).log; exit 1; }
endef

# The stage of one change: the prefix of its variables and the name of its target. It takes from them its
# folder (_DIR), base database (_START), base DEF with its sha256 and the layout that it must be (_BASE_DEF,
# _BASE_SHA256, _BASE_NAME), description with its change list and spare registers (_LOGIC, _LOGIC_CHANGE,
# _LOGIC_REGISTERS), the change list to make (_CHANGE) and picture (_PICTURE).
define metal_stage
# the change list, with the spares taken along its logic outward from the registers it drives, and its netlist
# before routing
$($(1)_LOGIC_CHANGE) $($(1)_LOGIC_REGISTERS) $($(1)_DIR)/0_change.v &: $($(1)_START) $($(1)_LOGIC) \
    $(METAL_SCRIPT_DIR)/spare_logic.tcl $(FLOW_DIR)/spare_cells.tcl $(METAL_COMMON) $($(1)_DIR)/base.sha
	$$(call metal_step,spare_logic,$(1))
	@grep -E '^Spare logic: (by|[0-9]+ spares)' $($(1)_DIR)/spare_logic.log

# The stage fails on any other base.
$($(1)_DIR)/base.sha: $($(1)_BASE_DEF) FORCE
	@mkdir -p $$(@D)
	@echo "$($(1)_BASE_SHA256)  $($(1)_BASE_DEF)" > $$@.new
	@sha256sum --quiet -c $$@.new || { echo "METAL BASE FAIL: $($(1)_BASE_DEF) is not $($(1)_BASE_NAME) (sha256 $($(1)_BASE_SHA256))"; rm $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# pin moves, and the routes of the nets that they touch
$($(1)_DIR)/1_route.odb $($(1)_DIR)/0_start_cells.txt &: $($(1)_START) $($(1)_CHANGE) $(METAL_SCRIPT_DIR)/route.tcl \
    $(METAL_COMMON) $($(1)_DIR)/base.sha
	$$(call metal_step,route,$(1))
	@grep -E '^(Change|Route|Base layers|Rerouted): ' $($(1)_DIR)/route.log

# checks, final views, and timing with the raised extraction
$($(1)_DIR)/2_final.odb $($(1)_DIR)/2_final.def $($(1)_DIR)/2_final.v $($(1)_DIR)/2_final.spef &: \
    $($(1)_DIR)/1_route.odb $($(1)_CHANGE) $(METAL_SCRIPT_DIR)/finish.tcl $(METAL_COMMON)
	$$(call metal_step,finish,$(1))
	@grep -E '^(Changed output|Metal final)' $($(1)_DIR)/finish.log

$($(1)_DIR)/2_final.gds: $($(1)_DIR)/2_final.def $(FLOW_DIR)/merge_gds.py
	klayout -zz -rd def_file=$$< -rd gds_file=$$@ -rd top=$(TOP) -rd allow_empty='fake.*' -r $(FLOW_DIR)/merge_gds.py \
	  > $($(1)_DIR)/merge_gds.log 2>&1 || { tail -n 20 $($(1)_DIR)/merge_gds.log; exit 1; }

$($(1)_DIR)/2_final.base: $($(1)_DIR)/2_final.odb $($(1)_DIR)/0_start_cells.txt $(METAL_SCRIPT_DIR)/base_layers.tcl
	@$$(MAKE) --no-print-directory metal-base-layers METAL_START_CELLS=$($(1)_DIR)/0_start_cells.txt \
	  METAL_BASE_DB=$($(1)_DIR)/2_final.odb METAL_BASE_LOG=$($(1)_DIR)/base_layers.log
	@touch $$@

.PHONY: $(2) $(2)-picture
$(2): $($(1)_DIR)/2_final.odb $($(1)_DIR)/2_final.def $($(1)_DIR)/2_final.v $($(1)_DIR)/2_final.gds $($(1)_DIR)/2_final.base

# picture of the change: the spares in use, the spares left and the new nets
$($(1)_PICTURE): $($(1)_DIR)/2_final.def $($(1)_CHANGE) $(METAL_SCRIPT_DIR)/picture.tcl
	PICTURE_DEF=$$< PICTURE_FILE=$$@ METAL_CHANGE=$($(1)_CHANGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit $(METAL_SCRIPT_DIR)/picture.tcl > $($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $($(1)_DIR)/picture.log; exit 1; }
	@grep '^Metal picture' $($(1)_DIR)/picture.log

$(2)-picture: $($(1)_PICTURE)
endef

$(eval $(call metal_stage,METAL,metal))

# Floor steps of release 2.1 on revision B's routed layout (revb/revb.mk). The steps need none of revision B's
# own settings: they do no repair, and they read the raised wire values and extraction rules themselves.
B_METAL_DIR := build/$(TOP)_b_metal
B_METAL_START := build/$(TOP)_b/7_final.odb
B_METAL_BASE_DEF := build/$(TOP)_b/7_final.def
B_METAL_BASE_SHA256 := dab8cb8ae8b7013bd3e514fe115f479a695f1f7e837b6747ce5b6b46251fc22b
B_METAL_BASE_NAME := revision B's routed layout
B_METAL_LOGIC := $(METAL_SCRIPT_DIR)/floor_steps.txt
B_METAL_LOGIC_CHANGE := $(B_METAL_DIR)/floor_steps_change.txt
B_METAL_LOGIC_REGISTERS := $(B_METAL_DIR)/floor_steps_registers.txt
B_METAL_CHANGE ?= $(B_METAL_LOGIC_CHANGE)
B_METAL_PICTURE := $(B_METAL_DIR)/osuna_pme_b_metal.png

$(eval $(call metal_stage,B_METAL,b-metal))

# the rehearsed change: a buffer rebuilt from two spare inverters, chosen by query
$(METAL_REHEARSAL): $(METAL_START) $(METAL_SCRIPT_DIR)/rehearsal.tcl $(FLOW_DIR)/spare_cells.tcl $(METAL_COMMON)
	$(call metal_step,rehearsal,METAL)
	@sed -n '/^Rehearsal: buffers set aside/,/^Rehearsal: [0-9]* buffers within/p' $(METAL_DIR)/rehearsal.log
	@grep -E '^Rehearsal: (chose|[0-9.]+ um|setup)' $(METAL_DIR)/rehearsal.log

.PHONY: metal-check-change metal-base-layers metal-bad-inputs equiv-metal

# A change list checked against the start layout alone, before any routing
METAL_CHECK_LOG := $(METAL_DIR)/check_change.log

metal-check-change: $(METAL_START) $(METAL_CHANGE)
	@mkdir -p $(dir $(METAL_CHECK_LOG))
	@$(PNR) $(METAL_SCRIPT_DIR)/check_change.tcl > $(METAL_CHECK_LOG) 2>&1; status=$$?; \
	  grep -E '^(  |METAL CHANGE )' $(METAL_CHECK_LOG); \
	  if [ $$status -eq 0 ] && grep -q '^METAL CHANGE ACCEPTED' $(METAL_CHECK_LOG); then exit 0; fi; \
	  grep -q '^METAL CHANGE REFUSED' $(METAL_CHECK_LOG) || { tail -n 20 $(METAL_CHECK_LOG); echo "metal-check-change: no verdict in $(METAL_CHECK_LOG)"; }; \
	  exit 1

# The final database against the start's cells: none added, removed, resized or moved, fill included
METAL_BASE_DB := $(METAL_DIR)/2_final.odb
METAL_BASE_LOG := $(METAL_DIR)/base_layers.log

metal-base-layers:
	@mkdir -p $(dir $(METAL_BASE_LOG))
	@METAL_START_CELLS=$(METAL_START_CELLS) METAL_BASE_DB=$(METAL_BASE_DB) $(PNR) $(METAL_SCRIPT_DIR)/base_layers.tcl \
	  > $(METAL_BASE_LOG) 2>&1; status=$$?; \
	  grep '^METAL BASE LAYERS ' $(METAL_BASE_LOG) || { tail -n 20 $(METAL_BASE_LOG); echo "METAL BASE LAYERS FAIL: no verdict in $(METAL_BASE_LOG)"; }; \
	  [ $$status -eq 0 ] && grep -q '^METAL BASE LAYERS PASS' $(METAL_BASE_LOG)

# a change list that names a spare the layout does not hold, one that moves a cell, a final database with
# one fill cell moved by a site, and a base DEF with one fill cell moved
metal-bad-inputs: CASES_DIR := build/metal_cases
metal-bad-inputs: $(METAL_START) $(METAL_DIR)/2_final.odb $(METAL_START_CELLS) $(METAL_BASE_DEF)
	@mkdir -p $(CASES_DIR)
	$(call must_fail,metal-check-change METAL_CHANGE=tests/cases/metal_new_cell.txt METAL_CHECK_LOG=$(CASES_DIR)/metal_new_cell_check.log,metal_new_cell,^METAL CHANGE REFUSED: .*no instance spare_99_inverter_0 in the layout. so the change would add a cell)
	$(call must_fail,metal-check-change METAL_CHANGE=tests/cases/metal_move_cell.txt METAL_CHECK_LOG=$(CASES_DIR)/metal_move_cell_check.log,metal_move_cell,^METAL CHANGE REFUSED: .*move. would change a cell)
	@STAGE_DB=$(METAL_DIR)/2_final.odb CASE_DB=$(CASES_DIR)/metal_fill_moved.odb $(PNR) tests/cases/metal_fill_moved.tcl \
	  > $(CASES_DIR)/metal_fill_moved_case.log 2>&1 || { tail -n 20 $(CASES_DIR)/metal_fill_moved_case.log; exit 1; }
	@grep '^metal_fill_moved: ' $(CASES_DIR)/metal_fill_moved_case.log
	$(call must_fail,metal-base-layers METAL_BASE_DB=$(CASES_DIR)/metal_fill_moved.odb METAL_BASE_LOG=$(CASES_DIR)/metal_fill_moved_base.log,metal_fill_moved,^METAL BASE LAYERS FAIL: .*1 cell moved)
	@sed -f tests/cases/metal_base_other.sed $(METAL_BASE_DEF) > $(CASES_DIR)/metal_base_other.def
	@cmp -s $(METAL_BASE_DEF) $(CASES_DIR)/metal_base_other.def && { echo "metal_base_other: the case changed nothing"; exit 1; } || true
	$(call must_fail,$(METAL_DIR)/base.sha METAL_BASE_DEF=$(CASES_DIR)/metal_base_other.def,metal_base_other,^METAL BASE FAIL: .* is not release 1.2.s ECO layout)

# A metal-only netlist that keeps the function, such as the rehearsed change's, against the frozen RTL. The
# settle floor changes the function, and its proof is equiv-floor (eco/settle_floor.mk).
equiv-metal: $(EQUIV_DIR)/metal/pass

$(EQUIV_DIR)/metal/pass: $(METAL_DIR)/2_final.v $(NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0)
	touch $@

# hand-off views of the metal-only layout, with the raised extraction (its spare map, which marks the spares in
# use, is in the Makefile with the others)
$(eval $(call handoff_views,$(VIEW_DIR)/metal,$(METAL_DIR)/2_final.odb,$(METAL_DIR)/2_final.gds,$(METAL_DIR)/2_final.v,$(KIT_UPDATE_DIR)/rcx_patterns.rules))
