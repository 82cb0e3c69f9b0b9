# ============================================================================
# slice_eco.tcl : last timing repair on the routed slice
# ============================================================================

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

# The SDC is read afresh, so that the port budgets count from the mean
# clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The extraction reaches the timer only through a SPEF that is read back.
proc extract_for_timing {name} {
  set spef $::env(FLOW_REPORTS)/$name.spef
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $spef
  read_spef $spef
}
extract_for_timing 6_2_eco_before

puts "slice_eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold alone is repaired. A setup repair here resizes thousands of cells,
# which is a new optimization rather than a patch.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose

# New and resized cells are legalized around the others, which are locked.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name] || [dict get $standing $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new or resized cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slice_eco: [llength $changed] cells new or resized, [llength $nets] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(FLOW_REPORTS)/6_2_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement

extract_for_timing 6_2_eco_after
puts "slice_eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_db $::env(FLOW_OUT)
