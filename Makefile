# ==============================================================================
# Makefile : build, check and sign off the doorbell unit
# ==============================================================================

SHELL := /bin/bash

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# 1125 is release 1.0.1's 1.125 GHz grade and 1200 the 1.2 GHz grade. Each
# grade builds in a folder of its own and signs off under its own name, so
# that the record holds both. The constraints read DBU_GRADE.
GRADE ?= 1125
ifeq ($(GRADE),1125)
BUILD         ?= build
SIGNOFF_GRADE :=
else ifeq ($(GRADE),1200)
BUILD         ?= build/g1200
SIGNOFF_GRADE := -D grade=1200 -D suffix=-1200 -D build=$(BUILD)
else
$(error GRADE must be 1125 or 1200)
endif
BUILD_DIR = $(CURDIR)/$(BUILD)
export DBU_GRADE := $(GRADE)

# ------------------------------------------------------------------------------
# Thread and job counts
# ------------------------------------------------------------------------------

# These are the release run's counts. A layout repeats exactly only at the
# thread count that built it, so every step takes them unless told otherwise.
FLOW_CORES         ?= 8
THREADS            ?= 8
JOBS               ?= 4
FUNCTION_JOBS      ?= 10
SLICE_SIGNOFF_JOBS ?= 5
TOP_SIGNOFF_JOBS   ?= 8
PROOF_JOBS         ?= 2

include tools/tools.mk
include flow/flow.mk
-include flow/slice.mk
-include flow/top.mk
include flow/handoff.mk
-include model/model.mk
-include flow/budget.mk
-include flow/proofs.mk
-include flow/power.mk
-include flow/power_checks.mk

.PHONY: all ci signoff clean-signoff
all: slice-place top-place

# ------------------------------------------------------------------------------
# Sign-off command, function groups
# ------------------------------------------------------------------------------

SIGNOFF       ?= signoff
FUNCTION_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: function-top function-slice early-slice early-top
function-top:
	$(SIGNOFF) run signoff/dbu_top.toml $(SIGNOFF_GRADE) -j $(FUNCTION_JOBS) --only $(FUNCTION_ONLY) --out $(BUILD)/signoff/function-top

# The slice is tested where it stands, by the top's bench, whose mutants
# already cover the slice's modules.
function-slice:
	$(SIGNOFF) run signoff/dbu_slice.toml $(SIGNOFF_GRADE) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/function-slice

# Constraints and taps on the placed slice and on the synthesized top
early-slice: slice-gp
	$(SIGNOFF) run signoff/dbu_slice.toml $(SIGNOFF_GRADE) -j $(JOBS) --early $(SLICE_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff/early-slice

early-top: synth-top
	$(SIGNOFF) run signoff/dbu_top.toml $(SIGNOFF_GRADE) -j $(JOBS) --early $(TOP_NETLIST) --out $(BUILD)/signoff/early-top

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Three lanes side by side: the bench, its mutants and the power checks,
# synthesis of both levels and the slice's layout through global placement
# with everything that reads them, and the same start of the 1.2 GHz grade
# with the trace reader's self-test and the reset benches. A target that
# reads a synthesis netlist stays in the lane that builds it, because two
# lanes would otherwise write the same netlist at once.
CI_STEPS ?= function-top function-slice power-checks :: \
            synth-slice synth-top slice-gp equiv-placed early-slice early-top \
            equiv-top-rtl equiv-top-rtl-selftest \
            check-floorplan-slice check-floorplan-selftest vt-share vt-share-selftest \
            xcheck xcheck-selftest :: \
            grade-early register-activity-selftest fabric-reset fabric-reset-selftest \
            power-up power-up-selftest

# The 1.2 GHz grade's slice through global placement, with its early
# sign-off and floorplan check, in the grade's own build folder
.PHONY: grade-early
grade-early:
	$(MAKE) --no-print-directory slice-gp early-slice check-floorplan-slice GRADE=1200

.PHONY: equiv-placed
equiv-placed: slice-gp
	$(MAKE) --no-print-directory equiv-slice EQ_NETLIST=$(SLICE_RESULTS)/3_3_place_gp.v

ci:
	scripts/run_steps.sh $(CI_STEPS)

# ------------------------------------------------------------------------------
# Own checks of targets that the sign-off command does not measure
# ------------------------------------------------------------------------------

# SLVT share of each level. The top counts its four slices.
VT_SLICE_NETLIST ?= $(SLICE_RESULTS)/3_3_place_gp.v
VT_TOP_NETLIST   ?= $(TOP_NETLIST)
SLVT_LIMIT       := 35

.PHONY: vt-share vt-share-selftest
vt-share:
	tclsh scripts/vt_share.tcl $(SLVT_LIMIT) $(VT_SLICE_NETLIST)
	tclsh scripts/vt_share.tcl $(SLVT_LIMIT) $(VT_TOP_NETLIST) $(VT_SLICE_NETLIST) $(VT_SLICE_NETLIST) $(VT_SLICE_NETLIST) $(VT_SLICE_NETLIST)

# The check must fail on a netlist whose RVT cells are all made SLVT.
vt-share-selftest:
	mkdir -p $(BUILD)/selftest
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(VT_SLICE_NETLIST) > $(BUILD)/selftest/all_slvt.v
	! tclsh scripts/vt_share.tcl $(SLVT_LIMIT) $(BUILD)/selftest/all_slvt.v
	! tclsh scripts/vt_share.tcl $(SLVT_LIMIT) $(BUILD)/selftest/missing.v
	@echo "vt-share-selftest: the check failed on both bad inputs"

# ------------------------------------------------------------------------------
# Own checks of the final layouts
# ------------------------------------------------------------------------------

OWN_DIR     = $(BUILD_DIR)/own_checks
CHECK_EXE   = $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES)
SLICE_FINAL_NETLIST = $(SLICE_VIEWS)/dbu_slice.v

