# ============================================================================
# slice_floorplan.tcl : slice core sized from cell area
# ============================================================================

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set util     $::env(SLICE_UTILIZATION)
set halo     $::env(SLICE_MACRO_HALO)
set margin   $::env(SLICE_DIE_MARGIN)

# Site and row pitch
set site "NULL"
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "slice_floorplan: site $::env(PLACE_SITE) not found"
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Area with scan flip-flops
# ----------------------------------------------------------------------------

# Each DFFHQN is counted at the size of the SDFH that replaces it after the
# floorplan, so that the utilization holds once scan is in.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 4} {
  error "slice_floorplan: expected 4 SRAMs, found [llength $macros]"
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# The two banks stack north and south, so the height is two SRAMs and their
# halos. The width follows from the utilization.
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set rows         [expr {int(ceil((2 * $macro_height + 2 * $halo) / $row_height))}]
set core_height  [expr {$rows * $row_height}]
set core_target  [expr {($cell_area + $macro_area) / $util}]
set sites        [expr {int(ceil($core_target / $core_height / $site_width))}]

# A grade that keeps another grade's outline gives the core width instead.
if {[info exists ::env(SLICE_CORE_WIDTH)] && $::env(SLICE_CORE_WIDTH) ne ""} {
  set sites [expr {int(round($::env(SLICE_CORE_WIDTH) / $site_width))}]
}
set core_width   [expr {$sites * $site_width}]

set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/slice_floorplan.rpt w]
puts $report [format "%-26s %10.1f um2" "cell area with scan"  $cell_area]
puts $report [format "%-26s %10.1f um2" "SRAM area"            $macro_area]
puts $report [format "%-26s %10.3f"     "utilization target"   $util]
puts $report [format "%-26s %10.3f um"  "core width"           $core_width]
puts $report [format "%-26s %10.3f um"  "core height"          $core_height]
puts $report [format "%-26s %10.3f"     "utilization"          \
                [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-26s %10.3f um"  "die width"            $die_width]
puts $report [format "%-26s %10.3f um"  "die height"           $die_height]
close $report
puts "slice_floorplan: core $core_width x $core_height um, die $die_width x $die_height um"
