# ============================================================================
# slice_views.tcl : timing view and parasitics of one corner
# ============================================================================

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

# Layout-mode constraints, with the tree built and no driving cell at the
# clock
set ::timing_view      1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views of this corner
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF that is read back.
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $views/dbu_slice_$corner.spef
read_spef $views/dbu_slice_$corner.spef
write_timing_model -library_name dbu_slice_$corner $views/dbu_slice_$corner.lib

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 2

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints, once
# ----------------------------------------------------------------------------

# Tap, fill and decap cells have no logic and stay out of the netlist.
if {$corner eq "SS"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/dbu_slice.lef
  write_verilog -remove_cells $physical $views/dbu_slice.v
  write_sdc -no_timestamp $views/dbu_slice.sdc
}
puts "slice_views: $corner view written to $views"
