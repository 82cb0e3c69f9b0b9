# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Whether a flip-flop's clock comes straight from a clock gate
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Driver chain left without loads, removed back to its source
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    set next  "NULL"
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Flip-flops are ordered along a serpentine of horizontal bands and cut into
# chains of equal length, so that each chain covers one stretch of the block.
set band        10.0
set inverter    [$db findMaster $::env(SCAN_INVERTER)]
if {$inverter eq "NULL"} {
  error "scan_stitch: no master $::env(SCAN_INVERTER)"
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {clock first count} $::env(SCAN_PLAN) {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flip-flop on clock $clock"
  }
  set keyed {}
  foreach entry [dict get $flops $clock] {
    lassign $entry inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set total   [llength $ordered]

  for {set chain 0} {$chain < $count} {incr chain} {
    set port  [expr {$first + $chain}]
    set start [expr {$chain * $total / $count}]
    set stop  [expr {($chain + 1) * $total / $count - 1}]

    # A chain ends on a free-running flip-flop, the one nearest its end. A
    # gated one is clocked later by its gate and tree, and the scan output
    # then misses its functional budget. A stretch of gated flip-flops only
    # borrows the next free one along the serpentine from the chains after it.
    for {set index $stop} {$index >= $start} {incr index -1} {
      if {![behind_gate [lindex $ordered $index 2]]} {
        break
      }
    }
    if {$index < $start} {
      for {set index [expr {$stop + 1}]} {$index < $total} {incr index} {
        if {![behind_gate [lindex $ordered $index 2]]} {
          break
        }
      }
    }
    if {$index < $start || $index >= $total} {
      error "scan_stitch: chain $port has no flip-flop outside a clock gate"
    }
    if {$index != $stop} {
      set last    [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      set ordered [linsert $ordered $stop $last]
    }
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no port scan_in\[$port\] or scan_out\[$port\]"
    }

    set previous [$scan_in getNet]
    foreach entry [lrange $ordered $start $stop] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Every stage passes QN to the next SI, so a chain of odd length comes
    # out inverted. An inverter at its end makes every chain a plain delay.
    set length [expr {$stop - $start + 1}]
    if {$length % 2} {
      set tail [odb::dbInst_create $block $inverter "scan_tail_$port"]
      set tail_net [odb::dbNet_create $block "scan_tail_${port}_out"]
      [$tail findITerm A] connect $previous
      [$tail findITerm Y] connect $tail_net
      set last [lindex $ordered $stop 2]
      $tail setLocation {*}[$last getLocation]
      $tail setPlacementStatus PLACED
      set previous $tail_net
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded $old

    puts $report [format "chain %2d  clock %-5s  flip-flops %5d  inverted end %s" \
                    $port $clock $length [expr {$length % 2 ? "yes" : "no"}]]
  }
}
close $report
global_connect
puts "scan_stitch: chains written to $::env(REPORTS_DIR)/scan_chains.rpt"