# Utilization of the routed slice and of the spine. The plan gives only the
# slice's starting utilization, so both figures are reported without a limit.
UTIL_SLICE_DB ?= $(SLICE_FINAL)/dbu_slice.odb
UTIL_TOP_DB   ?= $(TOP_FINAL)/dbu_top.odb

.PHONY: utilization utilization-selftest
utilization:
	mkdir -p $(OWN_DIR)
	UTIL_LEVEL=dbu_slice UTIL_DB=$(UTIL_SLICE_DB) UTIL_REPORT=$(OWN_DIR)/utilization_dbu_slice.rpt \
	    $(CHECK_EXE) $(CURDIR)/scripts/utilization.tcl > $(OWN_DIR)/utilization_dbu_slice.log 2>&1 \
	    || { tail -n 5 $(OWN_DIR)/utilization_dbu_slice.log; echo "utilization: FAIL slice"; exit 1; }
	UTIL_LEVEL=dbu_top UTIL_DB=$(UTIL_TOP_DB) UTIL_REPORT=$(OWN_DIR)/utilization_dbu_top.rpt \
	    $(CHECK_EXE) $(CURDIR)/scripts/utilization.tcl > $(OWN_DIR)/utilization_dbu_top.log 2>&1 \
	    || { tail -n 5 $(OWN_DIR)/utilization_dbu_top.log; echo "utilization: FAIL top"; exit 1; }
	@cat $(OWN_DIR)/utilization_dbu_slice.rpt $(OWN_DIR)/utilization_dbu_top.rpt
	@echo "utilization: PASS, slice $$(awk '$$1 == "utilization" {print $$2}' $(OWN_DIR)/utilization_dbu_slice.rpt)%," \
	    "spine $$(awk '$$1 == "utilization" {print $$2}' $(OWN_DIR)/utilization_dbu_top.rpt)%, figures only"

# The script must stop on a missing database and on a slice database read
# as the top.
utilization-selftest:
	mkdir -p $(OWN_DIR)/selftest
	! UTIL_LEVEL=dbu_slice UTIL_DB=$(OWN_DIR)/selftest/missing.odb UTIL_REPORT=$(OWN_DIR)/selftest/util_missing.rpt \
	    $(CHECK_EXE) $(CURDIR)/scripts/utilization.tcl > $(OWN_DIR)/selftest/util_missing.log 2>&1
	grep -q 'missing or empty input' $(OWN_DIR)/selftest/util_missing.log
	! UTIL_LEVEL=dbu_top UTIL_DB=$(UTIL_SLICE_DB) UTIL_REPORT=$(OWN_DIR)/selftest/util_wrong.rpt \
	    $(CHECK_EXE) $(CURDIR)/scripts/utilization.tcl > $(OWN_DIR)/selftest/util_wrong.log 2>&1
	grep -q 'holds no block dbu_top' $(OWN_DIR)/selftest/util_wrong.log
	test ! -e $(OWN_DIR)/selftest/util_missing.rpt && test ! -e $(OWN_DIR)/selftest/util_wrong.rpt
	@echo "utilization-selftest: the script failed on both bad inputs"

# Clock insertion delay and skew at SS and FF: the slice from its clk port,
# the top with the slice's timing view, and flat through the slices.
CLOCK_DIR  = $(OWN_DIR)/clock_tree
CLOCK_RUNS = slice_SS slice_FF top_SS top_FF flat_SS flat_FF
CLOCK_SLICE_SPEF_SS ?= $(SLICE_VIEWS)/dbu_slice_SS.spef
CLOCK_SLICE_SPEF_FF ?= $(SLICE_VIEWS)/dbu_slice_FF.spef

# $(1) level, $(2) SS or FF, $(3) folder, further inputs in the environment
define clock_session
	CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_REPORT=$(3)/$(1)_$(2).rpt \
	    $(CHECK_EXE) $(CURDIR)/scripts/clock_tree.tcl > $(3)/$(1)_$(2).log 2>&1 \
	    || { tail -n 5 $(3)/$(1)_$(2).log; echo "clock-tree: $(1) $(2) did not run"; exit 1; }
endef

# $(1) SS or FF
define clock_levels
	CLOCK_SDC=$(CURDIR)/constraints/dbu_slice.sdc CLOCK_LIBS="$(call slice_libs,$(1))" \
	CLOCK_DB=$(SLICE_FINAL)/dbu_slice.odb CLOCK_SPEF=$(SLICE_VIEWS)/dbu_slice_$(1).spef \
	    $(call clock_session,slice,$(1),$(CLOCK_DIR))
	CLOCK_SDC=$(CURDIR)/constraints/dbu_top.sdc CLOCK_LIBS="$(call top_libs,$(1)) $(SLICE_VIEWS)/dbu_slice_$(1).lib" \
	CLOCK_LEFS="$(PLATFORM_LEFS) $(SLICE_VIEWS)/dbu_slice.lef" \
	CLOCK_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v CLOCK_TOP_SPEF=$(TOP_FINAL)/dbu_top.spef \
	    $(call clock_session,top,$(1),$(CLOCK_DIR))
	CLOCK_SDC=$(CURDIR)/constraints/dbu_top.sdc CLOCK_LIBS="$(call top_libs,$(1))" CLOCK_LEFS="$(FLAT_LEFS)" \
	CLOCK_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v CLOCK_TOP_SPEF=$(TOP_FINAL)/dbu_top.spef \
	CLOCK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) CLOCK_SLICE_SPEF=$(CLOCK_SLICE_SPEF_$(1)) \
	    $(call clock_session,flat,$(1),$(CLOCK_DIR))
