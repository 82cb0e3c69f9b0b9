# ============================================================================
# flow.mk : floorplan and placement of the slice and the top
# ============================================================================

# The place-and-route executable comes from the tools include as
# PLACE_ROUTE_EXE. OPENROAD_EXE of the stock flow is set to it.

FLOW_CORES     ?= 8
FLOW_SCRIPTS    = $(CURDIR)/flow/scripts

# The platform's list with SDFH taken out, so that repair may size the scan
# flip-flops, and with DFFHQx4, which has no scan twin. It is given on the
# command line because the platform overwrites the variable.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

PLATFORM_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

SLICE_NETLIST  ?= $(BUILD)/dbu_slice/synth/dbu_slice.v
TOP_NETLIST    ?= $(BUILD)/dbu_top/synth/dbu_top.v

SLICE_WORK      = $(BUILD_DIR)/dbu_slice/flow
SLICE_RESULTS   = $(SLICE_WORK)/results/asap7/dbu_slice/base
SLICE_REPORTS   = $(SLICE_WORK)/reports/asap7/dbu_slice/base
SLICE_ABSTRACT  = $(BUILD_DIR)/dbu_slice/abstract

# Slow-corner Liberty of every threshold voltage, and the SRAM's typical view
FLOW_LIBS       = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*) \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

TOP_WORK        = $(BUILD_DIR)/dbu_top/flow
TOP_RESULTS     = $(TOP_WORK)/results/asap7/dbu_top/base
TOP_REPORTS     = $(TOP_WORK)/reports/asap7/dbu_top/base

# ----------------------------------------------------------------------------
# Stock flow call
# ----------------------------------------------------------------------------

