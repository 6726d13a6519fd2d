# Floor steps of release 2.1: the new bench checks on both RTLs, and the cost of release 1.3's floor

STEPS_BENCH_RTL_CHECKS = $(addprefix $(STEPS_DIR)/,$(BENCH_RTL_CHECKS))

.PHONY: steps-bench-new-checks steps-floor-cost

# One test of the floor steps' bench on a given RTL: folder, RTL files, test. The run's log is in the folder.
define steps_bench_run
	$(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(1) BENCH_CASE_RTL="$(2)" BENCH_FILES="$(STEPS_BENCH_FILES)" \
	  BENCH_RTL_CHECKS="$(STEPS_BENCH_RTL_CHECKS)" BENCH_CASE_ARGS=+test=$(3) > $(1).log 2>&1
endef

# new checks
# The floor_steps test runs once on release 1.3's RTL, whose floor has one bit, where it must fail in each
# new check, and once on the floor steps' RTL, where it must pass. One wrong floor fails many checks, so
# each check's message is looked for in the whole log.
STEPS_CHECKS_DIR = $(STEPS_DIR)/new_checks

define steps_new_check
	@grep -m 1 -E '$(2)' $(STEPS_CHECKS_DIR)/release_1_3/run.log \
	  || { echo "NOT CAUGHT: $(1) ($(STEPS_CHECKS_DIR)/release_1_3/run.log)"; exit 1; }
	@echo "caught: $(1)"
endef

steps-bench-new-checks: $(STEPS_SOURCES) $(FLOOR_SOURCES)
	@mkdir -p $(STEPS_CHECKS_DIR)
	@if $(call steps_bench_run,$(STEPS_CHECKS_DIR)/release_1_3,$(FLOOR_RTL_FILES),floor_steps); then \
	  echo "NOT CAUGHT: floor_steps passes on release 1.3's RTL"; exit 1; fi
	$(call steps_new_check,floor_step_values,check floor_step_values: SETTLE_MIN reads 00000200 after a write of 0000003f)
	$(call steps_new_check,floor_step_strobes,check floor_step_strobes: SETTLE_MIN reads 00000200 after a write of [0-9a-f]+ with WSTRB 0001)
	$(call steps_new_check,floor_step_reset,check floor_step_reset: write of 100 and read of SETTLE_MIN waiting through a core reset .* reads 00000200)
	$(call steps_new_check,floor_step_commit,check floor_step_commit: .* first read at cycle [0-9]+.* the interval in use is 128)
	$(call steps_new_check,floor_step_zero,check floor_step_zero: .* round barrier lasted [0-9]+ cycles.* the interval in use is 64)
	@$(call steps_bench_run,$(STEPS_CHECKS_DIR)/floor_steps,$(STEPS_RTL_FILES),floor_steps) \
	  || { echo "floor_steps fails on the floor steps' RTL ($(STEPS_CHECKS_DIR)/floor_steps/run.log)"; exit 1; }
	@echo "pass: floor_steps on the floor steps' RTL"

# floor cost
# The floor_cost test on both RTLs, each of which must pass, with its FIGURE line labelled by the RTL
STEPS_COST_DIR = $(STEPS_DIR)/floor_cost

define steps_floor_cost
	@$(call steps_bench_run,$(STEPS_COST_DIR)/$(1),$(2),floor_cost) \
	  || { echo "floor_cost fails on $(3) ($(STEPS_COST_DIR)/$(1)/run.log)"; exit 1; }
	@grep -m 1 '^FIGURE floor_cost ' $(STEPS_COST_DIR)/$(1)/run.log | sed 's/^/$(3): /' | grep . \
	  || { echo "no FIGURE floor_cost line on $(3) ($(STEPS_COST_DIR)/$(1)/run.log)"; exit 1; }
endef

steps-floor-cost: $(STEPS_SOURCES) $(FLOOR_SOURCES)
	@mkdir -p $(STEPS_COST_DIR)
	$(call steps_floor_cost,release_1_3,$(FLOOR_RTL_FILES),release 1.3)
	$(call steps_floor_cost,floor_steps,$(STEPS_RTL_FILES),floor steps)
