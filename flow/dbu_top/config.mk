# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS       := $(PROJECT_DIR)/flow/scripts
DBU_BUILD   ?= $(PROJECT_DIR)/build

# The slice enters by its routed views. Before they exist, the placed
# abstract can stand in for them (see flow/top.mk).
SLICE_LEF       ?= $(DBU_BUILD)/dbu_slice/views/dbu_slice.lef
SLICE_LIB_SLOW  ?= $(DBU_BUILD)/dbu_slice/views/dbu_slice_SS.lib
SLICE_LIB_FAST  ?= $(DBU_BUILD)/dbu_slice/views/dbu_slice_FF.lib
SLICE_GDS       ?= $(DBU_BUILD)/dbu_slice/final/dbu_slice.gds

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = dbu_top
export DESIGN_NICKNAME     = dbu_top
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(DBU_BUILD)/dbu_top/synth/dbu_top.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dbu_top.sdc

# The check after placement reads the SDC again under this name, because
# the flow clears SDC_FILE after synthesis.
export FLOW_SDC_FILE       = $(PROJECT_DIR)/constraints/dbu_top.sdc

export ADDITIONAL_LEFS     = $(SLICE_LEF)
export ADDITIONAL_LIBS     = $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS      = $(SLICE_GDS)

export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# Setup is repaired at the slow corner and hold at both.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is set in the floorplan hook from the slice's size, the spine and
# the channel. The spine widens when needed to keep the die near 2:3.
export TOP_SPINE_WIDTH     = 30.0
export TOP_CHANNEL_HEIGHT  = 4.32
export TOP_ASPECT          = 0.6667
export TOP_DIE_MARGIN      = 1.08

export PRE_FLOORPLAN_TCL   = $(HOOKS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/top_macros.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL             = $(HOOKS)/top_pdn.tcl

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(HOOKS)/top_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5 M7

# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Four core chains on ports 16 to 19 and one fabric chain on port 20. The
# slices' chains 0 to 15 pass straight through to their ports.
export SCAN_PLAN            = clk 16 4 hclk 20 1
export SCAN_EXCLUDE         = *meta_q*
export SCAN_INVERTER        = INVx2_ASAP7_75t_L

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/place_checks.tcl

# The repair of slew and load may upsize any cell. Cells whose paths keep
# more than REPAIR_GUARD_SLACK ps of setup slack at SS are set dont_touch
# for the repairs after placement, after the tree and at global route.
export REPAIR_GUARD_SLACK     = 60
export PRE_RESIZE_TCL         = $(HOOKS)/guard_set.tcl
export POST_RESIZE_TCL        = $(HOOKS)/guard_free.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk is built by the hook. The tree builder then works below the two
# spine roots, the fabric clock and the gated clocks, and the port budgets
# are read again once the tree stands.
export PRE_CTS_TCL            = $(HOOKS)/top_clock.tcl
export TOP_CLOCK_TRUNK_CELL   = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_SLICE_CELL   = BUFx24_ASAP7_75t_SL
export TOP_CLOCK_TRUNK_STEP   = 60.0
export TOP_CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -max_sink_slew 70

# Clock gates are copied for far clusters of their flip-flops, as in the
# slice (gate_clone.tcl).
export GATE_CLONE_GAP         = 20
export GATE_CLONE_MIN_LOADS   = 4

# Buffers that delay a slice clock pin, and how near its registers must come
# to the spine's (ps)
export TOP_CLOCK_DELAY_CELL      = BUFx2_ASAP7_75t_L
export TOP_CLOCK_SLICE_TOLERANCE = 3

# The routed slices' registers came 9 to 10 ps earlier against the spine's
# than the tree builder's estimate had them (run 053), so the pins are
# aimed that much later.
export TOP_CLOCK_SLICE_LATE      = 10

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/top_cts_repair.tcl

export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export PRE_FINAL_REPORT_TCL   = $(HOOKS)/top_layer_rc.tcl

# Repair at global route under the same guard
export PRE_GLOBAL_ROUTE_TCL   = $(HOOKS)/guard_set.tcl
export POST_GLOBAL_ROUTE_TCL  = $(HOOKS)/guard_free.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The 1.2 GHz grade changes only the settings in its own file.
ifeq ($(DBU_GRADE),1200)
include $(PROJECT_DIR)/flow/dbu_top/grade_1200.mk
endif
