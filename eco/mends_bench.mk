# Revision D: each new test of the mends' bench on revision C's RTL, where it must fail with its own check's
# message, and on revision D's RTL, where it must pass

MENDS_BENCH_RTL_CHECKS = $(addprefix $(MENDS_DIR)/,$(BENCH_RTL_CHECKS))
MENDS_CHECKS_DIR = $(MENDS_DIR)/new_checks

.PHONY: mends-bench-new-checks

# One test of the mends' bench on a given RTL: folder, RTL files, test. The run's log is in the folder.
define mends_bench_run
	$(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(1) BENCH_CASE_RTL="$(2)" BENCH_FILES="$(MENDS_BENCH_FILES)" \
	  BENCH_RTL_CHECKS="$(MENDS_BENCH_RTL_CHECKS)" BENCH_CASE_ARGS=+test=$(3) > $(1).log 2>&1
endef

# A new test: its name and the message of the check that must fail on revision C's RTL
define mends_new_check
	@if $(call mends_bench_run,$(MENDS_CHECKS_DIR)/$(1)/fixes,$(FIXES_RTL_FILES),$(1)); then \
	  echo "NOT CAUGHT: $(1) passes on revision C's RTL"; exit 1; fi
	@grep -m 1 -E '$(2)' $(MENDS_CHECKS_DIR)/$(1)/fixes/run.log \
	  || { echo "NOT CAUGHT: $(1) fails on revision C's RTL without its check ($(MENDS_CHECKS_DIR)/$(1)/fixes/run.log)"; exit 1; }
	@echo "caught: $(1)"
	@$(call mends_bench_run,$(MENDS_CHECKS_DIR)/$(1)/mends,$(MENDS_RTL_FILES),$(1)) \
	  || { echo "$(1) fails on revision D's RTL ($(MENDS_CHECKS_DIR)/$(1)/mends/run.log)"; exit 1; }
	@echo "pass: $(1) on revision D's RTL"
endef

mends-bench-new-checks: $(FIXES_SOURCES) $(MENDS_SOURCES)
	@mkdir -p $(addprefix $(MENDS_CHECKS_DIR)/,abort_dependent short_round_rate)
	$(call mends_new_check,abort_dependent,check pushed_before_read)
	$(call mends_new_check,short_round_rate,steady copy rate 4\.[0-9]+ cycles per line)

# The bitmap model's check that no row is read while it is marked, on a copy of revision D's bitmap control
# whose macros read, on every edge, the row that port 0 marks
.PHONY: bitmap-collision-bad-input
bitmap-collision-bad-input: CASES_DIR := $(MENDS_DIR)/cases
bitmap-collision-bad-input: $(MENDS_SOURCES)
	@mkdir -p $(CASES_DIR)/rtl
	@sed -f tests/cases/bitmap_read_marked.sed $(MENDS_DIR)/rtl/pme_bitmap.sv > $(CASES_DIR)/rtl/pme_bitmap.sv
	@! cmp -s $(MENDS_DIR)/rtl/pme_bitmap.sv $(CASES_DIR)/rtl/pme_bitmap.sv
	@if $(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(CASES_DIR)/bitmap_read_marked \
	  BENCH_CASE_RTL="$(subst $(MENDS_DIR)/rtl/pme_bitmap.sv,$(CASES_DIR)/rtl/pme_bitmap.sv,$(MENDS_RTL_FILES))" \
	  BENCH_FILES="$(MENDS_BENCH_FILES)" BENCH_RTL_CHECKS="$(MENDS_BENCH_RTL_CHECKS)" > $(CASES_DIR)/bitmap_read_marked.log 2>&1; \
	  then echo "NOT CAUGHT: bitmap_read_marked"; exit 1; fi
	@grep -m 1 'fakeregfile_64x64: read and write of row' $(CASES_DIR)/bitmap_read_marked/run.log \
	  || { echo "NOT CAUGHT: bitmap_read_marked fails without the model's message ($(CASES_DIR)/bitmap_read_marked/run.log)"; exit 1; }
	@echo "caught: bitmap_read_marked"