endef

.PHONY: clock-tree clock-tree-selftest
clock-tree:
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(call clock_levels,SS)
	$(call clock_levels,FF)
	set -o pipefail; tclsh scripts/clock_summary.tcl $(CLOCK_DIR) $(CLOCK_RUNS) | tee $(CLOCK_DIR)/summary.rpt

# The flat session must stop on a missing slice SPEF, and the summary must
# fail on a run without sinks.
clock-tree-selftest:
	rm -rf $(CLOCK_DIR)_selftest && mkdir -p $(CLOCK_DIR)_selftest
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree \
	    CLOCK_DIR=$(CLOCK_DIR)_selftest CLOCK_SLICE_SPEF_SS=$(CLOCK_DIR)_selftest/missing.spef \
	    > $(CLOCK_DIR)_selftest.log 2>&1
	grep -q 'missing or empty input .*missing.spef' $(CLOCK_DIR)_selftest/flat_SS.log
	test ! -e $(CLOCK_DIR)_selftest/flat_SS.summary
	printf 'spine_flip_flops 0 0.0 0.0 0.0 0.0\n' > $(CLOCK_DIR)_selftest/empty.summary
	! tclsh scripts/clock_summary.tcl $(CLOCK_DIR)_selftest empty > $(CLOCK_DIR)_selftest/empty.log
	grep -q 'FAIL empty spine_flip_flops: 0 sinks' $(CLOCK_DIR)_selftest/empty.log
	@echo "clock-tree-selftest: the check failed on both bad inputs"

# The slices' mean register arrival at SS lies within 10 ps of the
# spine's in flat timing, as the plan balances it (Design Review Record,
# finding P2). Release 1.4's layouts had the slices 16.7 and 14.5 ps ahead,
# which only a reading of the figures showed.
OFFSET_LIMIT = 10.0

.PHONY: offset-bar offset-bar-selftest
offset-bar:
	tclsh scripts/offset_bar.tcl $(CLOCK_DIR)/summary.rpt $(OFFSET_LIMIT)

# The check must fail where the slices' mean lies 16.7 ps before the
# spine's, as in release 1.4, and on a summary without the flat rows.
offset-bar-selftest:
	rm -rf $(CLOCK_DIR)_offset && mkdir -p $(CLOCK_DIR)_offset
	awk 'NR == FNR { if ($$1 == "flat_SS" && $$2 == "spine_flip_flops") s = $$5; next } \
	     $$1 == "flat_SS" && $$2 == "slice_sinks" { $$5 = sprintf("%.1f", s - 16.7) } { print }' \
	    $(CLOCK_DIR)/summary.rpt $(CLOCK_DIR)/summary.rpt > $(CLOCK_DIR)_offset/ahead.rpt
	! tclsh scripts/offset_bar.tcl $(CLOCK_DIR)_offset/ahead.rpt $(OFFSET_LIMIT) > $(CLOCK_DIR)_offset/ahead.log
	grep -q 'FAIL offset -16.7 ps' $(CLOCK_DIR)_offset/ahead.log
	grep -v '^flat_SS' $(CLOCK_DIR)/summary.rpt > $(CLOCK_DIR)_offset/no_flat.rpt
	! tclsh scripts/offset_bar.tcl $(CLOCK_DIR)_offset/no_flat.rpt $(OFFSET_LIMIT) > $(CLOCK_DIR)_offset/no_flat.log
	grep -q 'FAIL no flat_SS' $(CLOCK_DIR)_offset/no_flat.log
	@echo "offset-bar-selftest: the check failed on slices 16.7 ps ahead and on a summary without the flat rows"

# Clock gates of each level, the share of flip-flops behind them and the
# clock arrival at SS of gated and ungated flip-flops. The slice is read
# from its final database, the top from its exported netlist, each with
# the flow's extracted wires. GATING_SLICE_SPEF=placement times an
# unrouted slice stage on estimated wires.
GATING_DIR          = $(OWN_DIR)/clock_gating
GATING_LEVELS      ?= slice top
GATING_SLICE_DB    ?= $(SLICE_FINAL)/dbu_slice.odb
GATING_SLICE_SPEF  ?= $(SLICE_VIEWS)/dbu_slice_SS.spef
GATING_TOP_NETLIST ?= $(TOP_FINAL)/dbu_top.v
GATING_TOP_SPEF    ?= $(TOP_FINAL)/dbu_top.spef
GATING_SLICE_VIEWS ?= $(SLICE_VIEWS)

# $(1) level, $(2) report, further inputs in the environment
define gating_session
	GATING_LEVEL=$(1) GATING_GRADE=$(GRADE) GATING_REPORT=$(2) \
	    $(CHECK_EXE) $(CURDIR)/scripts/clock_gating.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -n 5 $(basename $(2)).log; echo "clock-gating: $(1) did not run"; exit 1; }
endef

