# Patched copies of rtl/ and tb/: the settle floor's for revision B, the floor steps' for the fixes' new tests,
# revision C's, which take the settle floor's, the floor steps' and the fixes' patches in that order,
# revision D's, which take the mends' patches after those, and revision E's, which take the round order's
# patches last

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

# The patches are written by hand, so make stops with the name of a missing one.
SOURCE_PATCHES := $(addprefix eco/,settle_floor_rtl.patch settle_floor_tb.patch floor_steps_rtl.patch floor_steps_tb.patch \
    fixes_rtl.patch fixes_tb.patch mends_rtl.patch mends_tb.patch order_rtl.patch order_tb.patch)

$(SOURCE_PATCHES):
	@echo "$@ does not exist: the patched sources need it, and make cannot build it"; exit 1

# settle floor, release 1.3's function
FLOOR_DIR := build/settle_floor
FLOOR_DESIGN := eco/settle_floor.json
FLOOR_PATCHES := $(wordlist 1,2,$(SOURCE_PATCHES))
FLOOR_RTL_FILES := $(shell jq -r '.files[]' $(FLOOR_DESIGN))
FLOOR_BENCH_FILES := $(shell jq -r '.bench.files[]' $(FLOOR_DESIGN))
FLOOR_SOURCES := $(FLOOR_DIR)/sources.sha

$(FLOOR_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(FLOOR_PATCHES) $(FLOOR_DESIGN) FORCE
	$(call content_stamp,)

$(FLOOR_SOURCES): $(FLOOR_DIR)/inputs.sha
	$(call patched_copies,$(FLOOR_DIR),$(FLOOR_DESIGN),$(FLOOR_RTL_FILES) $(FLOOR_BENCH_FILES),$(FLOOR_PATCHES))

# floor steps, release 2.1's function, on which the fixes' new tests are seen to fail
STEPS_DIR := build/floor_steps
STEPS_DESIGN := eco/floor_steps.json
STEPS_PATCHES := $(wordlist 1,4,$(SOURCE_PATCHES))
STEPS_RTL_FILES := $(shell jq -r '.files[]' $(STEPS_DESIGN))
STEPS_BENCH_FILES := $(shell jq -r '.bench.files[]' $(STEPS_DESIGN))
STEPS_SOURCES := $(STEPS_DIR)/sources.sha

$(STEPS_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(STEPS_PATCHES) $(STEPS_DESIGN) FORCE
	$(call content_stamp,)

$(STEPS_SOURCES): $(STEPS_DIR)/inputs.sha
	$(call patched_copies,$(STEPS_DIR),$(STEPS_DESIGN),$(STEPS_RTL_FILES) $(STEPS_BENCH_FILES),$(STEPS_PATCHES))

# fixes, revision C's function
FIXES_DIR := build/fixes
FIXES_DESIGN := eco/fixes.json
FIXES_PATCHES := $(wordlist 1,6,$(SOURCE_PATCHES))
FIXES_RTL_FILES := $(shell jq -r '.files[]' $(FIXES_DESIGN))
FIXES_BENCH_FILES := $(shell jq -r '.bench.files[]' $(FIXES_DESIGN))
FIXES_SOURCES := $(FIXES_DIR)/sources.sha

$(FIXES_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(FIXES_PATCHES) $(FIXES_DESIGN) FORCE
	$(call content_stamp,)

$(FIXES_SOURCES): $(FIXES_DIR)/inputs.sha
	$(call patched_copies,$(FIXES_DIR),$(FIXES_DESIGN),$(FIXES_RTL_FILES) $(FIXES_BENCH_FILES),$(FIXES_PATCHES))

# mends, revision D's function, on which the round order's new test is seen to fail
MENDS_DIR := build/mends
MENDS_DESIGN := eco/mends.json
MENDS_PATCHES := $(wordlist 1,8,$(SOURCE_PATCHES))
MENDS_RTL_FILES := $(shell jq -r '.files[]' $(MENDS_DESIGN))
MENDS_BENCH_FILES := $(shell jq -r '.bench.files[]' $(MENDS_DESIGN))
MENDS_SOURCES := $(MENDS_DIR)/sources.sha

$(MENDS_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(MENDS_PATCHES) $(MENDS_DESIGN) FORCE
	$(call content_stamp,)

$(MENDS_SOURCES): $(MENDS_DIR)/inputs.sha
	$(call patched_copies,$(MENDS_DIR),$(MENDS_DESIGN),$(MENDS_RTL_FILES) $(MENDS_BENCH_FILES),$(MENDS_PATCHES))

# round order, revision E's function
ORDER_DIR := build/order
ORDER_DESIGN := eco/order.json
ORDER_PATCHES := $(SOURCE_PATCHES)
ORDER_RTL_FILES := $(shell jq -r '.files[]' $(ORDER_DESIGN))
ORDER_BENCH_FILES := $(shell jq -r '.bench.files[]' $(ORDER_DESIGN))
ORDER_SOURCES := $(ORDER_DIR)/sources.sha

$(ORDER_DIR)/inputs.sha: $(wildcard rtl/* tb/*) $(ORDER_PATCHES) $(ORDER_DESIGN) FORCE
	$(call content_stamp,)

$(ORDER_SOURCES): $(ORDER_DIR)/inputs.sha
	$(call patched_copies,$(ORDER_DIR),$(ORDER_DESIGN),$(ORDER_RTL_FILES) $(ORDER_BENCH_FILES),$(ORDER_PATCHES))

.PHONY: floor-sources steps-sources fixes-sources mends-sources order-sources
floor-sources: $(FLOOR_SOURCES)
steps-sources: $(STEPS_SOURCES)
fixes-sources: $(FIXES_SOURCES)
mends-sources: $(MENDS_SOURCES)
order-sources: $(ORDER_SOURCES)
