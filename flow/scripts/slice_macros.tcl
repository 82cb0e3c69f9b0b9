# ============================================================================
# slice_macros.tcl : SRAM placement of the two banks
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set channel $::env(SLICE_CHANNEL_WIDTH)

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Each bank is a pair of SRAMs facing each other across its channel: a at
# the west edge mirrored so that its pins face east, b past the channel with
# its pins facing west. Bank 0 is north and bank 1 south. The SRAMs are not
# turned, because their pins are on M4.
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]{0,2}([01])} $name -> bank] ||
      ![regexp {sram_?([ab])\M} $name -> side]} {
    error "slice_macros: no bank and side in $name"
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {$side eq "a"} {
    set x           $core_lx
    set orientation MY
  } else {
    set x           [expr {$core_lx + $width + $channel}]
    set orientation R0
  }
  if {$bank == 0} {
    set y [expr {$core_uy - $height}]
  } else {
    set y $core_ly
  }

  # The placer snaps the SRAM so that its pins meet M4 tracks, which can
  # lift a north SRAM past the core. It is then moved down a step at a time.
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  for {set step 1} {[[$inst getBBox] yMax] > [$core yMax] && $step <= 4} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - 0.024 * $step}]] \
      -orientation $orientation
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  puts [format "slice_macros: %-40s bank %s sram %s  %8.3f %8.3f  %s" $name $bank $side $x $y $orientation]
  incr placed
}
if {$placed != 4} {
  error "slice_macros: placed $placed SRAMs, expected 4"
}
