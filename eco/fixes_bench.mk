# Revision C: each new test of the fixes' bench on the floor steps' RTL, where it must fail with its own
# check's message, and on revision C's RTL, where it must pass

FIXES_BENCH_RTL_CHECKS = $(addprefix $(FIXES_DIR)/,$(BENCH_RTL_CHECKS))
FIXES_CHECKS_DIR = $(FIXES_DIR)/new_checks

.PHONY: fixes-bench-new-checks

# One test of the fixes' bench on a given RTL: folder, RTL files, test. The run's log is in the folder.
define fixes_bench_run
	$(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(1) BENCH_CASE_RTL="$(2)" BENCH_FILES="$(FIXES_BENCH_FILES)" \
	  BENCH_RTL_CHECKS="$(FIXES_BENCH_RTL_CHECKS)" BENCH_CASE_ARGS=+test=$(3) > $(1).log 2>&1
endef

# A new test: its name and the message of the check that must fail on the floor steps' RTL
define fixes_new_check
	@if $(call fixes_bench_run,$(FIXES_CHECKS_DIR)/$(1)/floor_steps,$(STEPS_RTL_FILES),$(1)); then \
	  echo "NOT CAUGHT: $(1) passes on the floor steps' RTL"; exit 1; fi
	@grep -m 1 -E '$(2)' $(FIXES_CHECKS_DIR)/$(1)/floor_steps/run.log \
	  || { echo "NOT CAUGHT: $(1) fails on the floor steps' RTL without its check ($(FIXES_CHECKS_DIR)/$(1)/floor_steps/run.log)"; exit 1; }
	@echo "caught: $(1)"
	@$(call fixes_bench_run,$(FIXES_CHECKS_DIR)/$(1)/fixes,$(FIXES_RTL_FILES),$(1)) \
	  || { echo "$(1) fails on revision C's RTL ($(FIXES_CHECKS_DIR)/$(1)/fixes/run.log)"; exit 1; }
	@echo "pass: $(1) on revision C's RTL"
endef

fixes-bench-new-checks: $(STEPS_SOURCES) $(FIXES_SOURCES)
	@mkdir -p $(addprefix $(FIXES_CHECKS_DIR)/,abort_dependent lite_unhandshaken short_final_rate)
	$(call fixes_new_check,abort_dependent,check skipped: .* aborted before its record)
	$(call fixes_new_check,lite_unhandshaken,check lite_unhandshaken: COMPLETE reads 00000000 after a read of it cut before its handshake)
	$(call fixes_new_check,short_final_rate,steady copy rate 4\.[0-9]+ cycles per line)