define gating_slice
	GATING_SDC=$(CURDIR)/constraints/dbu_slice.sdc GATING_LIBS="$(call slice_libs,SS)" \
	GATING_DB=$(GATING_SLICE_DB) GATING_SPEF=$(GATING_SLICE_SPEF) \
	GATING_RC=$(FLOW_SCRIPTS)/slice_rc.tcl PLATFORM_DIR=$(SLICE_PLATFORM) \
	    $(call gating_session,slice,$(1))
endef

define gating_top
	GATING_SDC=$(CURDIR)/constraints/dbu_top.sdc \
	GATING_LIBS="$(call top_libs,SS) $(GATING_SLICE_VIEWS)/dbu_slice_SS.lib" \
	GATING_LEFS="$(PLATFORM_LEFS) $(GATING_SLICE_VIEWS)/dbu_slice.lef" \
	GATING_NETLIST=$(GATING_TOP_NETLIST) GATING_SPEF=$(GATING_TOP_SPEF) \
	    $(call gating_session,top,$(1))
endef

.PHONY: clock-gating clock-gating-selftest
clock-gating:
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	$(if $(filter slice,$(GATING_LEVELS)),$(call gating_slice,$(GATING_DIR)/slice.rpt))
	$(if $(filter top,$(GATING_LEVELS)),$(call gating_top,$(GATING_DIR)/top.rpt))
	for level in $(GATING_LEVELS); do \
	    echo "== $$level"; cat $(GATING_DIR)/$$level.rpt; \
	done > $(GATING_DIR)/clock_gating.rpt
	@cat $(GATING_DIR)/clock_gating.rpt
	@echo "clock-gating: $(GATING_DIR)/clock_gating.rpt, figures only"

# The script must stop on a missing SPEF and on a top netlist in which one
# flip-flop's clock pin is left open, and write no report for either.
GATING_TEST = $(GATING_DIR)_selftest

clock-gating-selftest:
	rm -rf $(GATING_TEST) && mkdir -p $(GATING_TEST)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-gating \
	    GATING_DIR=$(GATING_TEST)/missing GATING_LEVELS=top GATING_TOP_SPEF=$(GATING_TEST)/missing.spef \
	    > $(GATING_TEST)/missing.log 2>&1
	grep -q 'missing or empty input .*missing.spef' $(GATING_TEST)/missing/top.log
	awk '!done && /^ *(SDFH|DFFH)[^ ]* / {open = 1} open && sub(/[.]CLK[(][^)]*[)],?/, "") {open = 0; done = 1} {print}' \
	    $(GATING_TOP_NETLIST) > $(GATING_TEST)/open_clock.v
	test $$(grep -c '[.]CLK(' $(GATING_TEST)/open_clock.v) -eq $$(( $$(grep -c '[.]CLK(' $(GATING_TOP_NETLIST)) - 1 ))
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-gating \
	    GATING_DIR=$(GATING_TEST)/open_clock GATING_LEVELS=top GATING_TOP_NETLIST=$(GATING_TEST)/open_clock.v \
	    > $(GATING_TEST)/open_clock.log 2>&1
	grep -q 'is not connected' $(GATING_TEST)/open_clock/top.log
	test ! -e $(GATING_TEST)/missing/top.rpt && test ! -e $(GATING_TEST)/open_clock/top.rpt
	@echo "clock-gating-selftest: the script failed on both bad inputs"

# Sources of every clock gate's enable, in each level's netlist as handed
# off: registers and ties only, never an input pin of the level, an SRAM
# output or a hardened block's output (plan, power section).
GATE_ENABLES_DIR          = $(OWN_DIR)/gate_enables
GATE_ENABLES_SLICE_NETLIST ?= $(SLICE_VIEWS)/dbu_slice.v
GATE_ENABLES_TOP_NETLIST   ?= $(TOP_VIEWS)/dbu_top.v

# $(1) netlist, $(2) top module, $(3) Liberty files, $(4) report
define gate_enables
	GE_NETLIST=$(1) GE_TOP=$(2) GE_LIBS="$(3)" GE_REPORT=$(4) \
	    $(CHECK_EXE) $(CURDIR)/scripts/gate_enables.tcl > $(basename $(4)).log 2>&1 \
	    || { tail -n 3 $(basename $(4)).log; exit 1; }
	tail -n 1 $(4)
endef

.PHONY: gate-enables gate-enables-selftest
# The netlists are prerequisites: in a release run the own checks come
# before the top's views would otherwise be written.
gate-enables: $(GATE_ENABLES_SLICE_NETLIST) $(GATE_ENABLES_TOP_NETLIST)
	rm -rf $(GATE_ENABLES_DIR) && mkdir -p $(GATE_ENABLES_DIR)
	$(call gate_enables,$(GATE_ENABLES_SLICE_NETLIST),dbu_slice,$(call slice_libs,SS),$(GATE_ENABLES_DIR)/slice.rpt)
	$(call gate_enables,$(GATE_ENABLES_TOP_NETLIST),dbu_top,$(call top_libs,SS) $(SLICE_VIEWS)/dbu_slice_SS.lib,$(GATE_ENABLES_DIR)/top.rpt)

# The check must fail on a slice netlist in which one gate's enable is an
# input pin, on one in which it is an SRAM's read data, and on a missing
# netlist.
GATE_ENABLES_TEST = $(GATE_ENABLES_DIR)_selftest

