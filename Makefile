# ==============================================================================
# Makefile : build, check and sign off the doorbell unit
# ==============================================================================

SHELL := /bin/bash
BUILD ?= build
JOBS  ?= 4
FUNCTION_JOBS ?= 10

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

.PHONY: all ci signoff clean-signoff
all: slice-place top-place

# ------------------------------------------------------------------------------
# Sign-off command, function groups
# ------------------------------------------------------------------------------

SIGNOFF       ?= signoff
FUNCTION_ONLY ?= lock,design,bench,mutants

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
            check-floorplan-slice check-floorplan-selftest

.PHONY: equiv-placed
equiv-placed: slice-gp
	$(MAKE) --no-print-directory equiv-slice EQ_NETLIST=$(SLICE_RESULTS)/3_3_place_gp.v

ci:
	scripts/run_steps.sh $(CI_STEPS)
