# ============================================================================
# slice_mode_views.tcl : timing view of one mode at one corner
# ============================================================================

set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

# Mode constraints, with the tree built and without driving cells
set ::SIGNOFF_MODE       $mode
set ::skip_driving_cells 1
set ::clock_tree_built   1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The wires are the corner's SPEF from its layout-mode session, so that
# every view of a corner is timed on the same parasitics.
read_spef $::env(FLOW_SPEF)
write_timing_model -library_name dbu_slice_${mode}_$corner $::env(FLOW_OUT)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slice_mode_views: $mode $corner view written to $::env(FLOW_OUT),\
clk period [get_property [get_clocks clk] period]"
