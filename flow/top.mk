# ============================================================================
# top.mk : top clock tree, routing, final views and their checks
# ============================================================================

# Read after flow.mk and slice.mk. The stages after placement run in the
# same stock flow as the placement, on the top's results folder, with the
# slice's routed views in place of its placed abstract.

TOP_PLATFORM    = $(FLOW_HOME)/platforms/asap7
TOP_RCX         = $(TOP_PLATFORM)/rcx_patterns.rules
TOP_FINAL       = $(BUILD_DIR)/dbu_top/final
TOP_SLICE_VIEWS = $(BUILD_DIR)/dbu_slice/views

SLICE_LEF      ?= $(TOP_SLICE_VIEWS)/dbu_slice.lef
SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/dbu_slice_SS.lib
SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/dbu_slice_FF.lib
SLICE_GDS      ?= $(BUILD_DIR)/dbu_slice/final/dbu_slice.gds
export SLICE_LEF SLICE_LIB_SLOW SLICE_LIB_FAST SLICE_GDS

# Liberty of every threshold voltage at one corner, then with the SRAM's
# typical view. $(1) SS, TT or FF
top_cell_libs = $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2[12]*)
top_libs      = $(call top_cell_libs,$(1)) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib

# Buffer that the ECO puts on a port left bare by repair
TOP_PORT_BUFFER = BUFx4_ASAP7_75t_L

# Setup margin of the ECO's repair on extracted wires. At 1.125 GHz the
# spine's own paths must keep 26.5 ps in flat timing, which reads them
# about 5 ps better than the top does.
TOP_ECO_SETUP_MARGIN ?= $(if $(filter 1200,$(GRADE)),15,30)

# Fill and decap cells of every threshold voltage, as the flow places them
TOP_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# A new slice view restages the top from its netlist. The slice's LEF is
# written with its slow view.
$(TOP_RESULTS)/1_2_yosys.v: $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# $(1) database, $(2) script, further settings in the environment
define top_session
	FLOW_DB=$(1) FLOW_SDC=$(CURDIR)/constraints/dbu_top.sdc FLOW_RCX=$(TOP_RCX) \
	FLOW_PLATFORM=$(TOP_PLATFORM) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_FILL_CELLS='$(TOP_FILL_CELLS)' FLOW_PORT_BUFFER=$(TOP_PORT_BUFFER) \
	FLOW_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	FLOW_SLOW_LIBS="$(call top_libs,SS) $(SLICE_LIB_SLOW)" \
	FLOW_FAST_LIBS="$(call top_libs,FF) $(SLICE_LIB_FAST)" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/$(2)
endef

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

.PHONY: top-cts top-grt top-route top-finish
top-cts: top-place
	$(call run_flow,dbu_top,$(TOP_RESULTS),cts)
	$(call write_defs,$(TOP_RESULTS),4_cts)

top-grt: top-cts
	$(call run_flow,dbu_top,$(TOP_RESULTS),grt)
	$(call write_defs,$(TOP_RESULTS),5_1_grt)

top-route: top-grt
	$(call run_flow,dbu_top,$(TOP_RESULTS),route)
	$(call write_defs,$(TOP_RESULTS),5_route)

top-finish: top-route
	$(call run_flow,dbu_top,$(TOP_RESULTS),finish)

# ----------------------------------------------------------------------------
# Timing of a stage at SS and FF
# ----------------------------------------------------------------------------

# Placement wires up to the tree, global routes, then extracted wires, in
# the flow's own mode and in both sign-off modes.
# make top-timing TOP_STAGE=5_1_grt
TOP_STAGE ?= 7_eco

.PHONY: top-timing
top-timing:
	@for mode in layout func shift; do \
	    FLOW_MODE=$$mode FLOW_SPEF=$(TOP_RESULTS)/$(TOP_STAGE)_timing.spef $(call top_session,$(TOP_RESULTS)/$(TOP_STAGE).odb,top_timing.tcl) \
	        > $(TOP_REPORTS)/$(TOP_STAGE)_$${mode}_timing.rpt 2>&1 \
	        || { tail -n 30 $(TOP_REPORTS)/$(TOP_STAGE)_$${mode}_timing.rpt; exit 1; }; \
	    grep -E '^top_timing' $(TOP_REPORTS)/$(TOP_STAGE)_$${mode}_timing.rpt; \
	done

# ----------------------------------------------------------------------------
# ECO and final layout
# ----------------------------------------------------------------------------

