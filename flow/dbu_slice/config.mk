# ============================================================================
# config.mk : layout settings of the slice partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS       := $(PROJECT_DIR)/flow/scripts

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = dbu_slice
export DESIGN_NICKNAME     = dbu_slice
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/dbu_slice/synth/dbu_slice.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dbu_slice.sdc

# The check after placement reads the SDC again under this name, because
# the flow clears SDC_FILE after synthesis.
export FLOW_SDC_FILE       = $(PROJECT_DIR)/constraints/dbu_slice.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner throughout, because the flow defaults to the fast one.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized in the floorplan hook from the netlist's area with scan
# flip-flops, so no CORE_UTILIZATION or DIE_AREA is given here.
export SLICE_UTILIZATION   = 0.56
export SLICE_CHANNEL_WIDTH = 26.0
export SLICE_MACRO_HALO    = 2.0
export SLICE_DIE_MARGIN    = 1.08

export PRE_FLOORPLAN_TCL   = $(HOOKS)/slice_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/slice_macros.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL             = $(HOOKS)/slice_pdn.tcl

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(HOOKS)/slice_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Clock port, first chain and number of chains. SDFHx1 has only QN, so an
# inverter may end a chain.
export SCAN_PLAN            = clk 0 4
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
