# ============================================================================
# report_place.tcl : slow-corner timing of a placed level
# ============================================================================

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew}
