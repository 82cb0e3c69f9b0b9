# ============================================================================
# top_pins.tcl : top pins on the north and south edges of the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# The spine lies between the west slices' east edges and the east slices'
# west edges.
set spine_lx [expr {[$die xMin]}]
set spine_ux [expr {[$die xMax]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbu_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_lx [expr {max($spine_lx, [$box xMax])}]
  } else {
    set spine_ux [expr {min($spine_ux, [$box xMin])}]
  }
}
set spine_lx [expr {$spine_lx / double($dbu) + 1.0}]
set spine_ux [expr {$spine_ux / double($dbu) - 1.0}]
set middle   [expr {($spine_lx + $spine_ux) / 2.0}]
set die_uy   [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# Device writes come from the south. Everything else enters at the north.
set south [ports_matching {dw*}]
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $south || $name eq "clk"} {
    continue
  }
  lappend north $name
}

set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $spine_lx $spine_ux]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $spine_lx $spine_ux]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The core clock enters at the middle of the north edge, above its trunk.
place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] -force_to_die_boundary
