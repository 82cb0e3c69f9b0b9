# ============================================================================
# revb_eco_sites.tcl : new cells into the sites that fillers hold
# ============================================================================

# The filler cells of each row, in order of x, are the only free space of
# the routed top. A new cell takes a run of touching fillers at least as
# wide as itself and never moves an existing cell. A run whose widths add
# up exactly to the cell's is preferred, and any rest of a wider run is
# filled again with fillers of the same threshold voltage.

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------

proc sites_collect {block fill_masters} {
  global site_rows site_orient site_fillers site_serial
  array unset site_rows
  array unset site_orient
  set site_fillers [dict create]
  set site_serial 0

  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_orient($y) [$row getOrient]
  }

  foreach master $fill_masters {
    dict set site_fillers $master 1
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $site_fillers [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [$master getWidth] $inst]
  }
  dict for {y entries} $by_row {
    set site_rows($y) [lsort -integer -index 0 $entries]
  }
  return [dict size $by_row]
}

# Filler masters of one threshold voltage, widest first
proc sites_fill_masters {vt} {
  global site_fillers
  set masters {}
  foreach name [dict keys $site_fillers] {
    if {[string match *_ASAP7_75t_$vt $name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL"} {
        lappend masters [list [$master getWidth] $master]
      }
    }
  }
  return [lsort -integer -decreasing -index 0 $masters]
}

# ----------------------------------------------------------------------------
# Claim of a run
# ----------------------------------------------------------------------------

# Places inst at the best run near {tx ty} (database units, the cell's
# centre) and returns {removed added}: the names of the fillers taken out
# and of those put back into the rest of the run.
proc sites_claim {block inst tx ty} {
  global site_rows site_orient site_serial
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set dbu    [$block getDbUnitsPerMicron]
  set inexact_cost [expr {6 * $dbu}]

  set best {}
  set best_cost 1e18
  set rows [lsort -integer [array names site_rows]]
  for {set window [expr {3 * $dbu}]} {$window <= 200 * $dbu && ![llength $best]} {set window [expr {$window * 2}]} {
    foreach y $rows {
      set dy [expr {abs($y + $height / 2 - $ty)}]
      if {$dy > $window} {
        continue
      }
      set entries $site_rows($y)
      set count [llength $entries]
      set first [lsearch -integer -sorted -bisect -index 0 $entries [expr {$tx - $window - $width}]]
      if {$first < 0} {
        set first 0
      }
      for {set start $first} {$start < $count} {incr start} {
        set x [lindex $entries $start 0]
        if {$x > $tx + $window} {
          break
        }
        set total 0
        set stop $start
        set edge $x
        while {$stop < $count && $total < $width} {
          lassign [lindex $entries $stop] fx fw
          if {$fx != $edge} {
            break
          }
          incr total $fw
          set edge [expr {$fx + $fw}]
          incr stop
        }
        if {$total < $width} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$total != $width} {
          set cost [expr {$cost + $inexact_cost}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $start [expr {$stop - 1}] $x $total]
        }
      }
    }
  }
  if {![llength $best]} {
    error "revb_eco: no filler run for [$inst getName] near ([expr {$tx / $dbu}], [expr {$ty / $dbu}]) um"
  }

  lassign $best y start stop x total
  set entries $site_rows($y)
  set removed {}
  set vt R
  foreach entry [lrange $entries $start $stop] {
    set filler [lindex $entry 2]
    regexp {_ASAP7_75t_(\w+)$} [[$filler getMaster] getName] -> vt
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $site_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # The rest of a wider run gets fillers again, widest first.
  set added {}
  set refill {}
  set rest [expr {$total - $width}]
  set edge [expr {$x + $width}]
  foreach candidate [sites_fill_masters $vt] {
    lassign $candidate fw fmaster
    while {$rest >= $fw} {
      set name revb_eco_fill_[incr site_serial]
      set filler [odb::dbInst_create $block $fmaster $name]
      $filler setOrient $site_orient($y)
      $filler setLocation $edge $y
      $filler setPlacementStatus PLACED
      lappend refill [list $edge $fw $filler]
      lappend added $name
      incr edge $fw
      incr rest -$fw
    }
  }
  if {$rest != 0} {
    error "revb_eco: [expr {$rest}] database units left unfilled beside [$inst getName]"
  }
  set site_rows($y) [concat [lrange $entries 0 [expr {$start - 1}]] $refill [lrange $entries [expr {$stop + 1}] end]]
  return [list $removed $added]
}
