# ============================================================================
# slack_guard.tcl : cells with ample setup slack kept from repair
# ============================================================================

# Sourced by the hooks around a repair. A cell whose every path keeps more
# than REPAIR_GUARD_SLACK ps of setup slack at SS is set dont_touch, so
# that neither repair_design nor repair_timing upsizes it or swaps it to
# SLVT. Nets stay free, so slew, load and hold are still mended by
# buffers. The cells are freed again before the stage writes its database.
proc slack_guard_set {} {
  if {[info exists ::slack_guard_cells] && [llength $::slack_guard_cells]} {
    error "slack_guard: cells are still guarded"
  }
  set limit $::env(REPAIR_GUARD_SLACK)
  estimate_parasitics -placement
  set worst [dict create]
  foreach pin [get_pins -quiet -filter "direction == output" -of_objects [get_cells *]] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![dict exists $worst $inst] || $slack < [dict get $worst $inst]} {
      dict set worst $inst $slack
    }
  }

  # Cells that are dont_touch already stay so after the repair.
  set ::slack_guard_cells {}
  dict for {inst slack} $worst {
    if {$slack > $limit && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::slack_guard_cells $inst
    }
  }
  puts [format "slack_guard: %d of %d timed cells above %s ps of setup slack set dont_touch" \
          [llength $::slack_guard_cells] [dict size $worst] $limit]
}

proc slack_guard_release {} {
  if {![info exists ::slack_guard_cells]} {
    error "slack_guard: no cells were guarded"
  }
  foreach inst $::slack_guard_cells {
    $inst setDoNotTouch 0
  }
  puts "slack_guard: [llength $::slack_guard_cells] cells freed"
  set ::slack_guard_cells {}
}
