# ============================================================================
# abstract.tcl : slice LEF and slow-corner timing view
# ============================================================================

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

# The view is written without a driving cell at the clock, which would be
# counted into every arc.
set ::timing_view 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)/dbu_slice.lef
write_timing_model -library_name dbu_slice_ss $::env(FLOW_ABSTRACT)/dbu_slice.lib
