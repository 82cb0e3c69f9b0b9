# ============================================================================
# slice_timing.tcl : slice timing of one stage at SS and FF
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
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[regexp {^(5_2|5_route|6_)} $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "slice_timing: $stage, $wires wires, clock tree built $::clock_tree_built"

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "slice_timing: corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -fields {fanout cap slew}