gate-enables-selftest:
	rm -rf $(GATE_ENABLES_TEST) && mkdir -p $(GATE_ENABLES_TEST)
	perl -pe 'if (!$$done && /^ *ICG/ && s/[.]ENA[(][^)]*[)]/.ENA(req0_valid)/) { $$done = 1 }' \
	    $(GATE_ENABLES_SLICE_NETLIST) > $(GATE_ENABLES_TEST)/input.v
	sram=$$(sed -n 's/^ *fakeram[^ ]* .*[.]rd_out[(][{]\([^,]*\),.*/\1/p' $(GATE_ENABLES_SLICE_NETLIST) | head -n 1); \
	test -n "$$sram" && \
	perl -pe 'if (!$$done && /^ *ICG/ && s/[.]ENA[(][^)]*[)]/.ENA('"$$sram"')/) { $$done = 1 }' \
	    $(GATE_ENABLES_SLICE_NETLIST) > $(GATE_ENABLES_TEST)/sram.v
	for bad in input sram; do \
	    test $$(cmp -l $(GATE_ENABLES_SLICE_NETLIST) $(GATE_ENABLES_TEST)/$$bad.v | wc -l) -gt 0 || exit 1; \
	    ! GE_NETLIST=$(GATE_ENABLES_TEST)/$$bad.v GE_TOP=dbu_slice GE_LIBS="$(call slice_libs,SS)" \
	      GE_REPORT=$(GATE_ENABLES_TEST)/$$bad.rpt $(CHECK_EXE) $(CURDIR)/scripts/gate_enables.tcl \
	      > $(GATE_ENABLES_TEST)/$$bad.log 2>&1 || exit 1; \
	    test $$(grep -c '^FAIL ' $(GATE_ENABLES_TEST)/$$bad.rpt) -eq 2 || exit 1; \
	done
	grep -q '^FAIL .*: input req0_valid$$' $(GATE_ENABLES_TEST)/input.rpt
	grep -q '^FAIL .*: sram .*(fakeram' $(GATE_ENABLES_TEST)/sram.rpt
	! GE_NETLIST=$(GATE_ENABLES_TEST)/missing.v GE_TOP=dbu_slice GE_LIBS="$(call slice_libs,SS)" \
	  GE_REPORT=$(GATE_ENABLES_TEST)/missing.rpt $(CHECK_EXE) $(CURDIR)/scripts/gate_enables.tcl \
	  > $(GATE_ENABLES_TEST)/missing.log 2>&1
	grep -q 'missing or empty input .*missing.v' $(GATE_ENABLES_TEST)/missing.log
	test ! -e $(GATE_ENABLES_TEST)/missing.rpt
	@echo "gate-enables-selftest: the check failed on an enable from an input pin, on one from an SRAM and on a missing netlist"

# Each grade's layout SDC types the slice's clock tree at SS, from the
# budget file that both SDCs source. It must lie within 5 ps of the tree measured on the final layouts: the late
# arrival at the slice's reference register, flat, less the late arrival
# at the slice's clk pin with its timing view, both with the SDC's derates.
TREE_DIR     = $(OWN_DIR)/slice_tree
TREE_SDC    ?= constraints/slice_budgets.tcl
TREE_MARGIN  = 5.0

define tree_session
	TREE_LEVEL=$(1) TREE_REPORT=$(TREE_DIR)/$(1)_SS.rpt TREE_SDC=$(CURDIR)/constraints/dbu_top.sdc \
	TREE_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v TREE_TOP_SPEF=$(TOP_FINAL)/dbu_top.spef \
	    $(CHECK_EXE) $(CURDIR)/scripts/slice_tree.tcl > $(TREE_DIR)/$(1)_SS.log 2>&1 \
	    || { tail -n 5 $(TREE_DIR)/$(1)_SS.log; echo "slice-tree-estimate: $(1) session did not run"; exit 1; }
endef

.PHONY: slice-tree-estimate slice-tree-estimate-selftest slice-tree-sessions
slice-tree-sessions:
	rm -rf $(TREE_DIR) && mkdir -p $(TREE_DIR)
	TREE_LIBS="$(call top_libs,SS) $(SLICE_VIEWS)/dbu_slice_SS.lib" TREE_LEFS="$(PLATFORM_LEFS) $(SLICE_VIEWS)/dbu_slice.lef" \
	    $(call tree_session,top)
	TREE_LIBS="$(call top_libs,SS)" TREE_LEFS="$(FLAT_LEFS)" TREE_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	TREE_SLICE_SPEF=$(SLICE_VIEWS)/dbu_slice_SS.spef TREE_VIEW_SDC=$(SLICE_VIEWS)/dbu_slice.sdc \
	    $(call tree_session,flat)

slice-tree-estimate: slice-tree-sessions
	set -o pipefail; tclsh scripts/slice_tree_check.tcl $(TREE_SDC) $(TREE_DIR)/top_SS.rpt $(TREE_DIR)/flat_SS.rpt $(TREE_MARGIN) \
	    | tee $(TREE_DIR)/check.rpt

# The check must pass on an SDC copy that holds the measured tree, and
# fail when that figure or the reference's arrival is 10 ps off, and on a
# missing report. The real SDC can fail on its own, so the bad inputs are
# made from the measurement.
TREE_TEST = $(TREE_DIR)/selftest

