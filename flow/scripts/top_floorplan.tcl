# ============================================================================
# top_floorplan.tcl : top die from slice size, spine and channel
# ============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set spine   $::env(TOP_SPINE_WIDTH)
set channel $::env(TOP_CHANNEL_HEIGHT)
set aspect  $::env(TOP_ASPECT)
set margin  $::env(TOP_DIE_MARGIN)

set slice [$db findMaster dbu_slice]
if {$slice eq "NULL"} {
  error "top_floorplan: no master dbu_slice"
}
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

set site "NULL"
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Spine and channel
# ----------------------------------------------------------------------------

# Two slices stand in each column with the channel between them. A narrow
# slice widens the spine until the die is about 2:3 again.
set channel     [expr {ceil($channel / $row_height) * $row_height}]
set core_height [expr {2 * $slice_height + $channel}]
set die_height  [expr {$core_height + 2 * $margin}]
set needed      [expr {$aspect * $die_height - 2 * $margin - 2 * $slice_width}]
if {$needed > $spine} {
  set spine $needed
}
set spine       [expr {ceil($spine / $site_width) * $site_width}]
set core_width  [expr {2 * $slice_width + $spine}]
set die_width   [expr {$core_width + 2 * $margin}]

if {$channel > 10.0} {
  error "top_floorplan: channel of $channel um is over 10 um"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/top_floorplan.rpt w]
puts $report [format "%-20s %10.3f x %.3f um" "slice"   $slice_width $slice_height]
puts $report [format "%-20s %10.3f um"        "spine"   $spine]
puts $report [format "%-20s %10.3f um"        "channel" $channel]
puts $report [format "%-20s %10.3f x %.3f um" "core"    $core_width $core_height]
puts $report [format "%-20s %10.3f x %.3f um" "die"     $die_width $die_height]
puts $report [format "%-20s %10.3f"           "aspect"  [expr {$die_width / $die_height}]]
close $report
puts "top_floorplan: die $die_width x $die_height um, spine $spine um, channel $channel um"
