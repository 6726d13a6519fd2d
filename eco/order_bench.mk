# Revision E: the round order's new test on revision D's RTL, where it must fail with its own check's message,
# and on revision E's RTL, where it must pass

ORDER_BENCH_RTL_CHECKS = $(addprefix $(ORDER_DIR)/,$(BENCH_RTL_CHECKS))
ORDER_CHECKS_DIR = $(ORDER_DIR)/new_checks

.PHONY: order-bench-new-checks

# One test of the round order's bench on a given RTL: folder, RTL files, test. The run's log is in the folder.
define order_bench_run
	$(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(1) BENCH_CASE_RTL="$(2)" BENCH_FILES="$(ORDER_BENCH_FILES)" \
	  BENCH_RTL_CHECKS="$(ORDER_BENCH_RTL_CHECKS)" BENCH_CASE_ARGS=+test=$(3) > $(1).log 2>&1
endef

# A new test: its name and the message of the check that must fail on revision D's RTL
define order_new_check
	@if $(call order_bench_run,$(ORDER_CHECKS_DIR)/$(1)/mends,$(MENDS_RTL_FILES),$(1)); then \
	  echo "NOT CAUGHT: $(1) passes on revision D's RTL"; exit 1; fi
	@grep -m 1 -E '$(2)' $(ORDER_CHECKS_DIR)/$(1)/mends/run.log \
	  || { echo "NOT CAUGHT: $(1) fails on revision D's RTL without its check ($(ORDER_CHECKS_DIR)/$(1)/mends/run.log)"; exit 1; }
	@echo "caught: $(1)"
	@$(call order_bench_run,$(ORDER_CHECKS_DIR)/$(1)/order,$(ORDER_RTL_FILES),$(1)) \
	  || { echo "$(1) fails on revision E's RTL ($(ORDER_CHECKS_DIR)/$(1)/order/run.log)"; exit 1; }
	@echo "pass: $(1) on revision E's RTL"
endef

order-bench-new-checks: $(MENDS_SOURCES) $(ORDER_SOURCES)
	@mkdir -p $(addprefix $(ORDER_CHECKS_DIR)/,round_order)
	$(call order_new_check,round_order,check first_pass_order)

# The bitmap model's check that no row is read while it is marked, on a copy of revision E's bitmap control
# whose macros read, on every edge, the row that port 0 marks
.PHONY: bitmap-collision-bad-input
bitmap-collision-bad-input: CASES_DIR := $(ORDER_DIR)/cases
bitmap-collision-bad-input: $(ORDER_SOURCES)
	@mkdir -p $(CASES_DIR)/rtl
	@sed -f tests/cases/bitmap_read_marked.sed $(ORDER_DIR)/rtl/pme_bitmap.sv > $(CASES_DIR)/rtl/pme_bitmap.sv
	@! cmp -s $(ORDER_DIR)/rtl/pme_bitmap.sv $(CASES_DIR)/rtl/pme_bitmap.sv
	@if $(MAKE) --no-print-directory bench-case BENCH_CASE_DIR=$(CASES_DIR)/bitmap_read_marked \
	  BENCH_CASE_RTL="$(subst $(ORDER_DIR)/rtl/pme_bitmap.sv,$(CASES_DIR)/rtl/pme_bitmap.sv,$(ORDER_RTL_FILES))" \
	  BENCH_FILES="$(ORDER_BENCH_FILES)" BENCH_RTL_CHECKS="$(ORDER_BENCH_RTL_CHECKS)" > $(CASES_DIR)/bitmap_read_marked.log 2>&1; \
	  then echo "NOT CAUGHT: bitmap_read_marked"; exit 1; fi
	@grep -m 1 'fakeregfile_64x64: read and write of row' $(CASES_DIR)/bitmap_read_marked/run.log \
	  || { echo "NOT CAUGHT: bitmap_read_marked fails without the model's message ($(CASES_DIR)/bitmap_read_marked/run.log)"; exit 1; }
	@echo "caught: bitmap_read_marked"
