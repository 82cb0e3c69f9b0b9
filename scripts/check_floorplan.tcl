# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# ============================================================================

set level   $::env(CHECK_LEVEL)
set passed  0
set failed  0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-26s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$level ni {dbu_slice dbu_top}} {
  result inputs 0 "unknown level $level"
  finish
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
  if {![file readable $file]} {
    result inputs 0 "missing $file"
    finish
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# A DEF carries no core area: the core is what the rows and macros cover.
set boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
  result inputs 0 "no rows in $::env(CHECK_DEF)"
  finish
}
set core_lx [um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]]
set core_ly [um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]]
set core_ux [um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]]
set core_uy [um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]

# Settings of the flow, as make variables of the level's config.mk
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    result settings 0 "no $name in $::env(CHECK_CONFIG)"
    finish
  }
  return [dict get $settings $name]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [expr {$level eq "dbu_slice" ? "M6" : "M7"}]
result routing_layers [expr {[setting MAX_ROUTING_LAYER] eq $top_layer && [setting MIN_ROUTING_LAYER] eq "M2"}] \
  "signal M2 to [setting MAX_ROUTING_LAYER], plan M2 to $top_layer"

set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set unplaced  {}
set misplaced {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    lappend unplaced $name
    continue
  }
  dict set positions $name [list [um $x] [um $y]]
}
result pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"

set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

