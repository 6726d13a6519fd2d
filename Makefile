# osuna_pme build: synthesis, layout stages, equivalence, testbench and sign-off

include tools/tools.mk

# The layout stages (flow/layout.mk) run as $(PNR) flow/STAGE.tcl with these variables in the environment.
# Each reads and writes $(BUILD_DIR) under the stage names 1_synth.v, 2_floorplan.odb, 3_pdn.odb,
# 4_place.odb (with 4_place.def and 4_place.v), ... up to 6_final.def and 6_final.gds.
TOP := osuna_pme
TOP_PARAMETERS := SLOTS=43
BUILD_DIR := build/$(TOP)
NETLIST := $(BUILD_DIR)/1_synth.v
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
export TOP BUILD_DIR NETLIST SDC_FUNC SDC_SHIFT THREADS

SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv
BENCH_DIR := build/bench
SIGNOFF_CONFIG := signoff/$(TOP).toml
LAST_STAGE := 4_place

# build/ is a link to a cache folder on the team's machines; CI starts without one.
BUILD_ROOT := $(shell test -d build || mkdir -p "$$(readlink -m build)"; readlink -m build)

design = $(shell jq -r '$(1)' design.json)
RTL_FILES := $(call design,.files[])
BENCH_TOP := $(call design,.bench.top)
BENCH_FILES := $(call design,.bench.files[])
BENCH_RTL_CHECKS := tb/pme_copy_index_check.sv tb/pme_slots_index_check.sv tb/pme_quiesce_index_check.sv
CLOCK_PERIOD_NS := $(call design,.clocks[0].period_ns)
MODEL_FILES := $(sort $(wildcard models/*.v))

.PHONY: all synth floorplan pdn place equiv equiv-synth bench bench-verilator bench-simulator bench-case \
        bench-bad-inputs model signoff signoff-early vt-share check-files check-placed check-floorplan \
        check-floorplan-def ci FORCE
.DELETE_ON_ERROR:

all: synth

# A stamp is rewritten only when the content of its inputs or the settings change, so a stage that depends on
# it reruns on a real change alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# sources
check-files:
	@missing="$(filter-out $(RTL_FILES),$(wildcard rtl/*.sv))"; \
	if [ -n "$$missing" ]; then echo "design.json does not list: $$missing"; exit 1; fi
	@absent="$(filter-out $(wildcard $(RTL_FILES)),$(RTL_FILES))"; \
	if [ -n "$$absent" ]; then echo "design.json lists missing files: $$absent"; exit 1; fi

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SYNTH_CMD) $(TOP_PARAMETERS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha | check-files
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/run.json
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) TOP_PARAMETERS="$(TOP_PARAMETERS)" RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true

# Inferred clock gates get their test pins on scan_en here, like the RTL's own gates.
$(NETLIST): $(SYNTH_DIR)/$(TOP).v $(SYNTH_NETLIST_HOOK)
	@mkdir -p $(@D)
	$(SYNTH_NETLIST_HOOK_CMD) $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "$@ unchanged"; else mv $@.new $@; fi

# spare map of a layout's views: folder, database, and the change list of a metal-only change if any
define spare_map
$(1)/osuna_pme_spares.txt: $(2) $(3) scripts/spare_map.tcl flow/spare_cells.tcl $(if $(3),metal/pin_moves.tcl)
	@mkdir -p $(1)
	STAGE_DB=$(2) SPARE_CHANGE=$(3) SPARE_MAP=$$@ $$(PNR) scripts/spare_map.tcl > $(1)/spares.log 2>&1 || { tail -n 20 $(1)/spares.log; exit 1; }

$(1)/all: $(1)/osuna_pme_spares.txt
endef

# layout stages, whose rules flow/layout.mk gives
-include flow/layout.mk

# kit update (flow/kit_update.mk), the patched sources (eco/sources.mk), and the base-layer builds: revision B
# (revb/revb.mk), whose layout the expander top keeps the abstract of, and revision E (reve/reve.mk), the
# layout that goes to the top. The kit-update ECO (eco/eco.mk), the metal-only changes (metal/metal.mk,
# eco/settle_floor.mk, eco/floor_steps.mk and eco/floor_steps_bench.mk) and their configurations are no
# longer built: they run at commit 0cf0797. Revision C's layout and the fixes' bench checks (eco/fixes_bench.mk)
# run at commit 5ad44a1, and revision D's (revd/revd.mk, eco/mends_bench.mk) at commit a854c09.
-include flow/kit_update.mk
include eco/sources.mk
include revb/revb.mk
include reve/reve.mk
include eco/order_bench.mk

# hand-off views of the layout that goes to the expander top
.PHONY: handoff
handoff: $(VIEW_DIR)/e/all

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/$(LAST_STAGE).odb $(BUILD_DIR)/$(LAST_STAGE).def $(BUILD_DIR)/$(LAST_STAGE).v

# DEF and netlist of a stage, where the stage writes none itself
$(BUILD_DIR)/%.def $(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb scripts/write_views.tcl
	STAGE_DB=$< STAGE_DEF=$(BUILD_DIR)/$*.def STAGE_NETLIST=$(BUILD_DIR)/$*.v \
	  $(PNR) scripts/write_views.tcl > $(BUILD_DIR)/$*.views.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$*.views.log; exit 1; }

# placed design: every endpoint constrained, placement legal, supplies connected
PLACED_DB := $(BUILD_DIR)/$(LAST_STAGE).odb
PLACED_LOG := $(BUILD_DIR)/check_placed.log

check-placed: $(PLACED_DB) scripts/check_placed.tcl
	STAGE_DB=$< $(PNR) scripts/check_placed.tcl > $(PLACED_LOG) 2>&1; \
	  status=$$?; tail -n 30 $(PLACED_LOG); exit $$status

FLOORPLAN_DB := $(BUILD_DIR)/$(LAST_STAGE).odb

check-floorplan: $(FLOORPLAN_DB) flow/check_floorplan.tcl flow/outline.tcl
	STAGE_DB=$< $(PNR) flow/check_floorplan.tcl

# the same check on a DEF, for the bad inputs
check-floorplan-def:
	DEF_FILE=$(DEF_FILE) $(PNR) flow/check_floorplan.tcl

# equivalence: the reference is the RTL as word-level cells, and each job runs in the real folder with its inputs below it
# Arguments: folder, netlist, reference options, netlist filter, constants, and for a patched design its RTL files,
# the folder of its synthesis and the filter's further arguments.
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(REFERENCE_CMD) $(3) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(or $(6),$(RTL_FILES)) > $(1)/reference.log 2>&1 \
	  || { tail -n 20 $(1)/reference.log; exit 1; }
	$(4) $(2) $(8) > $(1)/in/net.v
	cp -r $(or $(7),$(SYNTH_DIR))/hints $(1)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e 's|@CONSTANTS@|$(5)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' \
	    $(EQUIV_JOB) > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log; exit $$status
endef

equiv-synth: $(EQUIV_DIR)/synth/pass
equiv: $(EQUIV_DIR)/$(LAST_STAGE)/pass

$(EQUIV_DIR)/synth/pass: $(NETLIST) $(EQUIV_JOB)
	$(call equivalence_job,$(@D),$(NETLIST),,cat,scan_en: 0)
	touch $@

# The stitched chains drive scan_out, which the RTL leaves low, so both sides lose that port.
$(EQUIV_DIR)/$(LAST_STAGE)/pass: $(BUILD_DIR)/$(LAST_STAGE).v $(NETLIST) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0)
	touch $@

# testbench, once as sign-off builds it and once in four states
bench: bench-verilator bench-simulator

# one run for each plusargs entry, or a single run without words where there is none
$(BENCH_DIR)/plusargs.txt: design.json
	@mkdir -p $(@D)
	jq -r 'if (.bench.plusargs | length) > 0 then .bench.plusargs[] else "" end' design.json > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) | check-files
	@mkdir -p $(@D)
	$(VERILATOR_BUILD) --top-module $(BENCH_TOP) -Mdir $(@D) -o V$(BENCH_TOP) \
	  $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

define bench_runs
	status=0; number=0; \
	while IFS= read -r words; do \
	  number=$$((number + 1)); log=$(1)/run$$number.log; \
	  $(2) $$words +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1 || true; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$words"; else echo "FAIL  $$words ($$log)"; status=1; fi; \
	done < $(BENCH_DIR)/plusargs.txt; exit $$status
endef

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP) $(BENCH_DIR)/plusargs.txt
	@$(call bench_runs,$(BENCH_DIR)/verilator,$<)

# The four-state runs also bind the copy engine's index checks into the RTL. Sign-off's runs leave them out,
# since its bench may reach the design only through the ports.
bench-simulator: $(BENCH_DIR)/plusargs.txt $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(BENCH_RTL_CHECKS) | check-files
	@mkdir -p $(BENCH_DIR)/simulator
	@$(call bench_runs,$(BENCH_DIR)/simulator,$(SIM_RUN) --top $(BENCH_TOP) --seed 1 $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $(BENCH_RTL_CHECKS))

# one four-state run, for the bad inputs
BENCH_CASE_DIR := $(BENCH_DIR)/case
BENCH_CASE_RTL = $(RTL_FILES)
BENCH_CASE_ARGS := +test=workload

bench-case: | check-files
	@mkdir -p $(BENCH_CASE_DIR)
	@$(SIM_RUN) --top $(BENCH_TOP) --seed 1 $(MODEL_FILES) $(BENCH_CASE_RTL) $(BENCH_FILES) $(BENCH_RTL_CHECKS) \
	  $(BENCH_CASE_ARGS) +period_ns=$(CLOCK_PERIOD_NS) > $(BENCH_CASE_DIR)/run.log 2>&1; \
	  grep -m 4 'BENCH FAIL' $(BENCH_CASE_DIR)/run.log; \
	  [ "$$(tail -n 1 $(BENCH_CASE_DIR)/run.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_CASE_DIR)/run.log

# The AXI4 ID and copy index checks, each on a copy of the copy engine from tests/cases or a fault of the
# fabric model. Each run must stop at its own check's message.
BENCH_CASES := copy_arid_slot copy_awid_slot copy_meta_slot copy_report_slot slots_walk_slot quiesce_context_slot
bench_case_file = rtl/pme_$(firstword $(subst _, ,$(1))).sv
bench_case_rtl = "$(subst $(call bench_case_file,$(1)),$(CASES_DIR)/rtl/$(1).sv,$(RTL_FILES))"

bench-bad-inputs: CASES_DIR := $(BENCH_DIR)/cases
bench-bad-inputs: | check-files
	@mkdir -p $(CASES_DIR)/rtl
	@for name in $(BENCH_CASES); do \
	  file=rtl/pme_$${name%%_*}.sv; \
	  sed -f tests/cases/$$name.sed $$file > $(CASES_DIR)/rtl/$$name.sv; \
	  if cmp -s $$file $(CASES_DIR)/rtl/$$name.sv; then echo "$$name changes nothing"; exit 1; fi; \
	done
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/copy_arid_slot BENCH_CASE_RTL=$(call bench_case_rtl,copy_arid_slot),copy_arid_slot,check issued_id: ARID .* names slot)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/copy_awid_slot BENCH_CASE_RTL=$(call bench_case_rtl,copy_awid_slot),copy_awid_slot,check issued_id: AWID .* names slot)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/copy_meta_slot BENCH_CASE_RTL=$(call bench_case_rtl,copy_meta_slot),copy_meta_slot,check copy_index: metadata)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/copy_report_slot BENCH_CASE_RTL=$(call bench_case_rtl,copy_report_slot) BENCH_CASE_ARGS=+test=errors,copy_report_slot,check copy_index: error report)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/slots_walk_slot BENCH_CASE_RTL=$(call bench_case_rtl,slots_walk_slot),slots_walk_slot,check slots_index: frame read)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/quiesce_context_slot BENCH_CASE_RTL=$(call bench_case_rtl,quiesce_context_slot),quiesce_context_slot,check quiesce_index: hold context)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/stray_read_id BENCH_CASE_ARGS=+fault=stray_read_id,stray_read_id,check response_id: RID)
	$(call must_fail,bench-case BENCH_CASE_DIR=$(CASES_DIR)/stray_write_id BENCH_CASE_ARGS=+fault=stray_write_id,stray_write_id,check response_id: BID)

# protocol models, outside CI
model:
	model/run.sh

# SLVT share of the cells, at most a quarter
VT_DEF := $(BUILD_DIR)/$(LAST_STAGE).def

vt-share: $(NETLIST) $(VT_DEF)
	$(TCLSH) scripts/vt_share.tcl $(NETLIST)
	$(TCLSH) scripts/vt_share.tcl $(VT_DEF)

# sign-off
# Revision E, the layout that goes to the expander top, judged by the sign-off command and then by the
# project's own checks. Every part runs, and any failure fails the target. Revision B's layout is built as
# the base whose ports, pins, pin order and outline revision E keeps ([frozen] in its configuration), and is
# first compared with release 2.1's by its sha256.
SIGNOFF_FLAGS := --record

# every file that the configuration names, for sign-off runs started by hand (such as --release)
SIGNOFF_INPUTS := $(B_DIR)/7_final.def $(ORDER_SOURCES) $(E_NETLIST) $(E_DIR)/7_final.def $(E_DIR)/7_final.gds \
    $(E_DIR)/7_final.v

.PHONY: signoff-inputs
signoff-inputs: $(SIGNOFF_INPUTS)

signoff: $(SIGNOFF_INPUTS)
	status=0; \
	$(MAKE) released-layouts || status=1; \
	$(SIGNOFF_RUN) $(E_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_e || status=1; \
	$(MAKE) e-checks || status=1; \
	exit $$status

# Revision B's DEF, the base layers of release 2.1 (run 24), as FILE=SHA256
RELEASED_DEFS := \
  $(B_DIR)/7_final.def=dab8cb8ae8b7013bd3e514fe115f479a695f1f7e837b6747ce5b6b46251fc22b

.PHONY: released-layouts released-layouts-bad-input
released-layouts:
	@status=0; for entry in $(RELEASED_DEFS); do \
	  file=$${entry%%=*}; expected=$${entry#*=}; \
	  if [ ! -r $$file ]; then echo "RELEASED LAYOUT FAIL: $$file cannot be read"; status=1; continue; fi; \
	  found=$$(sha256sum < $$file | cut -d' ' -f1); \
	  if [ "$$found" = "$$expected" ]; then echo "same   $$file"; \
	  else echo "RELEASED LAYOUT FAIL: $$file has sha256 $$found, not $$expected"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "RELEASED LAYOUTS PASS"; fi; exit $$status

# revision B's DEF with one fill cell a site to the east
released-layouts-bad-input: CASES_DIR := build/released_cases
released-layouts-bad-input:
	@mkdir -p $(CASES_DIR)
	@sed -f tests/cases/b_metal_base_other.sed $(B_DIR)/7_final.def > $(CASES_DIR)/b_cell_moved.def
	@! cmp -s $(B_DIR)/7_final.def $(CASES_DIR)/b_cell_moved.def
	$(call must_fail,released-layouts RELEASED_DEFS=$(CASES_DIR)/b_cell_moved.def=$(lastword $(subst =, ,$(RELEASED_DEFS))),b_cell_moved,^RELEASED LAYOUT FAIL: .*b_cell_moved.def has sha256)

# the project's own checks on the frozen layout
.PHONY: frozen-checks
frozen-checks: $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def
	status=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) reset-x RESET_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) port-skew SKEW_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) vt-share VT_DEF=$(BUILD_DIR)/6_final.def || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) hold-buffers HOLD_DB=$(BUILD_DIR)/6_final.odb HOLD_LIMIT=$(HOLD_BUDGET) || status=1; \
	$(MAKE) hold-slack HOLD_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) spares SPARE_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	exit $$status

signoff-early: $(BUILD_DIR)/$(LAST_STAGE).def
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $< --out build/signoff/$(TOP).early
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D stage=$(LAST_STAGE) --only placement,macros,grid --out build/signoff/$(TOP).placed

# continuous integration
ci:
	$(MAKE) order-sources kit-update
	status=0; \
	$(SIGNOFF_RUN) $(E_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(TOP)_e.ci \
	  > build/signoff_e_ci.log 2>&1 & function=$$!; \
	$(MAKE) ci-layout > build/ci_layout.log 2>&1 || status=1; \
	wait $$function || status=1; \
	cat build/signoff_e_ci.log build/ci_layout.log; \
	exit $$status

# the layout part of CI, beside the function checks: revision E's flow to placement, with the placed checks,
# the equivalence proof of the placed netlist, the early sign-off, the floorplan check and the SLVT share
.PHONY: ci-layout
ci-layout:
	$(MAKE) e-place
	$(MAKE) check-placed PLACED_DB=$(E_DIR)/4_place.odb PLACED_LOG=$(E_DIR)/check_placed.log
	$(MAKE) equiv-e-place
	$(MAKE) e-early
	$(MAKE) check-floorplan FLOORPLAN_DB=$(E_DIR)/4_place.odb
	$(MAKE) vt-share VT_DEF=$(E_DIR)/4_place.def NETLIST=$(E_NETLIST)

# scan shift, four-state reset and port skew checks
DFT_DIR := build/dft
SCAN_NETLIST := $(BUILD_DIR)/$(LAST_STAGE).v
RESET_NETLIST := $(SCAN_NETLIST)
SKEW_DB := $(firstword $(wildcard $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/5_cts.odb) $(BUILD_DIR)/$(LAST_STAGE).odb)
SCAN_DIR := $(DFT_DIR)/scan
RESET_DIR := $(DFT_DIR)/reset
SKEW_DIR := $(DFT_DIR)/skew
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
DFT_CELLS := $(foreach vt,R L SL,$(DFT_DIR)/cells/cells_$(vt).v)
DFT_MACRO_MODELS := $(addprefix models/,$(addsuffix .v,$(MACRO_NAMES)))

.PHONY: dft scan-shift reset-x reset-x-rtl reset-x-netlist port-skew dft-bad-inputs

dft: scan-shift reset-x port-skew

# Run-time copies of the kit's cell models, one for each Vt. Flop and latch outputs get 50 ps, so that the
# zero-delay buffers of a clock tree cannot race the data that the flops launch.
$(DFT_DIR)/cells/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/' > $@
	@grep -q 'buf #0.05 (QN, int_fwire_IQN)' $@ || { echo "$@: no flop output delayed"; rm $@; exit 1; }

# scan shift through every chain, with lengths and polarities traced from the netlist
scan-shift: $(DFT_CELLS)
	@mkdir -p $(SCAN_DIR)
	@$(TCLSH) scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log \
	  || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/chains.log
	@$(SIM_RUN) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(DFT_CELLS) $(DFT_MACRO_MODELS) \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  grep -E '^(chain |SCAN |[0-9]+ shifts|[0-9]+ passed)' $(SCAN_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# four-state reset, on the RTL and on the netlist
RESET_RTL_FILES = $(RTL_FILES)

define reset_run
	@mkdir -p $(RESET_DIR)
	@echo "$(3)"
	@$(SIM_RUN) --top reset_x_tb tests/reset/reset_x_tb.sv $(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^(pass |FAIL |RESET |resets |at the end|[0-9]+ passed)' $(2); \
	  [ $$status -eq 0 ] && grep -q '^RESET PASS' $(2)
endef

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: | check-files
	$(call reset_run,$(MODEL_FILES) $(RESET_RTL_FILES),$(RESET_DIR)/rtl.log,RTL)

reset-x-netlist: $(DFT_CELLS)
	$(call reset_run,$(RESET_NETLIST) $(DFT_CELLS) $(DFT_MACRO_MODELS),$(RESET_DIR)/netlist.log,$(RESET_NETLIST))

# clock arrival at the port registers and insertion delay, on the latest database with a clock tree
port-skew:
	@mkdir -p $(SKEW_DIR)
	@STAGE_DB=$(SKEW_DB) $(PNR) scripts/port_skew.tcl > $(SKEW_DIR)/port_skew.log 2>&1; status=$$?; \
	  if grep -q '^clock ' $(SKEW_DIR)/port_skew.log; then sed -n '/^clock /,$$p' $(SKEW_DIR)/port_skew.log; \
	  else tail -n 20 $(SKEW_DIR)/port_skew.log; fi; exit $$status

# hold buffers of the final layout by cause, with the chains in hold_chains.tsv and a limit on their count where
# HOLD_LIMIT is given
HOLD_DIR := build/hold
HOLD_DB := $(BUILD_DIR)/6_final.odb
HOLD_LIMIT :=
# at most half of release 1.0's 6,725 hold buffers (run 08), in both layouts
HOLD_BUDGET := 3362

.PHONY: hold-buffers hold-buffers-bad-input

hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@STAGE_DB=$(HOLD_DB) HOLD_DIR=$(HOLD_DIR) $(if $(HOLD_SPEF),HOLD_SPEF=$(HOLD_SPEF)) \
	  $(if $(HOLD_LIMIT),HOLD_LIMIT=$(HOLD_LIMIT)) \
	  $(PNR) scripts/hold_buffers.tcl > $(HOLD_DIR)/hold_buffers.log 2>&1; status=$$?; \
	  if grep -q '^class ' $(HOLD_DIR)/hold_buffers.log; then sed -n '/^class /,$$p' $(HOLD_DIR)/hold_buffers.log; \
	  else tail -n 20 $(HOLD_DIR)/hold_buffers.log; fi; exit $$status

# hold slack by endpoint class and the clock skew between scan neighbours, with the hops in scan_hops.tsv
.PHONY: hold-slack hold-slack-bad-input

hold-slack:
	@mkdir -p $(HOLD_DIR)
	@STAGE_DB=$(HOLD_DB) HOLD_DIR=$(HOLD_DIR) $(if $(HOLD_SPEF),HOLD_SPEF=$(HOLD_SPEF)) \
	  $(PNR) scripts/hold_slack.tcl > $(HOLD_DIR)/hold_slack.log 2>&1; status=$$?; \
	  if grep -q '^Hold slack by endpoint class' $(HOLD_DIR)/hold_slack.log; then \
	    sed -n '/^Hold slack by endpoint class/,$$p' $(HOLD_DIR)/hold_slack.log; \
	  else tail -n 20 $(HOLD_DIR)/hold_slack.log; fi; \
	  if [ $$status -eq 0 ] && tail -n 1 $(HOLD_DIR)/hold_slack.log | grep -q '^HOLD SLACK PASS'; then exit 0; fi; \
	  grep -q '^HOLD SLACK FAIL' $(HOLD_DIR)/hold_slack.log || echo "HOLD SLACK FAIL: no verdict in $(HOLD_DIR)/hold_slack.log"; \
	  exit 1

# clock lead of each SRAM over the registers that drive it, its earliest driver and the hold cells on its input
# cones, at SS and FF, with a limit on the hold cells on all SRAM inputs where MACRO_HOLD_LIMIT is given
LEADS_DIR := build/leads
LEADS_SPEF = $(basename $(HOLD_DB)).spef
LEADS_CORNERS := SS FF
MACRO_HOLD_LIMIT :=
LEADS_VERDICT := $(if $(MACRO_HOLD_LIMIT),MACRO LEADS PASS,ANALYSIS DONE)

.PHONY: macro-leads macro-leads-bad-input

macro-leads:
	@mkdir -p $(LEADS_DIR)
	@for corner in $(LEADS_CORNERS); do \
	  log=$(LEADS_DIR)/macro_leads_$$corner.log; \
	  LAYOUT_CORNER=$$corner STAGE_DB=$(HOLD_DB) LAYOUT_SPEF=$(LEADS_SPEF) MACRO_HOLD_LIMIT=$(MACRO_HOLD_LIMIT) \
	    $(PNR) scripts/macro_leads.tcl > $$log 2>&1; status=$$?; \
	  if grep -q '^Clock arrivals' $$log; then sed -n '/^Clock arrivals/,$$p' $$log; else tail -n 5 $$log; fi; \
	  echo; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "$(LEADS_VERDICT)" ]; then \
	    grep -q '^MACRO LEADS FAIL\|^ANALYSIS FAIL' $$log || echo "MACRO LEADS FAIL: no verdict in $$log"; exit 1; fi; \
	done

# the frozen layout at FF against a limit of 40 hold cells on SRAM inputs
macro-leads-bad-input: CASES_DIR := $(LEADS_DIR)/cases
macro-leads-bad-input:
	@mkdir -p $(CASES_DIR)
	$(call must_fail,macro-leads LEADS_CORNERS=FF MACRO_HOLD_LIMIT=40 LEADS_DIR=$(CASES_DIR)/macro_hold_limit_40,macro_hold_limit_40,^MACRO LEADS FAIL: [0-9]+ hold cells on SRAM inputs$(comma) over the limit of 40 \(most on [a-z0-9_.]+: [0-9]+\))

# hold paths of the input port groups taken apart, with the setup room around their first registers
PORT_HOLD_DIR := build/ports

.PHONY: port-hold port-hold-bad-inputs

port-hold:
	@mkdir -p $(PORT_HOLD_DIR)
	@STAGE_DB=$(HOLD_DB) PORT_HOLD_DIR=$(PORT_HOLD_DIR) $(if $(HOLD_SPEF),HOLD_SPEF=$(HOLD_SPEF)) \
	  $(if $(PORT_GROUPS),PORT_GROUPS=$(PORT_GROUPS)) \
	  $(PNR) scripts/port_hold.tcl > $(PORT_HOLD_DIR)/port_hold.log 2>&1; status=$$?; \
	  if grep -q '^Hold at FF' $(PORT_HOLD_DIR)/port_hold.log; then sed -n '/^Hold at FF/,$$p' $(PORT_HOLD_DIR)/port_hold.log; \
	  else tail -n 20 $(PORT_HOLD_DIR)/port_hold.log; fi; exit $$status

# Each check on its bad input from tests/cases, where it must fail. The inputs are made afresh on every run, and
# the stage files are no prerequisites, so that this target never starts a layout stage.
CASES_DIR := $(DFT_DIR)/cases
LITE_PORT_NO_RESET := $(CASES_DIR)/rtl/pme_lite_port.sv

# A bad input counts as caught only where the check's own verdict names the fault.
define must_fail
	@$(MAKE) --no-print-directory $(1) > $(CASES_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -E '$(3)' $(CASES_DIR)/$(2).log; \
	  if [ $$status -eq 0 ]; then echo "NOT CAUGHT: $(2)"; exit 1; \
	  elif grep -qE '$(3)' $(CASES_DIR)/$(2).log; then echo "caught: $(2)"; \
	  else echo "$(2) failed for another reason ($(CASES_DIR)/$(2).log)"; exit 1; fi
endef

dft-bad-inputs: $(DFT_CELLS)
	@mkdir -p $(CASES_DIR)/rtl
	@$(TCLSH) tests/cases/scan_broken_netlist.tcl $(SCAN_NETLIST) $(CASES_DIR)/scan_enable_cut.v SE
	@$(TCLSH) tests/cases/scan_broken_netlist.tcl $(SCAN_NETLIST) $(CASES_DIR)/scan_input_cut.v SI
	@sed -f tests/cases/lite_awready_no_reset.sed rtl/pme_lite_port.sv > $(LITE_PORT_NO_RESET)
	@! cmp -s rtl/pme_lite_port.sv $(LITE_PORT_NO_RESET)
	@STAGE_DB=$(BUILD_DIR)/4_place.odb TRIAL_DIR=$(CASES_DIR) $(PNR) tests/cases/skew_trial_tree.tcl \
	  > $(CASES_DIR)/trial_tree.log 2>&1 || { tail -n 20 $(CASES_DIR)/trial_tree.log; exit 1; }
	$(call must_fail,scan-shift SCAN_NETLIST=$(CASES_DIR)/scan_enable_cut.v SCAN_DIR=$(CASES_DIR)/scan_enable_cut,scan_enable_cut,^chain .*FAIL|^SCAN FAIL)
	$(call must_fail,scan-shift SCAN_NETLIST=$(CASES_DIR)/scan_input_cut.v SCAN_DIR=$(CASES_DIR)/scan_input_cut,scan_input_cut,^chain .*broken|^FAIL: )
	$(call must_fail,reset-x-rtl RESET_RTL_FILES="$(subst rtl/pme_lite_port.sv,$(LITE_PORT_NO_RESET),$(RTL_FILES))" RESET_DIR=$(CASES_DIR)/lite_awready_no_reset,lite_awready_no_reset,^FAIL |^RESET FAIL)
	$(call must_fail,port-skew SKEW_DB=$(CASES_DIR)/trial_cts_late.odb SKEW_DIR=$(CASES_DIR)/skew_late_register,skew_late_register, FAIL$$|^SKEW FAIL)
	$(call must_fail,port-skew SKEW_DB=$(BUILD_DIR)/4_place.odb SKEW_DIR=$(CASES_DIR)/skew_no_tree,skew_no_tree,^SKEW NOT MEASURED)
	@sed -f tests/cases/outline_wide_die.sed $(BUILD_DIR)/4_place.def > $(CASES_DIR)/outline_wide_die.def
	@! cmp -s $(BUILD_DIR)/4_place.def $(CASES_DIR)/outline_wide_die.def
	$(call must_fail,check-floorplan-def DEF_FILE=$(CASES_DIR)/outline_wide_die.def,outline_wide_die,^FAIL  outline)
	@$(MAKE) --no-print-directory hold-buffers-bad-input
	@$(MAKE) --no-print-directory hold-slack-bad-input
	@$(MAKE) --no-print-directory macro-leads-bad-input
	@$(MAKE) --no-print-directory spares-bad-inputs

# a hold buffer with its input cut, which no class can take
hold-buffers-bad-input:
	@mkdir -p $(CASES_DIR)
	@STAGE_DB=$(HOLD_DB) CASE_DB=$(CASES_DIR)/hold_buffer_cut.odb $(PNR) tests/cases/hold_buffer_cut.tcl \
	  > $(CASES_DIR)/hold_buffer_cut_case.log 2>&1 || { tail -n 20 $(CASES_DIR)/hold_buffer_cut_case.log; exit 1; }
	$(call must_fail,hold-buffers HOLD_DB=$(CASES_DIR)/hold_buffer_cut.odb HOLD_SPEF=$(basename $(HOLD_DB)).spef HOLD_DIR=$(CASES_DIR)/hold_buffer_cut,hold_buffer_cut,^HOLD FAIL)
	$(call must_fail,hold-buffers HOLD_DB=$(HOLD_DB) HOLD_LIMIT=1 HOLD_DIR=$(CASES_DIR)/hold_limit_1,hold_limit_1,^HOLD FAIL: [0-9]+ hold buffers$(comma) over the limit of 1)

# a scan register with its SI pin cut, which breaks its chain
hold-slack-bad-input:
	@mkdir -p $(CASES_DIR)
	@STAGE_DB=$(HOLD_DB) CASE_DB=$(CASES_DIR)/scan_chain_cut.odb $(PNR) tests/cases/scan_chain_cut.tcl \
	  > $(CASES_DIR)/scan_chain_cut_case.log 2>&1 || { tail -n 20 $(CASES_DIR)/scan_chain_cut_case.log; exit 1; }
	$(call must_fail,hold-slack HOLD_DB=$(CASES_DIR)/scan_chain_cut.odb HOLD_SPEF=$(basename $(HOLD_DB)).spef HOLD_DIR=$(CASES_DIR)/scan_chain_cut,scan_chain_cut,^HOLD SLACK FAIL: chain [0-9]+ broken)

# Spare cells: area and share, clusters by region, tie nets, complete clusters and the reach from every cell
# outside the fences to the nearest complete one
SPARE_DB := $(BUILD_DIR)/6_final.odb
SPARE_DIR := build/spares
# cell area of release 1.1's frozen layout (run 12), of which the spares are to take 1% to 2%
SPARE_REFERENCE_AREA := 9133.2
REACH_LIMIT := 25
# change list of a metal-only change on SPARE_DB, whose moved pins mark the spares in use
SPARE_CHANGE :=
# a unit's registers (an instance glob such as u_regs.*) and the number of complete clusters nearest to them
# that count as used before the reach is measured
SPARE_TAKEN_UNIT :=
SPARE_TAKEN_COUNT :=

.PHONY: spares spares-bad-inputs

spares:
	@mkdir -p $(SPARE_DIR)
	@STAGE_DB=$(SPARE_DB) SPARE_REFERENCE_AREA=$(SPARE_REFERENCE_AREA) REACH_LIMIT=$(REACH_LIMIT) SPARE_CHANGE=$(SPARE_CHANGE) \
	  SPARE_TAKEN_UNIT='$(SPARE_TAKEN_UNIT)' SPARE_TAKEN_COUNT=$(SPARE_TAKEN_COUNT) \
	  $(PNR) scripts/spares.tcl > $(SPARE_DIR)/spares.log 2>&1; status=$$?; \
	  if grep -q '^Spare cells in ' $(SPARE_DIR)/spares.log; then sed -n '/^Spare cells in /,$$p' $(SPARE_DIR)/spares.log; \
	  else tail -n 20 $(SPARE_DIR)/spares.log; fi; \
	  if [ $$status -eq 0 ] && tail -n 1 $(SPARE_DIR)/spares.log | grep -q '^SPARES PASS$$'; then exit 0; fi; \
	  grep -q '^SPARES FAIL' $(SPARE_DIR)/spares.log || echo "SPARES FAIL: no verdict in $(SPARE_DIR)/spares.log"; \
	  exit 1

# a cluster without its XOR gate, taken from the cluster farthest from the others, a spare NAND input off its
# tie net, and a spare register whose scan input comes from its cluster's NAND gate; the frozen layout with the
# 8 clusters nearest the register unit taken, which leaves cells beyond the reach
SPARE_CASES := spare_cluster_missing_cell spare_input_untied spare_scan_from_logic

spares-bad-inputs: CASES_DIR := $(SPARE_DIR)/cases
spares-bad-inputs:
	@mkdir -p $(CASES_DIR)
	@for case in $(SPARE_CASES); do \
	  STAGE_DB=$(SPARE_DB) CASE_DB=$(CASES_DIR)/$$case.odb $(PNR) tests/cases/$$case.tcl > $(CASES_DIR)/$${case}_case.log 2>&1 \
	    || { tail -n 20 $(CASES_DIR)/$${case}_case.log; exit 1; }; \
	  grep "^$$case: " $(CASES_DIR)/$${case}_case.log; \
	done
	$(call must_fail,spares SPARE_DB=$(CASES_DIR)/spare_cluster_missing_cell.odb SPARE_DIR=$(CASES_DIR)/spare_cluster_missing_cell,spare_cluster_missing_cell,^SPARES FAIL: .*incomplete clusters? \(.*spare_[0-9]+: xor2 missing.*\))
	$(call must_fail,spares SPARE_DB=$(CASES_DIR)/spare_input_untied.odb SPARE_DIR=$(CASES_DIR)/spare_input_untied,spare_input_untied,^SPARES FAIL: .*spare inputs? not tied \(.*spare_[0-9]+_nand2_0/B.*\))
	$(call must_fail,spares SPARE_DB=$(CASES_DIR)/spare_scan_from_logic.odb SPARE_DIR=$(CASES_DIR)/spare_scan_from_logic,spare_scan_from_logic,^  spare_[0-9]+: .*register_1 SI not in a scan chain \(driven by spare_[0-9]+_nand2_0/Y\))
	$(call must_fail,spares SPARE_TAKEN_UNIT='u_regs.*' SPARE_TAKEN_COUNT=8 SPARE_DIR=$(CASES_DIR)/spare_regs_taken,spare_regs_taken,^SPARES FAIL: .*[0-9]+ cells over the reach of 25 um with 8 clusters taken near u_regs)

# a group whose pattern matches no port, and a port buffer with its output cut
port-hold-bad-inputs: CASES_DIR := $(PORT_HOLD_DIR)/cases
port-hold-bad-inputs:
	@mkdir -p $(CASES_DIR)
	@STAGE_DB=$(HOLD_DB) CASE_DB=$(CASES_DIR)/port_buffer_cut.odb $(PNR) tests/cases/port_buffer_cut.tcl \
	  > $(CASES_DIR)/port_buffer_cut_case.log 2>&1 || { tail -n 20 $(CASES_DIR)/port_buffer_cut_case.log; exit 1; }
	$(call must_fail,port-hold PORT_GROUPS=tests/cases/port_group_no_match.tcl PORT_HOLD_DIR=$(CASES_DIR)/port_group_no_match,port_group_no_match,^  group m_axi_rdata: .* matches no input port)
	$(call must_fail,port-hold HOLD_DB=$(CASES_DIR)/port_buffer_cut.odb HOLD_SPEF=$(basename $(HOLD_DB)).spef PORT_HOLD_DIR=$(CASES_DIR)/port_buffer_cut,port_buffer_cut,^  ft_in\[0\]: no hold path at FF)

# TT power by group from a sign-off output folder, against a budget of lines "group mW" where POWER_BUDGET is
# given
POWER_DIR := build/power
POWER_SIGNOFF_DIR := build/signoff/$(TOP)
POWER_BUDGET :=

.PHONY: power-groups power-groups-bad-inputs

power-groups:
	python3 scripts/power_groups.py --macro-cells "$(MACRO_NAMES)" $(if $(POWER_BUDGET),--budget $(POWER_BUDGET)) \
	  $(POWER_SIGNOFF_DIR)

# a budget whose total is under revision C's power, a budget without the spares, and revision C's instance
# table without the copy engine's rows
POWER_CASE_DIR := build/signoff/$(TOP)_e

power-groups-bad-inputs: CASES_DIR := $(POWER_DIR)/cases
power-groups-bad-inputs:
	@mkdir -p $(CASES_DIR)/power_rows_lost/power
	@cp $(POWER_CASE_DIR)/report.json $(CASES_DIR)/power_rows_lost/
	@sed -f tests/cases/power_rows_lost.sed $(POWER_CASE_DIR)/power/instances.tsv > $(CASES_DIR)/power_rows_lost/power/instances.tsv
	@! cmp -s $(POWER_CASE_DIR)/power/instances.tsv $(CASES_DIR)/power_rows_lost/power/instances.tsv
	$(call must_fail,power-groups POWER_SIGNOFF_DIR=$(POWER_CASE_DIR) POWER_BUDGET=tests/cases/power_total_under.txt,power_total_under,^POWER GROUPS FAIL: total [0-9.]+ mW over its budget of 92.39 mW$$)
	$(call must_fail,power-groups POWER_SIGNOFF_DIR=$(POWER_CASE_DIR) POWER_BUDGET=tests/cases/power_budget_no_spares.txt,power_budget_no_spares,^POWER GROUPS FAIL: .* has no budget for spares$$)
	$(call must_fail,power-groups POWER_SIGNOFF_DIR=$(CASES_DIR)/power_rows_lost,power_rows_lost,^POWER GROUPS FAIL: instance table [0-9.]+ mW$(comma) not within 0.5%)

# hold cell candidates from the kit's Liberty and LEF, and the cells that the flow's settings bar
CELLS_DIR := build/cells
HOLD_CELL_FAMILIES := HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5
HOLD_CELL_LIBERTY := $(KIT_LIB_DIR)

.PHONY: hold-cells hold-cells-bad-input

hold-cells:
	@mkdir -p $(CELLS_DIR)
	python3 scripts/hold_cells.py --liberty-dir $(HOLD_CELL_LIBERTY) --lef-dir $(PLATFORM_DIR)/lef \
	  --settings flow/settings.tcl --out $(CELLS_DIR)/hold_cells.txt $(HOLD_CELL_FAMILIES)

# A family that the kit does not have, and the kit's Liberty with one table of BUFx2 taken out
HOLD_TABLE_LIBERTY := asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib

hold-cells-bad-input: CASES_DIR := $(CELLS_DIR)/cases
hold-cells-bad-input:
	@mkdir -p $(CASES_DIR)/liberty
	@ln -sf $(KIT_LIB_DIR)/* $(CASES_DIR)/liberty/
	@rm $(CASES_DIR)/liberty/$(HOLD_TABLE_LIBERTY).gz
	@zcat $(KIT_LIB_DIR)/$(HOLD_TABLE_LIBERTY).gz | sed -f tests/cases/hold_table_missing.sed > $(CASES_DIR)/liberty/$(HOLD_TABLE_LIBERTY)
	@! zcat $(KIT_LIB_DIR)/$(HOLD_TABLE_LIBERTY).gz | cmp -s - $(CASES_DIR)/liberty/$(HOLD_TABLE_LIBERTY)
	$(call must_fail,hold-cells CELLS_DIR=$(CASES_DIR)/hold_cell_unknown HOLD_CELL_FAMILIES="$(shell grep -v '^#' tests/cases/hold_cell_unknown.txt)",hold_cell_unknown,^HOLD CELLS FAIL: .*HB5xp67)
	$(call must_fail,hold-cells CELLS_DIR=$(CASES_DIR)/hold_table_missing HOLD_CELL_LIBERTY=$(CASES_DIR)/liberty,hold_table_missing,^HOLD CELLS FAIL: .*BUFx2_ASAP7_75t_R cell_fall)