# The netlist and SDC are staged as the flow's synthesis results, and -o
# keeps make from running synthesis again. A new netlist clears every later
# stage, since -o also hides its date from them.
# $(1) level, $(2) results folder, $(3) targets
define run_flow
	@test -n "$(PLACE_ROUTE_EXE)" || { echo "flow.mk: PLACE_ROUTE_EXE is not set"; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(BUILD_DIR)/$(1)/flow \
	    DBU_BUILD=$(BUILD_DIR) \
	    OPENROAD_EXE=$(PLACE_ROUTE_EXE) \
	    NUM_CORES=$(FLOW_CORES) \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc \
	    $(3)
endef

# $(1) netlist, $(2) SDC, $(3) results folder
define stage_netlist
	@test -f $(1) || { echo "flow.mk: no netlist $(1)"; exit 1; }
	mkdir -p $(3)
	rm -f $(3)/1_* $(3)/2_* $(3)/3_* $(3)/*.def
	cp $(1) $(3)/1_2_yosys.v
	cp $(2) $(3)/1_2_yosys.sdc
endef

# Database of each stage as DEF and netlist, for the pictures, the checks
# and tools that cannot read the router's database
%.def: %.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_NETLIST=$(@:.def=.v) \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/write_def.tcl

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan
GP_STAGES        = $(FLOORPLAN_STAGES) 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
PLACE_STAGES     = $(GP_STAGES) 3_4_place_resized 3_place

# $(1) results folder, $(2) stages
define write_defs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(foreach stage,$(2),$(1)/$(stage).def)
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) constraints/dbu_slice.sdc constraints/slice_budgets.tcl
	$(call stage_netlist,$<,constraints/dbu_slice.sdc,$(SLICE_RESULTS))

.PHONY: slice-floorplan slice-gp slice-place slice-abstract
slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),floorplan)
	$(call write_defs,$(SLICE_RESULTS),$(FLOORPLAN_STAGES))

slice-gp: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),$(SLICE_RESULTS)/3_3_place_gp.odb)
	$(call write_defs,$(SLICE_RESULTS),$(GP_STAGES))

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),place)
	$(call write_defs,$(SLICE_RESULTS),$(PLACE_STAGES))

# Abstract for the top: LEF and a slow-corner Liberty view of the placed
# slice, written again only when the placed slice is newer
slice-abstract: slice-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SLICE_ABSTRACT)/dbu_slice.lef

$(SLICE_ABSTRACT)/dbu_slice.lib: $(SLICE_RESULTS)/3_place.odb constraints/dbu_slice.sdc constraints/slice_budgets.tcl
	mkdir -p $(SLICE_ABSTRACT)
	FLOW_DB=$< FLOW_SDC=$(CURDIR)/constraints/dbu_slice.sdc \
	FLOW_ABSTRACT=$(SLICE_ABSTRACT) FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_LIBS="$(FLOW_LIBS)" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/abstract.tcl

$(SLICE_ABSTRACT)/dbu_slice.lef: $(SLICE_ABSTRACT)/dbu_slice.lib

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) constraints/dbu_top.sdc constraints/slice_budgets.tcl \
                            $(SLICE_ABSTRACT)/dbu_slice.lef $(SLICE_ABSTRACT)/dbu_slice.lib
	$(call stage_netlist,$<,constraints/dbu_top.sdc,$(TOP_RESULTS))

.PHONY: top-floorplan top-gp top-place
top-floorplan: slice-abstract $(TOP_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_top,$(TOP_RESULTS),floorplan)
	$(call write_defs,$(TOP_RESULTS),$(FLOORPLAN_STAGES))

top-gp: slice-abstract $(TOP_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_top,$(TOP_RESULTS),$(TOP_RESULTS)/3_3_place_gp.odb)
	$(call write_defs,$(TOP_RESULTS),$(GP_STAGES))

top-place: slice-abstract $(TOP_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_top,$(TOP_RESULTS),place)
	$(call write_defs,$(TOP_RESULTS),$(PLACE_STAGES))

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

# $(1) level, $(2) results folder, $(3) extra Liberty, $(4) report
define report_place
	FLOW_DB=$(2)/3_place.odb FLOW_SDC=$(CURDIR)/constraints/$(1).sdc \
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLOW_LIBS="$(FLOW_LIBS) $(3)" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/report_place.tcl > $(4)
	grep -E '^(worst slack|tns|Design area)' $(4)
endef

.PHONY: slice-report top-report
slice-report: slice-place
	$(call report_place,dbu_slice,$(SLICE_RESULTS),,$(SLICE_REPORTS)/place_timing.rpt)

top-report: top-place
	$(call report_place,dbu_top,$(TOP_RESULTS),$(SLICE_ABSTRACT)/dbu_slice.lib,$(TOP_REPORTS)/place_timing.rpt)

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = $(PLACE_ROUTE_EXE) -exit -no_init -threads 1 $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-selftest
CHECK_STAGE ?= 3_3_place_gp

check-floorplan-slice:
	CHECK_LEVEL=dbu_slice CHECK_DEF=$(SLICE_RESULTS)/$(CHECK_STAGE).def \
	CHECK_CONFIG=$(CURDIR)/flow/dbu_slice/config.mk \
	CHECK_LEFS="$(PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	    $(FLOORPLAN_CHECK)

# The check must fail on a placement with a turned SRAM and on a missing
# layout, so this target passes only when both runs fail.
SELFTEST = $(BUILD_DIR)/dbu_slice/check

check-floorplan-selftest:
	mkdir -p $(SELFTEST)
	sed 's/\(u_bank0.u_sram_a.u_macro fakeram_256x128 .*\) FN ;/\1 N ;/' \
	    $(SLICE_RESULTS)/3_3_place_gp.def > $(SELFTEST)/turned_sram.def
	! grep -q 'u_bank0.u_sram_a.u_macro fakeram_256x128 .* FN ;' $(SELFTEST)/turned_sram.def
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-slice \
	    SLICE_RESULTS=$(SELFTEST) CHECK_STAGE=turned_sram > $(SELFTEST)/turned_sram.log 2>&1
	grep -q 'FAIL  sram_placement' $(SELFTEST)/turned_sram.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-slice \
	    SLICE_RESULTS=$(SELFTEST) CHECK_STAGE=missing > $(SELFTEST)/missing.log 2>&1
	grep -q 'FAIL  inputs' $(SELFTEST)/missing.log
	@echo "check-floorplan-selftest: the check failed on both bad inputs"

check-floorplan-top:
	CHECK_LEVEL=dbu_top CHECK_DEF=$(TOP_RESULTS)/$(CHECK_STAGE).def \
	CHECK_CONFIG=$(CURDIR)/flow/dbu_top/config.mk \
	CHECK_LEFS="$(PLATFORM_LEFS) $(SLICE_ABSTRACT)/dbu_slice.lef" \
	    $(FLOORPLAN_CHECK)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The pictures are drawn by OpenROAD itself from the DEF, with no display.
LAYOUT_VIEWER ?= openroad

# $(1) level, $(2) DEF, $(3) macro LEF, $(4) microns a pixel
define save_image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(2) IMAGE_LEFS="$(PLATFORM_LEFS) $(3)" \
	IMAGE_OUT=$(CURDIR)/doc/images/$(1)_placed$(IMAGE_SUFFIX).png IMAGE_RESOLUTION=$(4) \
	    $(LAYOUT_VIEWER) -exit -no_init $(FLOW_SCRIPTS)/save_image.tcl
endef

# The placed DEFs are written from the placed databases by the rule above.
.PHONY: flow-images
flow-images: $(SLICE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	mkdir -p doc/images
	$(call save_image,dbu_slice,$(SLICE_RESULTS)/3_place.def,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,0.3)
	$(call save_image,dbu_top,$(TOP_RESULTS)/3_place.def,$(SLICE_ABSTRACT)/dbu_slice.lef,0.45)
