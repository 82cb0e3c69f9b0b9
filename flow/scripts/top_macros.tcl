# ============================================================================
# top_macros.tcl : slice placement and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slices 0 (north-west) and 1 (south-west) stand as drawn. Slices 2
# (north-east) and 3 (south-east) are mirrored about the north-south axis,
# so every slice has its pins on the spine.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbu_slice"} {
    continue
  }
  if {![regexp {u_slice([0-3])$} [$inst getName] -> index]} {
    error "top_macros: unexpected slice name [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 4} {
  error "top_macros: found [dict size $slices] slices, expected 4"
}

foreach index {0 1 2 3} {
  set inst   [dict get $slices $index]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$index < 2} {
    set x           $core_lx
    set orientation R0
  } else {
    set x           [expr {$core_ux - $width}]
    set orientation MY
  }
  if {$index % 2 == 0} {
    set y [expr {$core_uy - $height}]
  } else {
    set y $core_ly
  }

  # The placer snaps a slice so that its pins meet the tracks, which can
  # push it past the core. It is then moved in a step at a time.
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  for {set step 1} {$step <= 4} {incr step} {
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMax] && [$box xMax] <= [$core xMax]} {
      break
    }
    $inst setPlacementStatus PLACED
    set dx [expr {[$box xMax] > [$core xMax] ? -0.054 * $step : 0}]
    set dy [expr {[$box yMax] > [$core yMax] ? -0.024 * $step : 0}]
    place_macro -macro_name $name -location [list [expr {$x + $dx}] [expr {$y + $dy}]] \
      -orientation $orientation
  }
  set box [$inst getBBox]
  puts [format "top_macros: %-10s %8.3f %8.3f  %s" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channel between the north and south slice of each column holds no
# logic.
foreach {north south} {0 1 2 3} {
  set upper [[dict get $slices $north] getBBox]
  set lower [[dict get $slices $south] getBBox]
  odb::dbBlockage_create $block \
    [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]
  puts "top_macros: channel blockage [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]"
}
