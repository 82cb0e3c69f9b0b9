# ============================================================================
# gate_clone.tcl : clock gates cloned and placed at their clusters
# ============================================================================

# Sourced by the clock tree hooks before the tree is built. Each gate's
# loads are grouped by single linkage, loads closer than GATE_CLONE_GAP um
# joining one cluster. A cluster of fewer than GATE_CLONE_MIN_LOADS loads
# joins the nearest larger one. The largest cluster keeps the gate, and
# every other gets a copy of it on the same clock, enable and test enable
# nets. Each gate ends at the mean place of its loads.
proc gate_clone_run {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {$::env(GATE_CLONE_GAP) * $dbu}]
  set least $::env(GATE_CLONE_MIN_LOADS)

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set report [open $::env(REPORTS_DIR)/gate_clone.rpt w]
  puts $report [format "%-72s %6s %8s %8s %7s" gate loads x y cluster]
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      error "gate_clone: [$gate getName] drives no net"
    }

    # Loads and their places
    set loads {}
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads $iterm
      lappend points [list $x $y]
    }
    set count [llength $loads]
    if {$count == 0} {
      error "gate_clone: [$gate getName] has no loads"
    }

    # Single linkage
    set label {}
    for {set i 0} {$i < $count} {incr i} {
      lappend label $i
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] xi yi
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] xj yj
        if {abs($xi - $xj) + abs($yi - $yj) > $gap} {
          continue
        }
        set keep [lindex $label $i]
        set drop [lindex $label $j]
        if {$keep == $drop} {
          continue
        }
        for {set k 0} {$k < $count} {incr k} {
          if {[lindex $label $k] == $drop} {
            lset label $k $keep
          }
        }
      }
    }
    set members [dict create]
    for {set i 0} {$i < $count} {incr i} {
      dict lappend members [lindex $label $i] $i
    }

    # Small clusters join the nearest large one, by their centres
    set centre [dict create]
    dict for {key list} $members {
      set sx 0.0
      set sy 0.0
      foreach i $list {
        lassign [lindex $points $i] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      dict set centre $key [list [expr {$sx / [llength $list]}] [expr {$sy / [llength $list]}]]
    }
    set large {}
    dict for {key list} $members {
      if {[llength $list] >= $least} {
        lappend large $key
      }
    }
    if {![llength $large]} {
      set most 0
      dict for {key list} $members {
        if {[llength $list] > $most} {
          set most [llength $list]
          set large [list $key]
        }
      }
    }
    dict for {key list} $members {
      if {$key in $large} {
        continue
      }
      lassign [dict get $centre $key] x y
      set best ""
      foreach other $large {
        lassign [dict get $centre $other] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      dict set members $best [concat [dict get $members $best] $list]
      dict unset members $key
    }

    # Largest cluster first, so that it keeps the gate
    set order [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
                 [lmap key [dict keys $members] {list $key [dict get $members $key]}]]
    set index 0
    foreach entry $order {
      set list [lindex $entry 1]
      set sx 0.0
      set sy 0.0
      foreach i $list {
        lassign [lindex $points $i] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {round($sx / [llength $list])}]
      set y [expr {round($sy / [llength $list])}]

      if {$index == 0} {
        set copy $gate
      } else {
        set name "[$gate getName]_clone_$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        if {$copy eq "NULL"} {
          error "gate_clone: cannot create $name"
        }
        foreach pin {CLK ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net eq "NULL"} {
            error "gate_clone: [$gate getName]/$pin is not connected"
          }
          [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach i $list {
          set iterm [lindex $loads $i]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
      $copy setPlacementStatus PLACED
      puts $report [format "%-72s %6d %8.2f %8.2f %7d" [$copy getName] [llength $list] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $index]
      incr index
    }
  }
  close $report
  puts "gate_clone: [llength $gates] gates, $clones clones, [expr {[llength $gates] + $clones}] in all"
  return [expr {[llength $gates] + $clones}]
}
