# ============================================================================
# slice.mk : slice clock tree, routing, finish and hand-off views
# ============================================================================

# Read after flow.mk, whose run_flow, stage DEF rule and slice folders it
# uses.

SLICE_FINAL     = $(BUILD_DIR)/dbu_slice/final
SLICE_VIEWS     = $(BUILD_DIR)/dbu_slice/views
SLICE_PLATFORM  = $(FLOW_HOME)/platforms/asap7
SLICE_RCX       = $(SLICE_PLATFORM)/rcx_patterns.rules
SLICE_SRAM_LIB  = $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x128.lib
SLICE_SRAM_LEF  = $(SLICE_PLATFORM)/lef/fakeram_256x128.lef
LAYOUT_STREAMER ?= klayout

# Liberty of every threshold voltage at one corner, with the SRAM's typical
# view. The FF set holds two files of the SIMPLE cells, and only the older
# one, which the platform names, is read. $(1) SS, TT or FF
slice_libs = $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2[12]*) $(SLICE_SRAM_LIB)

# $(1) database, $(2) script, further settings in the environment
define slice_session
	FLOW_DB=$(1) FLOW_SDC=$(CURDIR)/constraints/dbu_slice.sdc FLOW_RCX=$(SLICE_RCX) \
	FLOW_PLATFORM=$(SLICE_PLATFORM) PLATFORM_DIR=$(SLICE_PLATFORM) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/$(2)
endef

CTS_STAGES    = 4_1_cts
GRT_STAGES    = 5_1_grt
ROUTE_STAGES  = 5_2_route 5_route

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: slice-cts slice-grt slice-route slice-finish
slice-cts: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),cts)
	$(call write_defs,$(SLICE_RESULTS),$(CTS_STAGES))

slice-grt: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),grt)
	$(call write_defs,$(SLICE_RESULTS),$(GRT_STAGES))

slice-route: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),route)
	$(call write_defs,$(SLICE_RESULTS),$(ROUTE_STAGES))

slice-finish: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),finish)

# ----------------------------------------------------------------------------
# Timing of a stage at SS and FF
# ----------------------------------------------------------------------------

# Placement-based wires up to global route, extracted wires after detailed
# routing. STAGE names the database, e.g. make slice-timing STAGE=5_1_grt
STAGE ?= 6_final

.PHONY: slice-timing
slice-timing:
	FLOW_SLOW_LIBS="$(call slice_libs,SS)" FLOW_FAST_LIBS="$(call slice_libs,FF)" \
	    $(call slice_session,$(SLICE_RESULTS)/$(STAGE).odb,slice_timing.tcl) \
	    > $(SLICE_REPORTS)/$(STAGE)_timing.rpt
	grep -E '^(slice_timing|worst|tns)' $(SLICE_REPORTS)/$(STAGE)_timing.rpt

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The routed database after the ECO round, or as the flow left it where no
# round has been run.
SLICE_ECO_DB  = $(SLICE_RESULTS)/6_2_eco.odb

.PHONY: slice-eco slice-final
slice-eco: $(SLICE_ECO_DB)

