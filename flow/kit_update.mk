# Kit update, made from the installed kit

KIT_UPDATE_DIR := build/kit_update
KIT_CASES_DIR := build/kit_cases
KIT_RC := $(PLATFORM_DIR)/setRC.tcl
KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_UPDATE_LIBS := $(sort $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_LIB_GROUPS),\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_*_nldm_*.lib*))))
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt banned_cells.tcl families.txt layer_rc.tcl \
	rcx_patterns.rules) $(addprefix $(KIT_UPDATE_DIR)/lib/,$(notdir $(KIT_UPDATE_LIBS)))

.PHONY: kit-update kit-update-check kit-update-bad-inputs

kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: scripts/kit_update.tcl $(KIT_RC) $(KIT_RULES) $(KIT_UPDATE_LIBS)
	@mkdir -p $(KIT_UPDATE_DIR)
	@$(TCLSH) scripts/kit_update.tcl $(KIT_UPDATE_DIR) $(PLATFORM_DIR) $(KIT_UPDATE_LIBS) > $(KIT_UPDATE_DIR)/kit_update.log 2>&1; \
	  status=$$?; cat $(KIT_UPDATE_DIR)/kit_update.log; exit $$status

# The files under check can be swapped, so that the bad inputs run the same check.
KIT_CHECK_RC = $(KIT_UPDATE_DIR)/layer_rc.tcl
KIT_CHECK_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules
KIT_CHECK_BANNED = $(KIT_UPDATE_DIR)/banned_cells.txt

kit-update-check: $(KIT_UPDATE_FILES) scripts/check_kit_update.tcl
	@$(TCLSH) scripts/check_kit_update.tcl -kit $(PLATFORM_DIR) -update $(KIT_UPDATE_DIR) -rc $(KIT_CHECK_RC) \
	  -rules $(KIT_CHECK_RULES) -banned $(KIT_CHECK_BANNED) $(KIT_UPDATE_LIBS)

# Each bad input is a generated file edited by its script from tests/cases.
define kit_case
	@sed -f tests/cases/$(1).sed $(2) > $(KIT_CASES_DIR)/$(1)$(suffix $(2))
	@! cmp -s $(2) $(KIT_CASES_DIR)/$(1)$(suffix $(2))
endef

# must_fail keeps its logs in CASES_DIR, which points here at this target's own folder.
kit-update-bad-inputs: CASES_DIR = $(KIT_CASES_DIR)
kit-update-bad-inputs: $(KIT_UPDATE_FILES) scripts/check_kit_update.tcl
	@mkdir -p $(KIT_CASES_DIR)
	$(call kit_case,kit_m3_cap_113,$(KIT_UPDATE_DIR)/rcx_patterns.rules)
	$(call kit_case,kit_m8_cap_scaled,$(KIT_UPDATE_DIR)/rcx_patterns.rules)
	$(call kit_case,kit_m7_rc_unscaled,$(KIT_UPDATE_DIR)/layer_rc.tcl)
	$(call kit_case,kit_banned_unknown,$(KIT_UPDATE_DIR)/banned_cells.txt)
	$(call kit_case,kit_banned_unknown,$(KIT_UPDATE_DIR)/banned_cells.tcl)
	$(call must_fail,kit-update-check KIT_CHECK_RULES=$(KIT_CASES_DIR)/kit_m3_cap_113.rules,kit_m3_cap_113,^FAIL .*Metal 3 .*expected 1.12$$)
	$(call must_fail,kit-update-check KIT_CHECK_RULES=$(KIT_CASES_DIR)/kit_m8_cap_scaled.rules,kit_m8_cap_scaled,^FAIL .*Metal 8 .*M8 and above capacitance.*expected 1.00$$)
	$(call must_fail,kit-update-check KIT_CHECK_RC=$(KIT_CASES_DIR)/kit_m7_rc_unscaled.tcl,kit_m7_rc_unscaled,^FAIL .*\(M7\): M1 to M7 capacitance.*expected 1.12$$)
	$(call must_fail,kit-update-check KIT_CHECK_BANNED=$(KIT_CASES_DIR)/kit_banned_unknown.txt,kit_banned_unknown,^FAIL .*is not in the kit)
