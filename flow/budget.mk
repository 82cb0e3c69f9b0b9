# ============================================================================
# budget.mk : slice port budgets measured and checked at the routed top
# ============================================================================

# Read after top.mk, whose flat timing session it uses.

BUDGET_DIR  = $(BUILD_DIR)/dbu_top/budgets
BUDGET_FILE ?= constraints/slice_budgets.tcl

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Outside time of every slice port group on the routed top at SS. The scan
# enable and test mode ports are constant in func and shift, so the layout
# mode, which leaves them free, times them.
.PHONY: slice-budget-measure
slice-budget-measure: $(TOP_FINAL)/dbu_top.spef $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	$(call flat_session,func,slow,SS,$(BUDGET_DIR))
	$(call flat_session,shift,slow,SS,$(BUDGET_DIR))
	$(call flat_session,layout,slow,SS,$(BUDGET_DIR))
	tclsh scripts/flat_budgets.tcl table $(BUDGET_FILE) $(BUDGET_DIR) > $(BUDGET_DIR)/table.rpt; \
	    status=$$?; cat $(BUDGET_DIR)/table.rpt; test $$status -eq 0

# ----------------------------------------------------------------------------
# Check of the flat runs
# ----------------------------------------------------------------------------

# flat-timing runs the check on its own folder. The check must fail with
# every figure and floor set to 0, which leaves each budget at the margin,
# with scan_in held to a change 1 ns after the clock, on a missing run and
# on a pin times file cut short. A margin of -40 ps failed on the 1.125 GHz
# layout, but not on the 1.2 GHz one, whose top is held 50 ps inside.
.PHONY: flat-budgets-selftest
BUDGET_SELFTEST = $(FLAT_DIR)/budget_selftest

flat-budgets-selftest:
	rm -rf $(BUDGET_SELFTEST) && mkdir -p $(BUDGET_SELFTEST)
	sed -E 's/^( +[a-z_0-9]+ +(input|output) +\{[^}]*\}) +[^ ]+ +[^ ]+ +[^ ]+$$/\1 0.0 - 0.0/' \
	    $(BUDGET_FILE) > $(BUDGET_SELFTEST)/tight.sdc
	! cmp -s $(BUDGET_FILE) $(BUDGET_SELFTEST)/tight.sdc
	! tclsh scripts/flat_budgets.tcl check $(BUDGET_SELFTEST)/tight.sdc $(FLAT_DIR) $(FLAT_RUNS) > $(BUDGET_SELFTEST)/tight.log
	grep -q 'flat_budgets: FAIL .* outside .* over its budget' $(BUDGET_SELFTEST)/tight.log
	! tclsh scripts/flat_budgets.tcl check $(BUDGET_FILE) $(BUDGET_SELFTEST) func_slow > $(BUDGET_SELFTEST)/missing.log
	grep -q 'flat_budgets: FAIL missing pin times' $(BUDGET_SELFTEST)/missing.log
	sed 's/^set port_min_$(GRADE) .*/set port_min_$(GRADE) {scan_in 1000.0}/' $(BUDGET_FILE) > $(BUDGET_SELFTEST)/late.sdc
	! tclsh scripts/flat_budgets.tcl check $(BUDGET_SELFTEST)/late.sdc $(FLAT_DIR) $(FLAT_RUNS) > $(BUDGET_SELFTEST)/late.log
	grep -q 'flat_budgets: FAIL .* scan_in changes at' $(BUDGET_SELFTEST)/late.log
	head -n 20 $(FLAT_DIR)/func_slow.pins > $(BUDGET_SELFTEST)/func_slow.pins
	! tclsh scripts/flat_budgets.tcl check $(BUDGET_FILE) $(BUDGET_SELFTEST) func_slow > $(BUDGET_SELFTEST)/short.log
	grep -q 'flat_budgets: FAIL' $(BUDGET_SELFTEST)/short.log
	@echo "flat-budgets-selftest: the check failed on budgets cut to the margin, a late earliest change, a missing run and a short file"