# The last violations are repaired on the routed database, which is then
# routed, filled and extracted again.
TOP_ECO_DB = $(TOP_RESULTS)/7_eco.odb

.PHONY: top-eco top-final
top-eco: $(TOP_ECO_DB)

$(TOP_ECO_DB): $(TOP_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/top_eco.tcl
	FLOW_OUT=$@ FLOW_REPORTS=$(TOP_REPORTS) \
	    $(call top_session,$<,top_eco.tcl) > $(TOP_REPORTS)/7_eco.log 2>&1 \
	    || { tail -n 30 $(TOP_REPORTS)/7_eco.log; exit 1; }
	grep -E '^top_eco' $(TOP_REPORTS)/7_eco.log

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/1_2_yosys.v
	$(call run_flow,dbu_top,$(TOP_RESULTS),finish)

top-final: $(TOP_FINAL)/dbu_top.gds $(TOP_FINAL)/dbu_top.spef

$(TOP_FINAL)/dbu_top.def: $(TOP_ECO_DB)
	mkdir -p $(TOP_FINAL)
	cp $< $(TOP_FINAL)/dbu_top.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_NETLIST=$(TOP_FINAL)/dbu_top.v FLOW_SPEF=$(TOP_FINAL)/dbu_top.spef \
	    $(call top_session,$<,top_export.tcl) > $(TOP_REPORTS)/7_export.log 2>&1 \
	    || { tail -n 30 $(TOP_REPORTS)/7_export.log; exit 1; }
	$(call build_stamp,$(TOP_FINAL)/build.stamp)

$(TOP_FINAL)/dbu_top.v $(TOP_FINAL)/dbu_top.spef: $(TOP_FINAL)/dbu_top.def

# The layout is streamed from the final DEF with the flow's technology file,
# whose LEF paths count from the DEF's folder, so the DEF is streamed from
# the results folder. The slices come from their own GDS, and the mirrored
# copies take their orientation from the DEF.
TOP_STREAMER ?= klayout

$(TOP_FINAL)/dbu_top.gds: $(TOP_FINAL)/dbu_top.def $(TOP_RESULTS)/6_final.gds $(SLICE_GDS)
	cp $< $(TOP_RESULTS)/7_final.def
	GDS_ALLOW_EMPTY='fakeram.*' $(TOP_STREAMER) -zz -rd design_name=dbu_top \
	    -rd in_def=$(TOP_RESULTS)/7_final.def \
	    -rd in_files="$(wildcard $(TOP_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) $(SLICE_GDS)" \
	    -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(TOP_WORK)/objects/asap7/dbu_top/base/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_REPORTS)/7_stream.log 2>&1 \
	    || { tail -n 30 $(TOP_REPORTS)/7_stream.log; exit 1; }
	grep -q 'dbu_slice' $(TOP_REPORTS)/7_stream.log || { echo "top-final: the slice GDS was not merged"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing view and parasitics in a session of its own, with
# the slice's view of the same corner, as the slice's views are written.
# The final database keeps the names from before the export, so the
# netlist is written again with the views.
TOP_VIEWS = $(BUILD_DIR)/dbu_top/views

.PHONY: top-views top-mode-sdc
top-views: $(TOP_VIEWS)/dbu_top_SS.lib $(TOP_VIEWS)/dbu_top_TT.lib $(TOP_VIEWS)/dbu_top_FF.lib
top-mode-sdc: $(TOP_VIEWS)/dbu_top_func.sdc $(TOP_VIEWS)/dbu_top_shift.sdc

$(TOP_VIEWS)/dbu_top_%.lib: $(TOP_FINAL)/dbu_top.def $(TOP_SLICE_VIEWS)/dbu_slice_%.lib \
                            constraints/dbu_top.sdc $(FLOW_SCRIPTS)/top_views.tcl
	mkdir -p $(TOP_VIEWS)
	FLOW_DB=$(TOP_FINAL)/dbu_top.odb FLOW_SDC=$(CURDIR)/constraints/dbu_top.sdc FLOW_RCX=$(TOP_RCX) \
	FLOW_PLATFORM=$(TOP_PLATFORM) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_CORNER=$* FLOW_VIEWS=$(TOP_VIEWS) \
	FLOW_LIBS="$(call top_libs,$*) $(TOP_SLICE_VIEWS)/dbu_slice_$*.lib" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/top_views.tcl > $(TOP_VIEWS)/views_$*.log 2>&1 \
	    || { tail -n 30 $(TOP_VIEWS)/views_$*.log; exit 1; }
	grep -E '^top_views' $(TOP_VIEWS)/views_$*.log

$(TOP_VIEWS)/dbu_top.lef $(TOP_VIEWS)/dbu_top.v: $(TOP_VIEWS)/dbu_top_SS.lib

# Constraints of each sign-off mode, written by the timer from the SDC
$(TOP_VIEWS)/dbu_top_func.sdc $(TOP_VIEWS)/dbu_top_shift.sdc: $(TOP_VIEWS)/dbu_top_%.sdc: \
        $(TOP_FINAL)/dbu_top.def $(SLICE_LIB_SLOW) constraints/dbu_top.sdc $(FLOW_SCRIPTS)/mode_sdc.tcl
	mkdir -p $(TOP_VIEWS)
	FLOW_DB=$(TOP_FINAL)/dbu_top.odb FLOW_SDC=$(CURDIR)/constraints/dbu_top.sdc FLOW_MODE=$* FLOW_OUT=$@ \
	FLOW_LIBS="$(call top_libs,SS) $(SLICE_LIB_SLOW)" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(FLOW_SCRIPTS)/mode_sdc.tcl > $(TOP_VIEWS)/sdc_$*.log 2>&1 \
	    || { tail -n 30 $(TOP_VIEWS)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own: the top's routed
# netlist and parasitics with the four slices' routed netlist and
# parasitics, read by instance path. The target fails on a missing input,
# on a net without parasitics and on negative slack.
FLAT_DIR      = $(BUILD_DIR)/dbu_top/flat
FLAT_TOP_V    ?= $(TOP_FINAL)/dbu_top.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/dbu_top.spef
FLAT_SLICE_V  ?= $(TOP_SLICE_VIEWS)/dbu_slice.v
FLAT_SLICE_SPEF_SS ?= $(TOP_SLICE_VIEWS)/dbu_slice_SS.spef
FLAT_SLICE_SPEF_FF ?= $(TOP_SLICE_VIEWS)/dbu_slice_FF.spef
FLAT_SLICE_SDC ?= $(TOP_SLICE_VIEWS)/dbu_slice.sdc
FLAT_LEFS      = $(PLATFORM_LEFS) $(TOP_PLATFORM)/lef/fakeram_256x128.lef
FLAT_RUNS      = func_slow func_fast shift_slow shift_fast

# $(1) mode, $(2) corner, $(3) SS or FF, $(4) report folder
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(4) FLAT_SDC=$(CURDIR)/constraints/dbu_top.sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_V) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(3)) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC) \
	FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(call top_libs,$(3))" \
	    $(PLACE_ROUTE_EXE) -exit -no_init -threads $(FLOW_CORES) $(CURDIR)/scripts/flat_timing.tcl \
	    > $(4)/$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(4)/$(1)_$(2).log; echo "flat-timing: $(1) $(2) did not run"; exit 1; }