# The fill cells of the platform, in every threshold voltage
SLICE_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                     $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The ECO times extracted wires, so it keeps 5 ps of hold in hand where the
# flow's repair on estimated wires keeps 20. With 20 it padded 37 ends that
# already met hold with 755 buffers.
$(SLICE_ECO_DB): $(SLICE_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/slice_eco.tcl
	FLOW_SLOW_LIBS="$(call slice_libs,SS)" FLOW_FAST_LIBS="$(call slice_libs,FF)" \
	FLOW_OUT=$@ FLOW_REPORTS=$(SLICE_REPORTS) FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	FLOW_FILL_CELLS="$(SLICE_FILL_CELLS)" FLOW_HOLD_MARGIN=5 FLOW_SETUP_SWAP=$(SLICE_SETUP_SWAP) \
	FLOW_INTERNAL_MARGIN=$(SLICE_INTERNAL_MARGIN) FLOW_INPUT_MARGIN=$(SLICE_INPUT_MARGIN) \
	FLOW_VT_RECOVER_SLACK=$(SLICE_VT_RECOVER_SLACK) \
	    $(call slice_session,$<,slice_eco.tcl) > $(SLICE_REPORTS)/6_2_eco.log 2>&1 \
	    || { tail -n 30 $(SLICE_REPORTS)/6_2_eco.log; exit 1; }
	grep -E '^slice_eco' $(SLICE_REPORTS)/6_2_eco.log

# The slice's internal paths are held above the grade's flat setup bar
# (+26.5 and +15.1 ps) in the ECO's own timing, which reads them about 4 ps
# worse than sign-off. The 1.125 GHz grade keeps 1 ps over its bar, because
# its SLVT share lies close to its limit, and the 1.2 GHz grade 5 ps.
ifeq ($(GRADE),1200)
SLICE_INTERNAL_MARGIN = 20.1
else
SLICE_INTERNAL_MARGIN = 27.5
endif

# Input paths are held this far over their layout-mode budget, and the
# ECO's hold repair keeps every path's setup this far in hand. Flat timing
# read the 1.2 GHz slice's scan_in 35 ps later than the slice alone (run
# 057), where the grade's layout mode allows 25, after hold repair had
# slowed its input buffer; the 1.125 GHz grade's inputs met their flat
# share with 16 ps or more to spare, so it keeps 0 and its ECO is as before.
ifeq ($(GRADE),1200)
SLICE_INPUT_MARGIN = 15
else
SLICE_INPUT_MARGIN = 0
endif

# SLVT cells on paths with more than 60 ps of setup slack go back to LVT
# in the 1.125 GHz grade, whose unit came to 11.9% SLVT with the slices of
# the new grids against its bar of 11.8% (run 057); 1,733 of the slice's
# SLVT cells had that much room. The 1.2 GHz grade's unit stood at 15.5%
# against 17.0%, and its slice is left as it is.
ifeq ($(GRADE),1200)
SLICE_VT_RECOVER_SLACK =
else
SLICE_VT_RECOVER_SLACK = 60
endif

# Both grades take the round, in which failing setup paths and internal
# paths under their margin are also swapped to SLVT.
SLICE_SETUP_SWAP = 1
SLICE_LAST_DB    = $(SLICE_ECO_DB)

slice-final: $(SLICE_FINAL)/dbu_slice.gds

# The flow's finish writes the technology file that the stream reads.
$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds &: $(SLICE_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_slice,$(SLICE_RESULTS),finish)

$(SLICE_FINAL)/dbu_slice.def: $(SLICE_LAST_DB)
	mkdir -p $(SLICE_FINAL)
	cp $< $(SLICE_FINAL)/dbu_slice.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_NETLIST=$(SLICE_FINAL)/dbu_slice.v \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/write_def.tcl
	$(call build_stamp,$(SLICE_FINAL)/build.stamp)

# The layout is streamed from the final DEF with the flow's technology file,
# whose LEF paths count from the DEF's folder, so the DEF is streamed where
# the flow wrote its own.
$(SLICE_FINAL)/dbu_slice.gds: $(SLICE_FINAL)/dbu_slice.def $(SLICE_RESULTS)/6_final.gds
	cp $< $(SLICE_RESULTS)/6_3_final.def
	GDS_ALLOW_EMPTY='fakeram.*' $(LAYOUT_STREAMER) -zz -rd design_name=dbu_slice \
	    -rd in_def=$(SLICE_RESULTS)/6_3_final.def \
	    -rd in_files="$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(SLICE_WORK)/objects/asap7/dbu_slice/base/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_REPORTS)/6_3_stream.log 2>&1 \
	    || { tail -n 30 $(SLICE_REPORTS)/6_3_stream.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's Liberty view is written in a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
.PHONY: slice-views slice-mode-sdc
slice-views: $(SLICE_VIEWS)/dbu_slice_SS.lib $(SLICE_VIEWS)/dbu_slice_TT.lib $(SLICE_VIEWS)/dbu_slice_FF.lib
slice-mode-sdc: $(SLICE_VIEWS)/dbu_slice_func.sdc $(SLICE_VIEWS)/dbu_slice_shift.sdc

$(SLICE_VIEWS)/dbu_slice_%.lib: $(SLICE_FINAL)/dbu_slice.def constraints/dbu_slice.sdc constraints/slice_budgets.tcl \
                                $(FLOW_SCRIPTS)/slice_views.tcl
	mkdir -p $(SLICE_VIEWS)
	FLOW_LIBS="$(call slice_libs,$*)" FLOW_CORNER=$* FLOW_VIEWS=$(SLICE_VIEWS) \
	    $(call slice_session,$(SLICE_FINAL)/dbu_slice.odb,slice_views.tcl) > $(SLICE_VIEWS)/views_$*.log 2>&1 \
	    || { tail -n 30 $(SLICE_VIEWS)/views_$*.log; exit 1; }
	grep -E '^slice_views' $(SLICE_VIEWS)/views_$*.log

# Each sign-off mode's view at each corner, again in a session of its own.
# A mode's view is timed on the SPEF that the layout-mode session of the
# same corner wrote, and that session's view stays as it is, because the
# top's layout and sign-off read it.
SLICE_FUNC_VIEWS  = $(foreach corner,SS TT FF,$(SLICE_VIEWS)/dbu_slice_func_$(corner).lib)
SLICE_SHIFT_VIEWS = $(foreach corner,SS TT FF,$(SLICE_VIEWS)/dbu_slice_shift_$(corner).lib)
SLICE_MODE_VIEWS  = $(SLICE_FUNC_VIEWS) $(SLICE_SHIFT_VIEWS)
SLICE_MODE_INPUTS = $(SLICE_FINAL)/dbu_slice.def constraints/dbu_slice.sdc constraints/slice_budgets.tcl \
                    $(FLOW_SCRIPTS)/slice_mode_views.tcl $(FLOW_SCRIPTS)/slice_rc.tcl

.PHONY: slice-mode-views
slice-mode-views: $(SLICE_MODE_VIEWS)

# $(1) func or shift, the corner in the stem
define slice_mode_view
	FLOW_LIBS="$(call slice_libs,$*)" FLOW_MODE=$(1) FLOW_CORNER=$* \
	FLOW_SPEF=$(SLICE_VIEWS)/dbu_slice_$*.spef FLOW_OUT=$@ \
	    $(call slice_session,$(SLICE_FINAL)/dbu_slice.odb,slice_mode_views.tcl) > $(SLICE_VIEWS)/views_$(1)_$*.log 2>&1 \
	    || { tail -n 30 $(SLICE_VIEWS)/views_$(1)_$*.log; exit 1; }
	grep -E '^slice_mode_views' $(SLICE_VIEWS)/views_$(1)_$*.log
endef

$(SLICE_FUNC_VIEWS): $(SLICE_VIEWS)/dbu_slice_func_%.lib: $(SLICE_VIEWS)/dbu_slice_%.lib $(SLICE_MODE_INPUTS)
	$(call slice_mode_view,func)

$(SLICE_SHIFT_VIEWS): $(SLICE_VIEWS)/dbu_slice_shift_%.lib: $(SLICE_VIEWS)/dbu_slice_%.lib $(SLICE_MODE_INPUTS)
	$(call slice_mode_view,shift)

# The mode view must stop where a scan flip-flop's SE is not held, as in
# the layout mode.
SLICE_VIEWS_SELFTEST = $(BUILD_DIR)/slice_views_selftest

.PHONY: slice-mode-views-selftest
slice-mode-views-selftest: $(SLICE_VIEWS)/dbu_slice_FF.spef
	mkdir -p $(SLICE_VIEWS_SELFTEST)
	! FLOW_LIBS="$(call slice_libs,FF)" FLOW_MODE=layout FLOW_CORNER=FF FLOW_SPEF=$< \
	  FLOW_OUT=$(SLICE_VIEWS_SELFTEST)/dbu_slice_layout_FF.lib \
	    $(call slice_session,$(SLICE_FINAL)/dbu_slice.odb,slice_mode_views.tcl) > $(SLICE_VIEWS_SELFTEST)/layout_FF.log 2>&1
	grep -q '/SE is not held in mode layout' $(SLICE_VIEWS_SELFTEST)/layout_FF.log
	test ! -s $(SLICE_VIEWS_SELFTEST)/dbu_slice_layout_FF.lib
	@echo "slice-mode-views-selftest: the mode view stopped on a free scan enable"

# Constraints of each sign-off mode, written by the timer from the SDC
$(SLICE_VIEWS)/dbu_slice_func.sdc $(SLICE_VIEWS)/dbu_slice_shift.sdc: $(SLICE_VIEWS)/dbu_slice_%.sdc: \
        $(SLICE_FINAL)/dbu_slice.def constraints/dbu_slice.sdc $(FLOW_SCRIPTS)/mode_sdc.tcl
	mkdir -p $(SLICE_VIEWS)
	FLOW_DB=$(SLICE_FINAL)/dbu_slice.odb FLOW_SDC=$(CURDIR)/constraints/dbu_slice.sdc FLOW_MODE=$* FLOW_OUT=$@ \
	FLOW_LIBS="$(call slice_libs,SS)" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/mode_sdc.tcl > $(SLICE_VIEWS)/sdc_$*.log 2>&1 \
	    || { tail -n 30 $(SLICE_VIEWS)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Port budgets at the top
# ----------------------------------------------------------------------------

# Outside time of each slice port group, measured by flat timing of the
# routed top (budget.mk)
.PHONY: slice-budgets
slice-budgets: slice-budget-measure

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: slice-image
slice-image: $(SLICE_FINAL)/dbu_slice.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(PLATFORM_LEFS) $(SLICE_SRAM_LEF)" \
	IMAGE_OUT=$(CURDIR)/doc/images/dbu_slice_routed$(IMAGE_SUFFIX).png IMAGE_RESOLUTION=0.3 \
	    $(LAYOUT_VIEWER) -exit -no_init $(FLOW_SCRIPTS)/save_image.tcl