slice-tree-estimate-selftest:
	test -s $(TREE_DIR)/top_SS.rpt && test -s $(TREE_DIR)/flat_SS.rpt \
	    || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-tree-sessions
	rm -rf $(TREE_TEST) && mkdir -p $(TREE_TEST)
	tclsh scripts/slice_tree_check.tcl $(TREE_SDC) $(TREE_DIR)/top_SS.rpt $(TREE_DIR)/flat_SS.rpt $(TREE_MARGIN) \
	    > $(TREE_TEST)/measure.rpt || true
	measured=$$(awk '$$1 == "measured_tree" {print $$2}' $(TREE_TEST)/measure.rpt); \
	test -n "$$measured" || { echo "slice-tree-estimate-selftest: no measured tree"; exit 1; }; \
	for shift in 0 10 -10; do \
	    figure=$$(awk -v m=$$measured -v s=$$shift 'BEGIN {printf "%.1f", m + s}'); \
	    sed -E "s/^(\s*set slice_tree_$(GRADE)\s+)[0-9.]+/\1$$figure/" $(TREE_SDC) > $(TREE_TEST)/tree_$$shift.sdc; \
	    grep -q "set slice_tree_$(GRADE) $$figure" $(TREE_TEST)/tree_$$shift.sdc || exit 1; \
	done
	tclsh scripts/slice_tree_check.tcl $(TREE_TEST)/tree_0.sdc $(TREE_DIR)/top_SS.rpt $(TREE_DIR)/flat_SS.rpt $(TREE_MARGIN) \
	    > $(TREE_TEST)/good.rpt
	! tclsh scripts/slice_tree_check.tcl $(TREE_TEST)/tree_10.sdc $(TREE_DIR)/top_SS.rpt $(TREE_DIR)/flat_SS.rpt $(TREE_MARGIN) \
	    > $(TREE_TEST)/high.rpt
	! tclsh scripts/slice_tree_check.tcl $(TREE_TEST)/tree_-10.sdc $(TREE_DIR)/top_SS.rpt $(TREE_DIR)/flat_SS.rpt $(TREE_MARGIN) \
	    > $(TREE_TEST)/low.rpt
	awk '$$1 == "reference" && $$2 == "u_slice2" {$$4 = sprintf("%.2f", $$4 + 10)} {print}' $(TREE_DIR)/flat_SS.rpt > $(TREE_TEST)/shifted.rpt
	! cmp -s $(TREE_DIR)/flat_SS.rpt $(TREE_TEST)/shifted.rpt
	! tclsh scripts/slice_tree_check.tcl $(TREE_TEST)/tree_0.sdc $(TREE_DIR)/top_SS.rpt $(TREE_TEST)/shifted.rpt $(TREE_MARGIN) \
	    > $(TREE_TEST)/shifted_check.rpt
	! tclsh scripts/slice_tree_check.tcl $(TREE_TEST)/tree_0.sdc $(TREE_DIR)/top_SS.rpt $(TREE_TEST)/missing.rpt $(TREE_MARGIN) \
	    > $(TREE_TEST)/missing_check.rpt 2>&1
	grep -q 'FAIL' $(TREE_TEST)/high.rpt && grep -q 'FAIL' $(TREE_TEST)/low.rpt && grep -q 'FAIL u_slice2' $(TREE_TEST)/shifted_check.rpt
	@echo "slice-tree-estimate-selftest: the check passed on the measured figure and failed on all four bad inputs"

# SLVT share of the final netlists, against the sign-off's limit at each
# level, and of the whole unit (the top and four slices) against the
# release's bar of the grade: 11.8% at 1.125 GHz and 17.0% at 1.2 GHz
# (Implementation Plan, section 8). The layouts of run 057 came to 11.9%
# at 1.125 GHz before the slice ECO's recovery, which only a reading by
# eye had found.
SLVT_UNIT_BAR = $(if $(filter 1200,$(GRADE)),17.0,11.8)
VT_UNIT_NETLISTS = $(TOP_FINAL)/dbu_top.v $(foreach n,1 2 3 4,$(SLICE_FINAL)/dbu_slice.v)

.PHONY: vt-share-final vt-share-bar-selftest
vt-share-final:
	mkdir -p $(OWN_DIR)
	set -o pipefail; $(MAKE) --no-print-directory vt-share VT_SLICE_NETLIST=$(SLICE_FINAL)/dbu_slice.v \
	    VT_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v | tee $(OWN_DIR)/vt_share.rpt
	set -o pipefail; tclsh scripts/vt_share.tcl $(SLVT_UNIT_BAR) $(VT_UNIT_NETLISTS) | tee -a $(OWN_DIR)/vt_share.rpt

# The unit check must fail where a tenth of the slice's RVT cells, every
# tenth line that names one, are made SLVT, which lifts the unit's share
# by 4 to 5 points.
vt-share-bar-selftest:
	mkdir -p $(BUILD)/selftest
	awk '/_ASAP7_75t_R / && ++n % 10 == 0 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
	    $(SLICE_FINAL)/dbu_slice.v > $(BUILD)/selftest/tenth_slvt.v
	! tclsh scripts/vt_share.tcl $(SLVT_UNIT_BAR) $(TOP_FINAL)/dbu_top.v \
	    $(foreach n,1 2 3 4,$(BUILD)/selftest/tenth_slvt.v)
	@echo "vt-share-bar-selftest: the unit check failed on the slice with a tenth of its RVT cells at SLVT"

# Four-state check of the final netlists. The synthesis netlist's
# self-test cuts an input pin that the port buffer of the final netlist
# does not have, so the final netlist gets a cut of its own.
XCHECK_FINAL_DIR = $(OWN_DIR)/xcheck

