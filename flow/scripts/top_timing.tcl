# ============================================================================
# top_timing.tcl : top timing of one stage in one mode at SS and FF
# ============================================================================

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

# Budgets from the tree once it is built, ideal clocks before it
set stage [file rootname [file tail $::env(FLOW_DB)]]
set mode  $::env(FLOW_MODE)
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
if {$mode ne "layout"} {
  set ::SIGNOFF_MODE $mode
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[regexp {^(5_2|5_route|6_|7_)} $stage]} {
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $::env(FLOW_SPEF)
  read_spef $::env(FLOW_SPEF)
  set wires extracted
} elseif {[regexp {^5_1} $stage]} {
  estimate_parasitics -global_routing
  set wires global
} else {
  estimate_parasitics -placement
  set wires placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

proc slack {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set setup [slack max slow]
set hold_slow [slack min slow]
set hold_fast [slack min fast]
puts "top_timing: $stage $mode $wires setup $setup hold_slow $hold_slow hold_fast $hold_fast"
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -corner fast -group_path_count 25 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
