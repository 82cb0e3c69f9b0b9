# ==============================================================================
# Makefile : build, check and sign off the doorbell unit
# ==============================================================================

SHELL := /bin/bash
BUILD ?= build
JOBS  ?= 4
FUNCTION_JOBS ?= 10

include tools/tools.mk
include flow/flow.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include flow/budget.mk

.PHONY: all ci signoff clean-signoff
all: slice-place top-place

# ------------------------------------------------------------------------------
# Sign-off command, function groups
# ------------------------------------------------------------------------------

SIGNOFF       ?= signoff
FUNCTION_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: function-top function-slice early-slice early-top
function-top:
	$(SIGNOFF) run signoff/dbu_top.toml -j $(FUNCTION_JOBS) --only $(FUNCTION_ONLY) --out $(BUILD)/signoff/function-top

# The slice is tested where it stands, by the top's bench, whose mutants
# already cover the slice's modules.
function-slice:
	$(SIGNOFF) run signoff/dbu_slice.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/function-slice

# Constraints and taps on the placed slice and on the synthesized top
early-slice: slice-gp
	$(SIGNOFF) run signoff/dbu_slice.toml -j $(JOBS) --early $(SLICE_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff/early-slice

early-top: synth-top
	$(SIGNOFF) run signoff/dbu_top.toml -j $(JOBS) --early $(TOP_NETLIST) --out $(BUILD)/signoff/early-top

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Two lanes side by side: the bench and its mutants, then the layout of the
# slice through global placement with everything that reads it.
CI_STEPS ?= function-top function-slice :: \
            synth-slice synth-top slice-gp equiv-placed early-slice early-top \
            check-floorplan-slice check-floorplan-selftest vt-share vt-share-selftest \
            xcheck xcheck-selftest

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
# Whole sign-off of both levels, from the committed files
# ------------------------------------------------------------------------------

SLICE_SIGNOFF_JOBS ?= 5

signoff: slice-final slice-views
	$(SIGNOFF) run signoff/dbu_slice.toml -j $(SLICE_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/slice-full
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory flat-timing flat-timing-selftest scan-sim scan-sim-selftest
	$(MAKE) --no-print-directory vt-share VT_SLICE_NETLIST=$(SLICE_FINAL)/dbu_slice.v VT_TOP_NETLIST=$(TOP_FINAL)/dbu_top.v
	$(SIGNOFF) run signoff/dbu_top.toml -j $(TOP_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/top-full