.PHONY: xcheck-final xcheck-final-selftest
xcheck-final:
	mkdir -p $(XCHECK_FINAL_DIR)
	set -o pipefail; $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_FINAL_DIR) \
	    XCHECK_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v XCHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    | tee $(XCHECK_FINAL_DIR)/xcheck.rpt
	@printf '%-6s %s\n' top $(TOP_FINAL)/dbu_top.v slice $(SLICE_FINAL_NETLIST) | tee -a $(XCHECK_FINAL_DIR)/xcheck.rpt
	@grep -E '^XCHECK' $(XCHECK_FINAL_DIR)/xcheck.log | tail -n 5

xcheck-final-selftest:
	mkdir -p $(XCHECK_FINAL_DIR)/selftest
	tclsh scripts/cut_driver.tcl $(TOP_FINAL)/dbu_top.v $(XCHECK_FINAL_DIR)/selftest/cut.v snp_ready
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_FINAL_DIR)/selftest \
	    XCHECK_TOP_NETLIST=$(XCHECK_FINAL_DIR)/selftest/cut.v XCHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    > $(XCHECK_FINAL_DIR)/selftest.log 2>&1
	grep -q '^XCHECK FAIL' $(XCHECK_FINAL_DIR)/selftest/xcheck.log
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_FINAL_DIR)/selftest \
	    XCHECK_TOP_NETLIST=$(XCHECK_FINAL_DIR)/selftest/missing.v XCHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    > $(XCHECK_FINAL_DIR)/selftest_missing.log 2>&1
	grep -q 'netlist missing' $(XCHECK_FINAL_DIR)/selftest_missing.log
	@echo "xcheck-final-selftest: the check failed on both bad inputs"

# Floorplan check of both final layouts, and of the placed slice, on which
# the plan's starting utilization is judged. The final slice reports its
# routed utilization without a bound. Every layout is checked before the
# target fails.
.PHONY: check-floorplan-final
check-floorplan-final: $(SLICE_RESULTS)/3_3_place_gp.def
	mkdir -p $(OWN_DIR)
	@status=0; \
	CHECK_LEVEL=dbu_slice CHECK_DEF=$(SLICE_RESULTS)/3_3_place_gp.def CHECK_CONFIG=$(CURDIR)/flow/dbu_slice/config.mk \
	CHECK_LEFS="$(PLATFORM_LEFS) $(SLICE_SRAM_LEF)" \
	    $(FLOORPLAN_CHECK) > $(OWN_DIR)/floorplan_dbu_slice_placed.log 2>&1 || status=1; \
	CHECK_LEVEL=dbu_slice CHECK_DEF=$(SLICE_FINAL)/dbu_slice.def CHECK_CONFIG=$(CURDIR)/flow/dbu_slice/config.mk \
	CHECK_LEFS="$(PLATFORM_LEFS) $(SLICE_SRAM_LEF)" CHECK_ROUTED=1 \
	    $(FLOORPLAN_CHECK) > $(OWN_DIR)/floorplan_dbu_slice.log 2>&1 || status=1; \
	CHECK_LEVEL=dbu_top CHECK_DEF=$(TOP_FINAL)/dbu_top.def CHECK_CONFIG=$(CURDIR)/flow/dbu_top/config.mk \
	CHECK_LEFS="$(PLATFORM_LEFS) $(SLICE_VIEWS)/dbu_slice.lef" CHECK_ROUTED=1 \
	    $(FLOORPLAN_CHECK) > $(OWN_DIR)/floorplan_dbu_top.log 2>&1 || status=1; \
	for level in dbu_slice_placed dbu_slice dbu_top; do \
	    grep -E '^(PASS|FAIL|INFO) |^[0-9]+ passed' $(OWN_DIR)/floorplan_$$level.log > $(OWN_DIR)/floorplan_$$level.rpt; \
	    echo "$$level"; cat $(OWN_DIR)/floorplan_$$level.rpt; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-final: FAIL"; exit 1; fi; \
	echo "check-floorplan-final: PASS, both levels"

# The floorplan check's self-test spoils the placed slice, which the final
# build leaves as a database only.
check-floorplan-selftest: $(SLICE_RESULTS)/3_3_place_gp.def

# Every own check and self-test, each run even after a failure. A failed
# check with a row of its name in signoff/pending is open, as the sign-off
# treats its own pending rows, and fails nothing. The SLVT
# share and its self-test read the final netlists.
OWN_CHECKS = flat-timing flat-timing-selftest scan-sim scan-sim-selftest \
             vt-share-final vt-share-selftest vt-share-bar-selftest utilization utilization-selftest \
             clock-tree offset-bar offset-bar-selftest clock-tree-selftest clock-gating clock-gating-selftest \
             gate-enables gate-enables-selftest \
             xcheck-final xcheck-final-selftest \
             check-floorplan-final check-floorplan-selftest flat-budgets-selftest \
             mutant-equiv mutant-equiv-selftest mutant-proofs mutant-proofs-selftest \
             slice-tree-estimate slice-tree-estimate-selftest top-equiv top-equiv-selftest \
             power-checks power-checks-selftest \
             fabric-reset fabric-reset-selftest power-up power-up-selftest