if {$level eq "dbu_slice"} {
  set middle [expr {($die_ly + $die_uy) / 2.0}]
  set height [expr {$die_uy - $die_ly}]
  dict for {name position} $positions {
    lassign $position x y
    set side_ok [expr {abs($x - $die_ux) < 0.5}]
    if {[string match {req0_*} $name] || [string match {rsp0_*} $name] || [string match {evt0_*} $name]} {
      set zone_ok [expr {$y > $middle}]
    } elseif {[string match {req1_*} $name] || [string match {rsp1_*} $name] || [string match {evt1_*} $name]} {
      set zone_ok [expr {$y < $middle}]
    } elseif {[string match {wake_vec*} $name]} {
      set zone_ok [expr {abs($y - $middle) < 0.15 * $height}]
    } elseif {$name eq "clk"} {
      set zone_ok [expr {abs($y - $middle) < 2.0}]
    } else {
      set zone_ok 1
    }
    if {!$side_ok || !$zone_ok} {
      lappend misplaced $name
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off the east edge or their zone [lrange $misplaced 0 4]"
} else {
  # The spine lies between the slices of the west and the east column.
  set spine_lx $die_lx
  set spine_ux $die_ux
  foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMax]] < ($die_lx + $die_ux) / 2.0} {
      set spine_lx [expr {max($spine_lx, [um [$box xMax]])}]
    } else {
      set spine_ux [expr {min($spine_ux, [um [$box xMin]])}]
    }
  }
  dict for {name position} $positions {
    lassign $position x y
    set edge_y [expr {[string match {dw*} $name] ? $die_ly : $die_uy}]
    if {abs($y - $edge_y) > 0.5 || $x < $spine_lx || $x > $spine_ux} {
      lappend misplaced $name
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge or the spine [lrange $misplaced 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {$level eq "dbu_slice"} {
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend srams $inst
    }
  }
  result sram_count [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"

  set wrong {}
  set edge_a {}
  foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![regexp {bank[^0-9]{0,2}([01])} $name -> bank] || ![regexp {sram_?([ab])\M} $name -> side]} {
      lappend wrong "$name unnamed"
      continue
    }
    set orient [$inst getOrient]
    if {$side eq "a" && ($orient ne "MY" || abs([um [$box xMin]] - $core_lx) > 0.5)} {
      lappend wrong "$name $orient not MY at the west edge"
    }
    if {$side eq "b" && $orient ne "R0"} {
      lappend wrong "$name $orient not R0"
    }
    if {$bank == 0 && abs([um [$box yMax]] - $core_uy) > 0.5} {
      lappend wrong "$name not at the north edge"
    }
    if {$bank == 1 && abs([um [$box yMin]] - $core_ly) > 0.5} {
      lappend wrong "$name not at the south edge"
    }
    dict set edge_a $bank$side [list [um [$box xMin]] [um [$box xMax]]]
  }
  foreach bank {0 1} {
    if {[dict exists $edge_a ${bank}a] && [dict exists $edge_a ${bank}b]} {
      set channel [expr {[lindex [dict get $edge_a ${bank}b] 0] - [lindex [dict get $edge_a ${bank}a] 1]}]
      if {$channel < 23.0 || $channel > 29.0} {
        lappend wrong "bank $bank channel [format %.2f $channel] um, plan about 26"
      }
      set strip [expr {$core_ux - [lindex [dict get $edge_a ${bank}b] 1]}]
      if {$strip < 15.0} {
        lappend wrong "bank $bank strip [format %.2f $strip] um, under 15"
      }
    }
  }
  result sram_placement [expr {[llength $wrong] == 0}] [join [concat $wrong [list "orientations, edges and channels"]] "; "]
} else {
  set wrong {}
  set width [expr {$die_ux - $die_lx}]
  set height [expr {$die_uy - $die_ly}]
  set slices [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dbu_slice" && [regexp {u_slice([0-3])$} [$inst getName] -> index]} {
      dict set slices $index $inst
    }
  }
  if {[dict size $slices] != 4} {
    lappend wrong "[dict size $slices] slices"
  } else {
    foreach {index orient west north} {0 R0 1 1  1 R0 1 0  2 MY 0 1  3 MY 0 0} {
      set inst [dict get $slices $index]
      set box  [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        lappend wrong "u_slice$index [$inst getOrient] not $orient"
      }
      set x_ok [expr {$west ? abs([um [$box xMin]] - $core_lx) < 0.5 : abs([um [$box xMax]] - $core_ux) < 0.5}]
      set y_ok [expr {$north ? abs([um [$box yMax]] - $core_uy) < 0.5 : abs([um [$box yMin]] - $core_ly) < 0.5}]
      if {!$x_ok || !$y_ok} {
        lappend wrong "u_slice$index not in its corner"
      }
    }
    foreach {north south} {0 1 2 3} {
      set gap [expr {[um [[[dict get $slices $north] getBBox] yMin]] - [um [[[dict get $slices $south] getBBox] yMax]]}]
      if {$gap > 10.0} {
        lappend wrong "channel of [format %.2f $gap] um over 10"
      }
    }
  }
  set aspect [expr {$width / $height}]
  if {abs($aspect - 2.0 / 3.0) > 0.05} {
    lappend wrong "die [format "%.1f x %.1f" $width $height] um, aspect [format %.3f $aspect]"
  }
  result slice_placement [expr {[llength $wrong] == 0}] \
    [join [concat $wrong [list "die [format "%.1f x %.1f" $width $height] um"]] "; "]

  # Each channel between slices is under a hard blockage.
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      incr covered
    }
  }
  result channel_blockage [expr {$covered >= 2}] "$covered hard placement blockages, 2 channels"
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# No row may come within the 2 um halo of a macro.
set halo     2.0
set tolerance 0.01
set intruding {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$rbox xMin]] < [um [$box xMax]] + $halo - $tolerance &&
        [um [$box xMin]] - $halo + $tolerance < [um [$rbox xMax]] &&
        [um [$rbox yMin]] < [um [$box yMax]] + $halo - $tolerance &&
        [um [$box yMin]] - $halo + $tolerance < [um [$rbox yMax]]} {
      lappend intruding [$row getName]
      break
    }
  }
}
result macro_halo [expr {[llength $intruding] == 0}] "[llength $intruding] rows inside a $halo um halo"

