# ============================================================================
# top_export.tcl : final DEF, netlist and parasitics of the top
# ============================================================================

read_db $::env(FLOW_DB)

# An instance that bears the name of a net, as the scan chains' end
# inverters do, makes the netlist illegal Verilog. Such instances are
# renamed before anything is written.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    puts "top_export: instance $name renamed ${name}_cell"
  }
}
write_def $::env(FLOW_DEF)

# Tap, fill and decap cells have no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)

extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_SPEF)
puts "top_export: DEF, netlist and SPEF written"
