# ============================================================================
# slice_cts_post.tcl : SRAMs onto the register tree, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Whether a clock net is reached from the clock port through buffers alone.
# Leaves behind a clock gate are left out, because an SRAM hung there would
# be clocked only while the gate is open.
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Leaf nets of the register tree, each with the place of its driver
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]] || ![ungated_clock_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict set leaves [$net getName] [list $net $x $y]
    }
  }
}
if {[dict size $leaves] == 0} {
  error "slice_cts_post: no leaf net of the clock tree found"
}

# Each SRAM gets a buffer of its own beside its clock pin, of the same cell
# as the nearest leaf buffer and fed by that buffer's input net, so that it
# stands level with the leaves. On the leaf net itself, 30 um away, the
# SRAMs were clocked 60 ps after the registers.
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

puts "slice_cts_post: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "slice_cts_post: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