endef

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(TOP_FINAL)/dbu_top.spef $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call flat_session,func,slow,SS,$(FLAT_DIR))
	$(call flat_session,func,fast,FF,$(FLAT_DIR))
	$(call flat_session,shift,slow,SS,$(FLAT_DIR))
	$(call flat_session,shift,fast,FF,$(FLAT_DIR))
	tclsh scripts/flat_summary.tcl $(FLAT_DIR) $(FLAT_RUNS)
	tclsh scripts/flat_budgets.tcl check $(BUDGET_FILE) $(FLAT_DIR) $(FLAT_RUNS) > $(FLAT_DIR)/budgets.rpt; \
	    status=$$?; grep -E '^flat_budgets' $(FLAT_DIR)/budgets.rpt; test $$status -eq 0

# The script must stop on a missing slice SPEF and give no summary.
flat-timing-selftest: $(TOP_FINAL)/dbu_top.spef $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	rm -rf $(FLAT_DIR)/selftest && mkdir -p $(FLAT_DIR)/selftest
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	    FLAT_DIR=$(FLAT_DIR)/selftest FLAT_SLICE_SPEF_SS=$(FLAT_DIR)/selftest/missing.spef \
	    > $(FLAT_DIR)/selftest.log 2>&1
	grep -q 'missing or empty input .*missing.spef' $(FLAT_DIR)/selftest/func_slow.log
	test ! -e $(FLAT_DIR)/selftest/func_slow.summary
	@echo "flat-timing-selftest: the script failed on a missing slice SPEF"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The routed netlists run in the simulator with cell models made from the
