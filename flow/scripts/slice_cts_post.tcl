# ============================================================================
# slice_cts_post.tcl : SRAMs onto the register tree, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Leaf nets of the register tree, each with the place of its driver. The
# tree is followed from the clock port through buffers alone, so that the
# SRAMs stand level with the ungated flip-flops, never behind a gate.
set leaves [dict create]
set nets   [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set flip_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      incr flip_flops
    }
  }
  if {$flip_flops == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      dict set leaves [$net getName] [list $net $x $y]
    }
  }
}
if {[dict size $leaves] == 0} {
  error "slice_cts_post: no ungated leaf net of the clock tree found"
}

# Each SRAM gets a buffer of its own beside its clock pin, of the same cell
# as the nearest leaf buffer and fed by that buffer's input net, so that it
# stands level with the leaves. On the leaf net itself, 30 um away, the
# SRAMs were clocked 60 ps after the registers.
set ::sram_leaf_nets [dict create]
set index 0
foreach entry $::slice_sram_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  dict set ::sram_leaf_nets $index $best
  set parent [[$leaf_driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "slice_cts_post: leaf buffer [$leaf_driver getName] has no input net"
  }

  # West of the pin for an SRAM facing east, east of it otherwise
  set side [expr {$pin_x > ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? 1 : -1}]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "sram_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "slice_cts_post: %-32s clk by %s (%s) from %s" \
          $name [$buffer getName] [[$leaf_driver getMaster] getName] [$parent getName]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock feeds by arrival
# ----------------------------------------------------------------------------

# With most flip-flops behind gates the ungated leaves are few and far
# apart, and a buffer fed beside the nearest one clocked the SRAMs 25 to
# 40 ps after the flip-flops. Each SRAM buffer is therefore tried on its
# leaf net and on every buffered net above it, and keeps the feed whose
# arrival at SS comes nearest the flip-flops' mean. The clock port's own
# net is left out: four SRAM buffers on it delayed the whole tree by
# 100 ps.
set flop_pins {}
foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] {
  if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend flop_pins $pin
  }
}
proc mean_flop_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set index 0
foreach entry $::slice_sram_clocks {
  set name   [lindex $entry 0]
  set buffer [$block findInst "sram_clock_buffer_$index"]
  set input  [$buffer findITerm A]
  set feed   [$input getNet]

  # Leaf net under the feed, then the feed and the nets above it
  set candidates [list [dict get $::sram_leaf_nets $index]]
  set net $feed
  while {$net ne "NULL"} {
    set above "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend candidates $net
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $above
  }

  set best ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set target  [mean_flop_arrival $flop_pins]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $best_target)} {
      set best $net
      set best_arrival $arrival
      set best_target  $target
    }
  }
  $input disconnect
  $input connect $best
  puts [format "slice_cts_post: %-32s fed from %s, %.1f ps against the flip-flops' %.1f ps" \
          $name [$best getName] $best_arrival $best_target]
  incr index
}
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "slice_cts_post: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source [file join [file dirname [info script]] slack_guard.tcl]
slack_guard_set
repair_timing_helper
slack_guard_release
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "slice_cts_post: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
