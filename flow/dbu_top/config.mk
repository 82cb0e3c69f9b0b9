# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS       := $(PROJECT_DIR)/flow/scripts
ABSTRACT    := $(PROJECT_DIR)/build/dbu_slice/abstract

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = dbu_top
export DESIGN_NICKNAME     = dbu_top
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/dbu_top/synth/dbu_top.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dbu_top.sdc

# The check after placement reads the SDC again under this name, because
# the flow clears SDC_FILE after synthesis.
export FLOW_SDC_FILE       = $(PROJECT_DIR)/constraints/dbu_top.sdc

# The slice enters as its placed abstract and slow-corner view.
export ADDITIONAL_LEFS     = $(ABSTRACT)/dbu_slice.lef
export ADDITIONAL_LIBS     = $(ABSTRACT)/dbu_slice.lib

export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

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
