# Settle floor of release 1.3: the RTL and testbench patches applied to copies of rtl/ and tb/, the synthesis of
# the patched RTL by the flow's own script, and the proof of the metal-only netlist against the patched RTL

FLOOR_DIR := build/settle_floor
FLOOR_DESIGN := eco/settle_floor.json
FLOOR_RTL_PATCH := eco/settle_floor_rtl.patch
FLOOR_TB_PATCH := eco/settle_floor_tb.patch
FLOOR_RTL_FILES := $(shell jq -r '.files[]' $(FLOOR_DESIGN))
FLOOR_BENCH_FILES := $(shell jq -r '.bench.files[]' $(FLOOR_DESIGN))
FLOOR_SOURCES := $(FLOOR_DIR)/sources.sha
FLOOR_SYNTH_DIR := $(FLOOR_DIR)/synth
FLOOR_NETLIST := $(FLOOR_DIR)/1_synth.v
FLOOR_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml

.PHONY: floor-sources floor-synth equiv-floor

# patched copies
# Copies of rtl/ and tb/ in a folder with patches applied in order: folder, design file, the copies that it
# names, and the patches. The design file must list every RTL file and every bench file of design.json below the
# folder.
define patched_copies
	@expected="$(sort $(addprefix $(1)/,$(RTL_FILES) $(BENCH_FILES)))"; \
	  listed="$(sort $(3))"; \
	  if [ "$$expected" != "$$listed" ]; then \
	    echo "$(2) does not list the copies of design.json's files:"; \
	    echo "  missing: $(filter-out $(3),$(addprefix $(1)/,$(RTL_FILES) $(BENCH_FILES)))"; \
	    echo "  extra: $(filter-out $(addprefix $(1)/,$(RTL_FILES) $(BENCH_FILES)),$(3))"; \
	    exit 1; \
	  fi
	rm -rf $(1)/rtl $(1)/tb
	cp -r rtl tb $(1)/
	for patch in $(4); do patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sha256sum $(3) > $@
endef

