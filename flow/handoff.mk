# ============================================================================
# handoff.mk : hand-off files of both levels and their manifest
# ============================================================================

# Read after slice.mk and top.mk, whose folders and views it collects.

HANDOFF_DIR   = $(BUILD_DIR)/handoff
HANDOFF_FILES = $(SLICE_FINAL)/dbu_slice.gds \
                $(foreach corner,SS TT FF,$(SLICE_VIEWS)/dbu_slice_$(corner).lib) \
                $(SLICE_MODE_VIEWS) $(SLICE_VIEWS)/dbu_slice_func.sdc $(SLICE_VIEWS)/dbu_slice_shift.sdc \
                $(TOP_FINAL)/dbu_top.gds \
                $(foreach corner,SS TT FF,$(TOP_VIEWS)/dbu_top_$(corner).lib) \
                $(TOP_VIEWS)/dbu_top_func.sdc $(TOP_VIEWS)/dbu_top_shift.sdc

# Commit and tree state of the checkout that built a final layout
# $(1) stamp file
define build_stamp
	{ echo "commit $$(git rev-parse HEAD)"; \
	  if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	  echo "grade $(GRADE)"; echo "built $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; } > $(1)
endef

# The flat timing reports are collected as the last flat-timing run left
# them, and are not made again here.
.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_FILES)
	scripts/handoff.sh $(HANDOFF_DIR) $(SLICE_FINAL) $(SLICE_VIEWS) $(TOP_FINAL) $(TOP_VIEWS) $(FLAT_DIR)
	@awk '/^file / { table = 1 } table { printf "%-46s %12s\n", $$1, $$2 }' $(HANDOFF_DIR)/MANIFEST.txt

# The collection must fail on a flat timing folder without reports, on an
# empty slice view and on a missing mode view.
HANDOFF_SELFTEST = $(BUILD_DIR)/handoff_selftest

handoff-selftest: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/flat $(HANDOFF_SELFTEST)/views
	! scripts/handoff.sh $(HANDOFF_SELFTEST)/out $(SLICE_FINAL) $(SLICE_VIEWS) $(TOP_FINAL) $(TOP_VIEWS) \
	    $(HANDOFF_SELFTEST)/flat > $(HANDOFF_SELFTEST)/no_flat.log 2>&1
	grep -q 'missing or empty .*flat/func_slow.summary' $(HANDOFF_SELFTEST)/no_flat.log
	cp -s $(SLICE_VIEWS)/* $(HANDOFF_SELFTEST)/views/
	rm $(HANDOFF_SELFTEST)/views/dbu_slice_TT.lib && : > $(HANDOFF_SELFTEST)/views/dbu_slice_TT.lib
	! scripts/handoff.sh $(HANDOFF_SELFTEST)/out $(SLICE_FINAL) $(HANDOFF_SELFTEST)/views $(TOP_FINAL) $(TOP_VIEWS) \
	    $(FLAT_DIR) > $(HANDOFF_SELFTEST)/empty_view.log 2>&1
	grep -q 'missing or empty .*views/dbu_slice_TT.lib' $(HANDOFF_SELFTEST)/empty_view.log
	rm $(HANDOFF_SELFTEST)/views/dbu_slice_TT.lib && cp -s $(SLICE_VIEWS)/dbu_slice_TT.lib $(HANDOFF_SELFTEST)/views/
	rm $(HANDOFF_SELFTEST)/views/dbu_slice_shift_FF.lib
	! scripts/handoff.sh $(HANDOFF_SELFTEST)/out $(SLICE_FINAL) $(HANDOFF_SELFTEST)/views $(TOP_FINAL) $(TOP_VIEWS) \
	    $(FLAT_DIR) > $(HANDOFF_SELFTEST)/missing_view.log 2>&1
	grep -q 'missing or empty .*views/dbu_slice_shift_FF.lib' $(HANDOFF_SELFTEST)/missing_view.log
	! grep -q 'dbu_slice_TT.lib' $(HANDOFF_SELFTEST)/missing_view.log
	rm -rf $(HANDOFF_SELFTEST)/views $(HANDOFF_SELFTEST)/out
	@echo "handoff-selftest: the collection failed on all three bad inputs"