# slow Liberty files. Every chain must pass a pattern to its scan_out after
# as many cycles as the scan reports give it flip-flops.
SCAN_DIR        = $(BUILD_DIR)/dbu_top/scan_sim
SCAN_TOP_V     ?= $(TOP_FINAL)/dbu_top.v
SCAN_SLICE_V   ?= $(TOP_SLICE_VIEWS)/dbu_slice.v
SCAN_TOP_RPT   ?= $(TOP_REPORTS)/scan_chains.rpt
SCAN_SLICE_RPT ?= $(SLICE_REPORTS)/scan_chains.rpt
SIMULATOR      ?= verilator
SYNTHESIS_SHELL ?= yosys

.PHONY: scan-sim scan-sim-selftest
scan-sim: $(TOP_FINAL)/dbu_top.v $(SLICE_LIB_SLOW)
	mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_TOP_V) $(SCAN_SLICE_V) $(SCAN_TOP_RPT) $(SCAN_SLICE_RPT); do \
	    test -s $$file || { echo "scan-sim: missing input $$file"; exit 1; }; done
	$(SYNTHESIS_SHELL) -q -p "$(foreach lib,$(call top_cell_libs,SS),read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v" \
	    > $(SCAN_DIR)/cells.log 2>&1 || { tail -n 20 $(SCAN_DIR)/cells.log; exit 1; }
	rm -rf $(SCAN_DIR)/obj
	for vt in L SL; do \
	    sed 's/ICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_'$$vt'/g' sim/ICGx1_ASAP7_75t_R.sv > $(SCAN_DIR)/ICGx1_ASAP7_75t_$$vt.sv; \
	done
	$(SIMULATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	    --top-module scan_shift_tb --Mdir $(SCAN_DIR)/obj --build-jobs $(FLOW_CORES) -O1 \
	    $(SCAN_DIR)/cells.v sim/ICGx1_ASAP7_75t_R.sv $(SCAN_DIR)/ICGx1_ASAP7_75t_L.sv \
	    $(SCAN_DIR)/ICGx1_ASAP7_75t_SL.sv sim/fakeram_256x128.sv \
	    $(SCAN_SLICE_V) $(SCAN_TOP_V) scripts/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(SCAN_DIR)/build.log; exit 1; }
	$(SCAN_DIR)/obj/Vscan_shift_tb +verilator+rand+reset+2 > $(SCAN_DIR)/run.log 2>&1; \
	    status=$$?; grep -E '^(CHAIN|SCAN)' $(SCAN_DIR)/run.log; test $$status -eq 0
	tclsh scripts/scan_lengths.tcl $(SCAN_DIR)/run.log $(SCAN_TOP_RPT) $(SCAN_SLICE_RPT)

# The repair may swap a clock gate to another threshold voltage, so the
# gate's model is given under each cell name.

# A netlist with one scan input cut in chain 17 must fail.
scan-sim-selftest: $(TOP_FINAL)/dbu_top.v $(SLICE_LIB_SLOW)
	mkdir -p $(SCAN_DIR)/selftest
	tclsh scripts/scan_cut.tcl $(SCAN_TOP_V) $(SCAN_DIR)/selftest/cut.v 17
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim \
	    SCAN_DIR=$(SCAN_DIR)/selftest SCAN_TOP_V=$(SCAN_DIR)/selftest/cut.v \
	    > $(SCAN_DIR)/selftest.log 2>&1
	grep -q 'CHAIN 17 BROKEN' $(SCAN_DIR)/selftest/run.log
	@echo "scan-sim-selftest: the simulation failed on a cut chain"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: top-image
top-image: $(TOP_FINAL)/dbu_top.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_LEFS="$(PLATFORM_LEFS) $(SLICE_LEF)" \
	IMAGE_OUT=$(CURDIR)/doc/images/dbu_top_routed$(IMAGE_SUFFIX).png IMAGE_RESOLUTION=0.45 \
	    $(LAYOUT_VIEWER) -exit -no_init $(FLOW_SCRIPTS)/save_image.tcl

# ----------------------------------------------------------------------------
# Sign-off of the top
# ----------------------------------------------------------------------------

.PHONY: signoff-top
signoff-top: top-final
	$(SIGNOFF) run signoff/dbu_top.toml $(SIGNOFF_GRADE) -j $(TOP_SIGNOFF_JOBS) --out $(BUILD)/signoff/top-full
