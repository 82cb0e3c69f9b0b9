# ============================================================================
# mode_sdc.tcl : constraints of one sign-off mode as the timer reads them
# ============================================================================

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

set ::SIGNOFF_MODE     $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_OUT)
puts "mode_sdc: $::env(FLOW_MODE) constraints written to $::env(FLOW_OUT)"
