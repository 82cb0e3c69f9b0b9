# ============================================================================
# eco.mk : revision B by functional ECO on the routed top
# ============================================================================

# Revision B leaves rtl/ and tb/ as they are. Its changes are patches in
# eco/revb/, applied to a copy in the build folder, and the ECO stage works
# on the routed top that make rebuilds from the frozen scripts.
ECO_DIR      = $(BUILD_DIR)/eco
ECO_SRC      = $(BUILD)/eco/src
ECO_PATCHES  = $(sort $(wildcard eco/revb/*.patch))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made again on every call, from rtl/ and tb/ as committed, so
# that it never holds an older patch. The target fails on a patch that does
# not apply exactly.
.PHONY: eco-sources
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/revb"; exit 1; }
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -F 0 -s < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	    rm -rf $(ECO_SRC).new; echo "eco-sources: $(ECO_SRC) unchanged"; \
	else \
	    rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); echo "eco-sources: $(ECO_SRC) written"; \
	fi

# ----------------------------------------------------------------------------
# Stages on the routed top
# ----------------------------------------------------------------------------

# The stages start from the routed top as a plain file. The slice views,
# the reference netlist and the flow's scan report are read through
# variables, so that no call of these targets remakes the frozen layout.
ECO_START_DB    ?= $(TOP_FINAL)/dbu_top.odb
ECO_CONNECT     ?= eco/revb/connect.tcl
ECO_REFERENCE   ?= $(CURDIR)/$(ECO_NETLIST)
ECO_SCAN_REPORT ?= $(TOP_REPORTS)/scan_chains.rpt
# Hold on the new endpoints is repaired up to the release's own worst hold
# at FF, about 10 ps, so that the change leaves no path closer to failing.
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_HOLD_MARGIN ?= 10

# An existing net with more new loads than this, or whose new loads lie
# further than this from its driver, reaches them through a buffer of its
# own.
ECO_ISOLATION_BUFFER ?= BUFx4_ASAP7_75t_R
ECO_ISOLATION_LOADS  ?= 3
ECO_ISOLATION_UM     ?= 15
ECO_STAGE        = $(ECO_DIR)/stage
ECO_REPORTS      = $(ECO_DIR)/reports
ECO_FINAL        = $(ECO_DIR)/final

ECO_PLACE_DB = $(ECO_STAGE)/8_1_revb_place.odb
ECO_ROUTE_DB = $(ECO_STAGE)/8_2_revb_route.odb
ECO_FILL_DB  = $(ECO_STAGE)/8_3_revb_fill.odb

.PHONY: eco-stage eco-final
eco-stage: $(ECO_FILL_DB)

# $(1) stage, $(2) further settings
define eco_stage
	mkdir -p $(ECO_STAGE) $(ECO_REPORTS)
	ECO_REPORTS=$(ECO_REPORTS) FLOW_OUT=$@ $(2) \
	    $(call top_session,$<,revb_eco_$(1).tcl) > $(ECO_REPORTS)/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -n 30 $(ECO_REPORTS)/$(notdir $(basename $@)).log; exit 1; }
	grep -E '^revb_eco_$(1):' $(ECO_REPORTS)/$(notdir $(basename $@)).log
endef

ECO_PLACE_SETTINGS = ECO_DELTA=$(abspath $(ECO_DELTA_NETLIST)) ECO_CONNECT=$(abspath $(ECO_CONNECT)) \
                     ECO_REFERENCE=$(ECO_REFERENCE) ECO_SCAN_REPORT=$(ECO_SCAN_REPORT) \
                     ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) ECO_ISOLATION_LOADS=$(ECO_ISOLATION_LOADS) \
                     ECO_ISOLATION_UM=$(ECO_ISOLATION_UM)

$(ECO_PLACE_DB): $(ECO_START_DB) $(ECO_DELTA_NETLIST) $(ECO_CONNECT) flow/eco.mk \
                 $(FLOW_SCRIPTS)/revb_eco_place.tcl $(FLOW_SCRIPTS)/revb_eco_sites.tcl
	$(call eco_stage,place,$(ECO_PLACE_SETTINGS))

$(ECO_ROUTE_DB): $(ECO_PLACE_DB) $(FLOW_SCRIPTS)/revb_eco_route.tcl $(FLOW_SCRIPTS)/revb_eco_sites.tcl
	$(call eco_stage,route,ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO_FILL_DB): $(ECO_ROUTE_DB) $(FLOW_SCRIPTS)/revb_eco_fill.tcl
	$(call eco_stage,fill)

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The export is the top's own, so DEF, netlist and parasitics are written
# as the release's were.
eco-final: $(ECO_FINAL)/dbu_top.gds $(ECO_FINAL)/dbu_top.spef $(ECO_REPORTS)/revb_eco.rpt

$(ECO_FINAL)/dbu_top.def: $(ECO_FILL_DB)
	mkdir -p $(ECO_FINAL)
	cp $< $(ECO_FINAL)/dbu_top.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_NETLIST=$(ECO_FINAL)/dbu_top.v FLOW_SPEF=$(ECO_FINAL)/dbu_top.spef \
	    $(call top_session,$<,top_export.tcl) > $(ECO_REPORTS)/8_export.log 2>&1 \
	    || { tail -n 30 $(ECO_REPORTS)/8_export.log; exit 1; }
	$(call build_stamp,$(ECO_FINAL)/build.stamp)

$(ECO_FINAL)/dbu_top.v $(ECO_FINAL)/dbu_top.spef: $(ECO_FINAL)/dbu_top.def

# The flow's technology file finds its LEFs from the results folder. The
# ECO's copy names them by absolute path, so that the DEF streams from its
# own folder.
ECO_LAYOUT_TECH ?= $(TOP_WORK)/objects/asap7/dbu_top/base/klayout.lyt

$(ECO_FINAL)/klayout.lyt: $(ECO_FILL_DB)
	mkdir -p $(ECO_FINAL)
	python3 -c 'import os, re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"<lef-files>([^<]*)</lef-files>", lambda m: "<lef-files>" + os.path.normpath(os.path.join(sys.argv[2], m.group(1))) + "</lef-files>", text), end="")' \
	    $(ECO_LAYOUT_TECH) $(TOP_RESULTS) > $@
	grep -q '<lef-files>/' $@

$(ECO_FINAL)/dbu_top.gds: $(ECO_FINAL)/dbu_top.def $(ECO_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(TOP_STREAMER) -zz -rd design_name=dbu_top \
	    -rd in_def=$< \
	    -rd in_files="$(wildcard $(TOP_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) $(SLICE_GDS)" \
	    -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(ECO_FINAL)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_REPORTS)/8_stream.log 2>&1 \
	    || { tail -n 30 $(ECO_REPORTS)/8_stream.log; exit 1; }
	grep -q 'dbu_slice' $(ECO_REPORTS)/8_stream.log || { echo "eco-final: the slice GDS was not merged"; exit 1; }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Timing of the start and of the result in both sign-off modes, each in a
# session of its own, and the stage records in one report.
ECO_TIMING = $(ECO_REPORTS)/timing

$(ECO_REPORTS)/revb_eco.rpt: $(ECO_FINAL)/dbu_top.def $(FLOW_SCRIPTS)/revb_eco_timing.tcl $(FLOW_SCRIPTS)/revb_eco_report.tcl
	mkdir -p $(ECO_TIMING)
	@for mode in func shift; do \
	    for side in start eco; do \
	        db=$$([ $$side = start ] && echo $(ECO_START_DB) || echo $(ECO_FILL_DB)); \
	        FLOW_MODE=$$mode ECO_ENDPOINTS=$(basename $(ECO_FILL_DB)).endpoints FLOW_SPEF=$(ECO_TIMING)/$${side}_$$mode.spef \
	            $(call top_session,$$db,revb_eco_timing.tcl) > $(ECO_TIMING)/$${side}_$$mode.log 2>&1 \
	            || { tail -n 20 $(ECO_TIMING)/$${side}_$$mode.log; exit 1; }; \
	        grep -E '^revb_eco_timing:' $(ECO_TIMING)/$${side}_$$mode.log; \
	    done; \
	done
	tclsh $(FLOW_SCRIPTS)/revb_eco_report.tcl $(basename $(ECO_FILL_DB)) $(ECO_TIMING) $(ECO_REPORTS) > $@.new
	mv $@.new $@
	cat $@

# ----------------------------------------------------------------------------
# Own checks of the result
# ----------------------------------------------------------------------------

# The floorplan check traces every chain of the ECO's DEF, and the scan
# shift simulation runs the ECO's netlist against its own scan report. The
# simulation rule's frozen prerequisites are marked old with -o, so that
# the call cannot remake the release layout.
.PHONY: eco-check eco-scan-sim eco-selftest
eco-check: $(ECO_FINAL)/dbu_top.def
	CHECK_LEVEL=dbu_top CHECK_DEF=$< CHECK_CONFIG=$(CURDIR)/flow/dbu_top/config.mk \
	CHECK_LEFS="$(PLATFORM_LEFS) $(SLICE_LEF)" CHECK_ROUTED=1 \
	    $(FLOORPLAN_CHECK) > $(ECO_REPORTS)/floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|INFO) |^[0-9]+ passed' $(ECO_REPORTS)/floorplan.log; test $$status -eq 0

eco-scan-sim: $(ECO_FINAL)/dbu_top.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim \
	    -o $(TOP_FINAL)/dbu_top.v -o $(SLICE_LIB_SLOW) \
	    SCAN_DIR=$(ECO_DIR)/scan_sim SCAN_TOP_V=$(ECO_FINAL)/dbu_top.v SCAN_TOP_RPT=$(ECO_REPORTS)/scan_chains.rpt

# The place stage must stop on a connection map that leaves one delta port
# open, and the report on a record that is missing.
ECO_SELFTEST = $(ECO_DIR)/selftest

eco-selftest: $(ECO_DELTA_NETLIST) $(ECO_CONNECT)
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	printf 'source %s\nset revb_connections [lrange $$revb_connections 0 end-1]\n' $(abspath $(ECO_CONNECT)) \
	    > $(ECO_SELFTEST)/short_connect.tcl
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_SELFTEST)/stage/8_1_revb_place.odb \
	    ECO_STAGE=$(ECO_SELFTEST)/stage ECO_REPORTS=$(ECO_SELFTEST) ECO_CONNECT=$(ECO_SELFTEST)/short_connect.tcl \
	    > $(ECO_SELFTEST)/short_connect.log 2>&1
	grep -q 'revb_eco: delta output .* has no connection\|revb_eco: delta input .* has no connection' \
	    $(ECO_SELFTEST)/8_1_revb_place.log
	test ! -e $(ECO_SELFTEST)/stage/8_1_revb_place.odb
	mkdir -p $(ECO_SELFTEST)/timing
	! tclsh $(FLOW_SCRIPTS)/revb_eco_report.tcl $(ECO_SELFTEST)/stage/missing $(ECO_SELFTEST)/timing $(ECO_SELFTEST) \
	    > $(ECO_SELFTEST)/report.log 2>&1
	grep -q 'revb_eco_report: FAIL missing' $(ECO_SELFTEST)/report.log
	@echo "eco-selftest: the stage and the report failed on both bad inputs"
