# ============================================================================
# slice_mode_views.tcl : timing view of one mode at one corner
# ============================================================================

set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

# Mode constraints, with the tree built and no driving cell at the clock
set ::SIGNOFF_MODE     $mode
set ::timing_view      1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan flip-flop checks
# ----------------------------------------------------------------------------

# The scan flip-flops keep their default setup and hold checks on D and SI
# under any constant on SE. Each one loses the checks of the data pin that
# the mode's SE leaves unselected, so that the func view holds no scan_in
# check and the shift view none that only reaches D. A scan flip-flop whose
# SE is not held by the mode stops the view.
set scan_cells {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_full_name $lib_cell]
  if {[llength [get_lib_pins -quiet $name/SI]] && [llength [get_lib_pins -quiet $name/D]]
      && [llength [get_lib_pins -quiet $name/SE]]} {
    dict set scan_cells [get_name $lib_cell] 1
  }
}

set cut {D 0 SI 0}
foreach pin [get_pins -hierarchical */SE] {
  set instance [get_property $pin instance]
  if {![dict exists $scan_cells [get_property $instance ref_name]]} {
    continue
  }
  switch -- [sta::pin_sim_logic_value $pin] {
    0       { set unselected SI }
    1       { set unselected D }
    default { error "slice_mode_views: [get_full_name $pin] is not held in mode $mode" }
  }
  set_disable_timing -from CLK -to $unselected $instance
  dict incr cut $unselected
}
puts "slice_mode_views: $mode checks cut on [dict get $cut SI] SI and [dict get $cut D] D pins"

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The wires are the corner's SPEF from its layout-mode session, so that
# every view of a corner is timed on the same parasitics.
read_spef $::env(FLOW_SPEF)
write_timing_model -library_name dbu_slice_${mode}_$corner $::env(FLOW_OUT)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2
puts "slice_mode_views: $mode $corner view written to $::env(FLOW_OUT),\
clk period [get_property [get_clocks clk] period]"