# Every point of every row lies within 30 um of a tap on that row.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set far_rows {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  set start [um [$rbox xMin]]
  set stop  [um [$rbox xMax]]
  set centres {}
  if {[dict exists $taps [$rbox yMin]]} {
    foreach centre [lsort -real [dict get $taps [$rbox yMin]]] {
      if {$centre >= $start && $centre <= $stop} {
        lappend centres $centre
      }
    }
  }
  if {[llength $centres] == 0} {
    lappend far_rows [$row getName]
    continue
  }
  set gap [expr {max([lindex $centres 0] - $start, $stop - [lindex $centres end])}]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set gap [expr {max($gap, ([lindex $centres $i] - [lindex $centres [expr {$i - 1}]]) / 2.0)}]
  }
  if {$gap > 30.0} {
    lappend far_rows [$row getName]
  }
}
result tap_distance [expr {[llength $far_rows] == 0}] "[llength $far_rows] rows with a point over 30 um from a tap"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The specification sizes the slice from its netlist's cells, with scan
# flip-flops, and its SRAMs at 56%. Taps, tie cells and the buffers that
# placement inserts at the ports and in its timing repair are not part of
# that figure, so they are left out of the judged utilization and shown in
# the total, which is only reported.
if {$level eq "dbu_slice"} {
  set area  0.0
  set added 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match TAPCELL* $name] || [string match TIE* $name]
        || [regexp {^(input|output|rebuffer|split|wire|max_length|load_slew|place)[0-9]+$} [$inst getName]]} {
      set added [expr {$added + $cell_area}]
    } else {
      set area [expr {$area + $cell_area}]
    }
  }
  set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set utilization [expr {$area / $core_area}]
  set total       [expr {($area + $added) / $core_area}]
  set figure [format "%.1f%% of %.0f um2, netlist cells and SRAMs" [expr {100 * $utilization}] $core_area]
  if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    puts [format "INFO  %-26s %s, routed, not judged: the plan's 56 +-2 applies to the placed layout" utilization $figure]
  } else {
    result utilization [expr {abs($utilization - 0.56) <= 0.02}] "$figure, plan 56 +-2"
  }
  puts [format "INFO  %-26s %.1f%% with taps, tie cells and placement's buffers (%.0f um2), not judged" \
          utilization_total [expr {100 * $total}] $added]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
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

# A buffer or inverter of any family (BUF, INV, CKINVDC, HB): one signal
# input, one output Y
proc repeater {master} {
  set inputs 0
  set output 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT" && [$mterm getName] eq "Y"} {
      incr output
    }
  }
  return [expr {$inputs == 1 && $output == 1}]
}

# A net and the nets behind buffers and inverters that it drives
proc repeated_nets {net} {
  set found [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater [$inst getMaster]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
            lappend found $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set plan [setting SCAN_PLAN]
set expected [expr {$level eq "dbu_slice" ? {clk 0 4} : {clk 16 4 hclk 20 1}}]
result scan_plan [expr {$plan eq $expected}] "plan '$plan', expected '$expected'"

set chains 0
set problems {}
set lengths [dict create]
foreach {clock first count} $expected {
  for {set port $first} {$port < $first + $count} {incr port} {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend problems "no port $port"
      continue
    }

    # Follow SI pins from scan_in to scan_out. Buffers and inverters that
    # the flow put on a chain's nets are passed through.
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
      set reached [repeated_nets $net]
      if {[llength [lsearch -all -inline $reached [$scan_out getNet]]] > 0} {
        set ended 1
        break
      }
      set next_flops {}
      foreach candidate $reached {
        foreach iterm [$candidate getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next_flops [$iterm getInst]
          }
        }
      }
      if {[llength $next_flops] != 1} {
        if {[llength $next_flops] > 1} {
          lappend problems "chain $port forks after $length flip-flops"
        }
        break
      }
      set inst [lindex $next_flops 0]
      incr length
      if {[string match *meta_q* [$inst getName]]} {
        lappend problems "chain $port holds [$inst getName]"
      }
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $clock} {
        lappend problems "chain $port has [$inst getName] on clock '$root'"
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended || $length == 0} {
      lappend problems "chain $port broken after $length flip-flops"
      continue
    }
    incr chains
    dict lappend lengths $clock $length
  }
}
dict for {clock values} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$spread > 1} {
    lappend problems "chains on $clock differ by $spread flip-flops"
  }
}
set wanted 0
foreach {clock first count} $expected {
  incr wanted $count
}
result scan_chains [expr {$chains == $wanted && [llength $problems] == 0}] \
  [join [concat [lrange $problems 0 4] [list "$chains of $wanted chains, lengths $lengths"]] "; "]

finish