$(FLOOR_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(FLOOR_RTL_PATCH) $(FLOOR_TB_PATCH) $(FLOOR_DESIGN) FORCE
	$(call content_stamp,)

$(FLOOR_SOURCES): $(FLOOR_DIR)/inputs.sha
	$(call patched_copies,$(FLOOR_DIR),$(FLOOR_DESIGN),$(FLOOR_RTL_FILES) $(FLOOR_BENCH_FILES),$(FLOOR_RTL_PATCH) $(FLOOR_TB_PATCH))

floor-sources: $(FLOOR_SOURCES)

# synthesis of the patched RTL, as of the frozen RTL
floor-synth: $(FLOOR_NETLIST)

$(FLOOR_SYNTH_DIR)/$(TOP).v: SYNTH_DIR := $(FLOOR_SYNTH_DIR)
$(FLOOR_SYNTH_DIR)/$(TOP).v: $(FLOOR_SOURCES) $(SDC_FUNC) $(SYNTH_SCRIPT)
	rm -rf $(FLOOR_SYNTH_DIR) && mkdir -p $(FLOOR_SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(FLOOR_SYNTH_DIR) TOP_PARAMETERS="$(TOP_PARAMETERS)" RTL_FILES="$(FLOOR_RTL_FILES)" \
	  $(SYNTH_CMD) > $(FLOOR_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(FLOOR_SYNTH_DIR)/synth.log; exit 1; }

$(FLOOR_NETLIST): $(FLOOR_SYNTH_DIR)/$(TOP).v $(SYNTH_NETLIST_HOOK)
	$(SYNTH_NETLIST_HOOK_CMD) $< > $@.new
	@mv $@.new $@

# The metal-only netlist against the patched RTL, guided by the patched synthesis. The spare register that holds
# the field goes to the proof under the name that synthesis gives the RTL register (the list of such pairs comes
# from the change's script).
equiv-floor: $(EQUIV_DIR)/floor/pass

$(EQUIV_DIR)/floor/pass: $(METAL_DIR)/2_final.v $(FLOOR_NETLIST) $(METAL_LOGIC_REGISTERS) $(EQUIV_JOB) $(EQUIV_NETLIST_HOOK)
	$(call equivalence_job,$(@D),$<,--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$(FLOOR_RTL_FILES),$(FLOOR_SYNTH_DIR),$(METAL_LOGIC_REGISTERS) $(FLOOR_NETLIST))
	touch $@

# The proof must fail on a change whose spare register holds the complement of the RTL register: the case
# rebuilds the change list from a description that ends the register's D in an OR, not a NOR, and proves the
# netlist of that list before routing.
floor-bad-inputs: CASES_DIR := $(FLOOR_DIR)/cases
floor-bad-inputs: $(METAL_START) $(FLOOR_NETLIST) $(METAL_COMMON)
	@mkdir -p $(CASES_DIR)
	@sed -f tests/cases/floor_register_complement.sed $(METAL_LOGIC) > $(CASES_DIR)/floor_register_complement.txt
	@cmp -s $(METAL_LOGIC) $(CASES_DIR)/floor_register_complement.txt && { echo "floor_register_complement: the case changed nothing"; exit 1; } || true
	@METAL_DIR=$(CASES_DIR) METAL_LOGIC=$(CASES_DIR)/floor_register_complement.txt \
	  METAL_LOGIC_CHANGE=$(CASES_DIR)/change.txt METAL_LOGIC_REGISTERS=$(CASES_DIR)/registers.txt \
	  $(PNR) $(METAL_SCRIPT_DIR)/spare_logic.tcl > $(CASES_DIR)/spare_logic.log 2>&1 \
	  || { tail -n 20 $(CASES_DIR)/spare_logic.log; exit 1; }
	$(call must_fail,floor-proof-case FLOOR_CASE_DIR=$(CASES_DIR)/equiv FLOOR_CASE_NETLIST=$(CASES_DIR)/0_change.v FLOOR_CASE_REGISTERS=$(CASES_DIR)/registers.txt,floor_register_complement,Verdict: NOT-EQUIVALENT)

.PHONY: floor-proof-case floor-bad-inputs
floor-proof-case:
	$(call equivalence_job,$(FLOOR_CASE_DIR),$(FLOOR_CASE_NETLIST),--remove-port scan_out,$(EQUIV_NETLIST_HOOK_CMD),scan_en: 0,$(FLOOR_RTL_FILES),$(FLOOR_SYNTH_DIR),$(FLOOR_CASE_REGISTERS) $(FLOOR_NETLIST))

# the project's own checks on the metal-only layout
METAL_DFT_DIR := build/dft_metal

.PHONY: metal-checks
metal-checks: $(METAL_DIR)/2_final.v $(METAL_DIR)/2_final.odb $(METAL_DIR)/2_final.def
	status=0; \
	$(MAKE) metal-base-layers || status=1; \
	$(MAKE) banned-cells BANNED_NETLIST=$(METAL_DIR)/2_final.v || status=1; \
	$(MAKE) equiv-floor || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_DIR)/2_final.v SCAN_DIR=$(METAL_DFT_DIR)/scan || status=1; \
	$(MAKE) reset-x-netlist RESET_NETLIST=$(METAL_DIR)/2_final.v RESET_DIR=$(METAL_DFT_DIR)/reset || status=1; \
	$(MAKE) port-skew SKEW_DB=$(METAL_DIR)/2_final.odb SKEW_DIR=$(METAL_DFT_DIR)/skew || status=1; \
	$(MAKE) vt-share VT_DEF=$(METAL_DIR)/2_final.def || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(METAL_DIR)/2_final.odb || status=1; \
	$(MAKE) hold-buffers HOLD_DB=$(METAL_DIR)/2_final.odb HOLD_DIR=$(METAL_DFT_DIR)/hold HOLD_LIMIT=$(HOLD_BUDGET) || status=1; \
	$(MAKE) hold-slack HOLD_DB=$(METAL_DIR)/2_final.odb HOLD_DIR=$(METAL_DFT_DIR)/hold || status=1; \
	$(MAKE) spares SPARE_DB=$(METAL_DIR)/2_final.odb SPARE_DIR=$(METAL_DFT_DIR)/spares SPARE_CHANGE=$(METAL_CHANGE) REACH_LIMIT= || status=1; \
	exit $$status

# The settle floor's checks in the patched testbench, each on a copy of the patched register block or slot
# table with the floor broken. A case runs the test floor_write, where its own check may come after other
# failures, so the check is looked for in the whole run log.
FLOOR_BENCH_CASES := regs_floor_fixed regs_floor_strobes regs_floor_unused regs_floor_below slots_deadline_live
floor_case_file = $(FLOOR_DIR)/rtl/pme_$(firstword $(subst _, ,$(1))).sv
floor_case_rtl = "$(subst $(call floor_case_file,$(1)),$(CASES_DIR)/rtl/$(1).sv,$(FLOOR_RTL_FILES))"

define floor_bench_case
	@$(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(CASES_DIR)/$(1) BENCH_CASE_RTL=$(call floor_case_rtl,$(1)) \
	  BENCH_FILES="$(FLOOR_BENCH_FILES)" BENCH_RTL_CHECKS="$(addprefix $(FLOOR_DIR)/,$(BENCH_RTL_CHECKS))" \
	  BENCH_CASE_ARGS=+test=floor_write > $(CASES_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -m 2 -E '$(2)' $(CASES_DIR)/$(1)/run.log; \
	  if [ $$status -eq 0 ]; then echo "NOT CAUGHT: $(1)"; exit 1; \
	  elif grep -qE '$(2)' $(CASES_DIR)/$(1)/run.log; then echo "caught: $(1)"; \
	  else echo "$(1) failed for another reason ($(CASES_DIR)/$(1)/run.log)"; exit 1; fi
endef

.PHONY: floor-bench-bad-inputs
floor-bench-bad-inputs: CASES_DIR := $(FLOOR_DIR)/bench_cases
floor-bench-bad-inputs: $(FLOOR_SOURCES)
	@mkdir -p $(CASES_DIR)/rtl
	@for name in $(FLOOR_BENCH_CASES); do \
	  file=$(FLOOR_DIR)/rtl/pme_$${name%%_*}.sv; \
	  sed -f tests/cases/$$name.sed $$file > $(CASES_DIR)/rtl/$$name.sv; \
	  if cmp -s $$file $(CASES_DIR)/rtl/$$name.sv; then echo "$$name changes nothing"; exit 1; fi; \
	done
	$(call floor_bench_case,regs_floor_fixed,check floor_register: SETTLE_MIN reads 00000008 after a write of 00000190)
	$(call floor_bench_case,regs_floor_strobes,check floor_register: SETTLE_MIN reads .* with WSTRB 0001)
	$(call floor_bench_case,regs_floor_unused,check floor_raised: .* SETTLE is 512)
	$(call floor_bench_case,regs_floor_below,check floor_zero: .* hold lasted)
	$(call floor_bench_case,slots_deadline_live,check floor_in_wait: .* round barrier)
