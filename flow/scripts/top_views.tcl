# ============================================================================
# top_views.tcl : top timing view and parasitics of one corner
# ============================================================================

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

# The final database still holds the scan chains' end inverters under the
# names of their nets. They are renamed as in the export, so that these
# views and the exported netlist name the same instances.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
  }
}

# Written with the tree built and without driving cells, as the slice's
set ::skip_driving_cells 1
set ::clock_tree_built   1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views of this corner
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $views/dbu_top_$corner.spef
read_spef $views/dbu_top_$corner.spef
write_timing_model -library_name dbu_top_$corner $views/dbu_top_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/dbu_top.lef
  write_verilog -remove_cells $physical $views/dbu_top.v
}
puts "top_views: $corner view written to $views"
