# ============================================================================
# config.mk : layout settings of the slice partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS       := $(PROJECT_DIR)/flow/scripts
DBU_BUILD   ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = dbu_slice
export DESIGN_NICKNAME     = dbu_slice
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(DBU_BUILD)/dbu_slice/synth/dbu_slice.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dbu_slice.sdc

# The check after placement reads the SDC again under this name, because
# the flow clears SDC_FILE after synthesis.
export FLOW_SDC_FILE       = $(PROJECT_DIR)/constraints/dbu_slice.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner for the steps that read one Liberty set, because the flow
# defaults to the fast one.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# Repair at SS and FF. The SRAM has only its typical view, so both corners
# read it.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's wire values, with clock wires estimated on M5, where the
# tree routes, instead of the platform's 51 ohm/um.
export LAYER_PARASITICS_FILE = $(HOOKS)/slice_rc.tcl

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

# The repair of slew and load may upsize any cell. Cells whose paths keep
# more than REPAIR_GUARD_SLACK ps of setup slack at SS are set dont_touch
# for the repairs after placement, after the tree and at global route.
export REPAIR_GUARD_SLACK     = 60
export PRE_RESIZE_TCL         = $(HOOKS)/guard_set.tcl
export POST_RESIZE_TCL        = $(HOOKS)/guard_free.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins are taken off the clock net before the tree is built,
# because the tree builder would give the SRAMs a tree of their own, clocked
# apart from the registers. After it each SRAM gets a buffer level with the
# register tree's leaf buffers.
export PRE_CTS_TCL            = $(HOOKS)/slice_cts_pre.tcl

# Each clock gate is copied for every cluster of its flip-flops that lies
# more than the gap (um) from the others, and stands among them. A group
# of fewer loads joins the nearest cluster.
export GATE_CLONE_GAP         = 20
export GATE_CLONE_MIN_LOADS   = 4
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# The port budgets count from the mean clock arrival, so timing is repaired
# only after the SDC has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/slice_cts_post.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs on estimated wires, which read setup about 6 ps better than
# the extracted routed slice. The rest of the margins is kept for the top,
# where hold inside a block reads 4 to 6 ps worse in flat timing than alone
# and the slice's ports see the top's tree. The 20 ps of hold cost about 200
# hold buffers over a margin of 10.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 15

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_REPORT_METRICS    = 1
export PRE_FINAL_REPORT_TCL   = $(HOOKS)/slice_final_pre.tcl

# Repair at global route under the same guard
export PRE_GLOBAL_ROUTE_TCL   = $(HOOKS)/guard_set.tcl
export POST_GLOBAL_ROUTE_TCL  = $(HOOKS)/guard_free.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The 1.2 GHz grade changes only the settings in its own file.
ifeq ($(DBU_GRADE),1200)
include $(PROJECT_DIR)/flow/dbu_slice/grade_1200.mk
endif
