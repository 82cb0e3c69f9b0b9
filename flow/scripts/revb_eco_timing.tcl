# ============================================================================
# revb_eco_timing.tcl : top timing in one sign-off mode, new paths apart
# ============================================================================

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
  error "revb_eco_timing: unknown mode $mode"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_SPEF)
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

proc slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc negative_total {side corner} {
  return [format %.1f [total_negative_slack -corner $corner -$side]]
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set label [file rootname [file tail $::env(FLOW_DB)]]
puts "revb_eco_timing: $label $mode all setup_ss [slack max slow] tns_ss [negative_total max slow] hold_ff [slack min fast] tns_ff [negative_total min fast] hold_ss [slack min slow]"
puts "revb_eco_timing: $label $mode limits slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------

# Endpoints that the database does not hold, such as the new flip-flops
# in the start database, are left out.
set pins {}
set file [open $::env(ECO_ENDPOINTS)]
foreach name [split [string trim [read $file]] "\n"] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    lappend pins $pin
  }
}
close $file
lappend pins {*}[get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
puts "revb_eco_timing: $label $mode new endpoints [llength $pins] setup_ss [slack max slow -to $pins] hold_ff [slack min fast -to $pins] hold_ss [slack min slow -to $pins]"

report_checks -path_delay max -corner slow -to $pins -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -to $pins -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -to $pins -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -corner fast -to $pins -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
