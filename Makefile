# osuna_pme build: synthesis, layout stages, equivalence, testbench and sign-off

include tools/tools.mk

# The layout stages (flow/layout.mk) run as $(PNR) flow/STAGE.tcl with these variables in the environment.
# Each reads and writes $(BUILD_DIR) under the stage names 1_synth.v, 2_floorplan.odb, 3_pdn.odb,
# 4_place.odb (with 4_place.def and 4_place.v), ... up to 6_final.def and 6_final.gds.
TOP := osuna_pme
TOP_PARAMETERS := SLOTS=45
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
CLOCK_PERIOD_NS := $(call design,.clocks[0].period_ns)
MODEL_FILES := $(sort $(wildcard models/*.v))

.PHONY: all synth floorplan pdn place equiv equiv-synth bench bench-verilator bench-simulator \
        model signoff signoff-early vt-share check-files check-placed check-floorplan ci FORCE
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

# layout stages, whose rules flow/layout.mk gives
-include flow/layout.mk

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/$(LAST_STAGE).odb $(BUILD_DIR)/$(LAST_STAGE).def $(BUILD_DIR)/$(LAST_STAGE).v

# DEF and netlist of a stage, where the stage writes none itself
$(BUILD_DIR)/%.def $(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb scripts/write_views.tcl
	STAGE_DB=$< STAGE_DEF=$(BUILD_DIR)/$*.def STAGE_NETLIST=$(BUILD_DIR)/$*.v \
	  $(PNR) scripts/write_views.tcl > $(BUILD_DIR)/$*.views.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$*.views.log; exit 1; }

# placed design: every endpoint constrained, placement legal, supplies connected
check-placed: $(BUILD_DIR)/$(LAST_STAGE).odb scripts/check_placed.tcl
	STAGE_DB=$< $(PNR) scripts/check_placed.tcl > $(BUILD_DIR)/check_placed.log 2>&1; \
	  status=$$?; tail -n 30 $(BUILD_DIR)/check_placed.log; exit $$status

check-floorplan: $(BUILD_DIR)/$(LAST_STAGE).odb
	STAGE_DB=$< $(PNR) flow/check_floorplan.tcl

# equivalence: the reference is the RTL as word-level cells, and each job runs in the real folder with its inputs below it
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(REFERENCE_CMD) $(3) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || { tail -n 20 $(1)/reference.log; exit 1; }
	$(4) $(2) > $(1)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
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

bench-simulator: $(BENCH_DIR)/plusargs.txt $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) | check-files
	@mkdir -p $(BENCH_DIR)/simulator
	@$(call bench_runs,$(BENCH_DIR)/simulator,$(SIM_RUN) --top $(BENCH_TOP) --seed 1 $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES))

# protocol models, outside CI
model:
	model/run.sh

# SLVT share of the cells, at most a quarter
vt-share: $(NETLIST) $(BUILD_DIR)/$(LAST_STAGE).def
	$(TCLSH) scripts/vt_share.tcl $(NETLIST)
	$(TCLSH) scripts/vt_share.tcl $(BUILD_DIR)/$(LAST_STAGE).def

# sign-off
signoff: $(NETLIST) $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out build/signoff/$(TOP)

signoff-early: $(BUILD_DIR)/$(LAST_STAGE).def
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $< --out build/signoff/$(TOP).early
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D stage=$(LAST_STAGE) --only placement,macros,grid --out build/signoff/$(TOP).placed

# continuous integration
ci:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/$(TOP).ci
	$(MAKE) place
	$(MAKE) check-placed
	$(MAKE) equiv
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) vt-share