.PHONY: own-checks
own-checks:
	rm -f $(OWN_DIR)/failed $(OWN_DIR)/results.new
	@mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/open
	@for target in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	        VT_SLICE_NETLIST=$(SLICE_FINAL)/dbu_slice.v VT_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v; then \
	        echo "$$target PASS" >> $(OWN_DIR)/results.new; \
	    elif awk -v key=$$target '$$1 == key { found = 1 } END { exit !found }' signoff/pending; then \
	        echo "$$target OPEN" >> $(OWN_DIR)/results.new; echo $$target >> $(OWN_DIR)/open; \
	    else \
	        echo "$$target FAIL" >> $(OWN_DIR)/results.new; echo $$target >> $(OWN_DIR)/failed; \
	    fi; \
	done; \
	mv $(OWN_DIR)/results.new $(OWN_DIR)/results.txt; cat $(OWN_DIR)/results.txt; \
	test ! -e $(OWN_DIR)/failed || { echo "own-checks: FAIL $$(tr '\n' ' ' < $(OWN_DIR)/failed)"; exit 1; }; \
	test ! -e $(OWN_DIR)/open || { echo "own-checks: OPEN $$(tr '\n' ' ' < $(OWN_DIR)/open)(listed in signoff/pending)"; exit 0; }; \
	echo "own-checks: PASS, $(words $(OWN_CHECKS)) targets"

# ------------------------------------------------------------------------------
# Tables of the documents
# ------------------------------------------------------------------------------

# The pin table of the integration notes, from the routed top, and the
# spine's cells by unit in the plan, from the synthesized top. Each script
# must fail on bad inputs.
DOC_TABLES = $(BUILD)/doc_tables

.PHONY: doc-tables doc-tables-selftest layout-image
doc-tables:
	mkdir -p $(DOC_TABLES)
	python3 scripts/def_pins.py $(TOP_FINAL)/dbu_top.def > $(DOC_TABLES)/pins.rst
	python3 scripts/spine_cells.py $(TOP_NETLIST) --lib $(call top_cell_libs,SS) > $(DOC_TABLES)/spine_cells.rst
	@echo "doc-tables: $(DOC_TABLES)/pins.rst $(DOC_TABLES)/spine_cells.rst"

doc-tables-selftest:
	SELFTEST_DIR=$(BUILD)/selftest/def_pins bash scripts/def_pins_selftest.sh $(TOP_FINAL)/dbu_top.def
	SELFTEST_DIR=$(BUILD)/selftest/spine_cells bash scripts/spine_cells_selftest.sh $(TOP_NETLIST) $(call top_cell_libs,SS)

# The README's picture: the merged top GDS, with the SRAMs' outlines drawn
PYTHON_EXE ?= python3
IMAGE_SUFFIX = $(if $(filter 1200,$(GRADE)),_1200)
LAYOUT_IMAGE = doc/images/dbu_top_layout$(IMAGE_SUFFIX).png

layout-image:
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_image.py $(TOP_FINAL)/dbu_top.gds \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LAYOUT_IMAGE) 480

# ------------------------------------------------------------------------------
# Whole sign-off of both levels, from the committed files
# ------------------------------------------------------------------------------

# The release run of the grade: the slice's whole sign-off, the top's
# layout, the own checks, the top's whole sign-off and the hand-off. The
# own checks run between the two levels' runs. A failed own check does not
# hold back the top's run or the hand-off, but fails the target at its end.
# Logic power needs both levels' power, so it is checked once the top is
# signed off, against 15% below release 1.3's figure.
signoff: slice-final slice-views slice-mode-views
	$(SIGNOFF) run signoff/dbu_slice.toml $(SIGNOFF_GRADE) -j $(SLICE_SIGNOFF_JOBS) --release --out $(BUILD)/signoff/slice-full
	$(MAKE) --no-print-directory top-final
	rm -f $(OWN_DIR)/failed $(OWN_DIR)/results.txt
	$(MAKE) --no-print-directory own-checks || { mkdir -p $(OWN_DIR); echo own-checks >> $(OWN_DIR)/failed; }
	$(SIGNOFF) run signoff/dbu_top.toml $(SIGNOFF_GRADE) -j $(TOP_SIGNOFF_JOBS) --release --out $(BUILD)/signoff/top-full
	mkdir -p $(OWN_DIR) && touch $(OWN_DIR)/results.txt
	$(MAKE) --no-print-directory power-breakdown logic-power power-breakdown-selftest \
	    && echo "logic-power PASS" >> $(OWN_DIR)/results.txt \
	    || { echo "logic-power FAIL" >> $(OWN_DIR)/results.txt; echo logic-power >> $(OWN_DIR)/failed; }
	$(MAKE) --no-print-directory ir-bar ir-bar-selftest \
	    && echo "ir-bar PASS" >> $(OWN_DIR)/results.txt \
	    || { echo "ir-bar FAIL" >> $(OWN_DIR)/results.txt; echo ir-bar >> $(OWN_DIR)/failed; }
	$(MAKE) --no-print-directory handoff handoff-selftest
	@test -s $(OWN_DIR)/results.txt && test ! -e $(OWN_DIR)/failed \
	    || { echo "signoff: own checks failed: $$(tr '\n' ' ' < $(OWN_DIR)/failed)"; exit 1; }
	@test ! -e $(OWN_DIR)/open || echo "signoff: own checks open: $$(tr '\n' ' ' < $(OWN_DIR)/open)"

# The sign-off compares a release run's figures with runs/signoff.csv and
# refuses to rewrite that record in the same run, so the record is written
# by whole runs of their own, in the folders that the top's levels check
# reads. Commit the file before the release run.
.PHONY: signoff-record
signoff-record: slice-final slice-views
	$(SIGNOFF) run signoff/dbu_slice.toml $(SIGNOFF_GRADE) -j $(SLICE_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/slice-full
	$(MAKE) --no-print-directory top-final
	$(SIGNOFF) run signoff/dbu_top.toml $(SIGNOFF_GRADE) -j $(TOP_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/top-full
