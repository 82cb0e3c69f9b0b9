# ============================================================================
# top_clock.tcl : core clock trunk down the spine
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master  [$db findMaster $::env(TOP_CLOCK_TRUNK_CELL)]
set driver_master [$db findMaster $::env(TOP_CLOCK_SLICE_CELL)]
if {$trunk_master eq "NULL" || $driver_master eq "NULL"} {
  error "top_clock: no master $::env(TOP_CLOCK_TRUNK_CELL) or $::env(TOP_CLOCK_SLICE_CELL)"
}

# Buffer at a place in microns, fed by a net, driving a new net
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master ${name}_buffer]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_cells ${name}_buffer
  lappend ::clock_trunk_nets  $name
  return $net
}

# Loads of a net moved to another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set ::clock_trunk_cells {}
set ::clock_trunk_nets  {}

# ----------------------------------------------------------------------------
# Clock port and slice pins
# ----------------------------------------------------------------------------

set port [$block findBTerm clk]
set root [$port getNet]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set slice_pins {}
set spine_loads {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "dbu_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend spine_loads $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "top_clock: found [llength $slice_pins] slice clock pins on clk, expected 4"
}

# The pins of slices 0 and 2 stand at the same height, and so do those of
# slices 1 and 3. The hub lies half way between the two heights.
set north_y -1e9
set south_y 1e9
set spine_lx -1e9
set spine_ux 1e9
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set north_y [expr {max($north_y, $y)}]
  set south_y [expr {min($south_y, $y)}]
  set inst_box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set spine_lx [expr {max($spine_lx, [$inst_box xMax] / double($dbu))}]
  } else {
    set spine_ux [expr {min($spine_ux, [$inst_box xMin] / double($dbu))}]
  }
}
set middle_x [expr {($spine_lx + $spine_ux) / 2.0}]
set hub_y    [expr {($north_y + $south_y) / 2.0}]

# ----------------------------------------------------------------------------
# Trunk from the north edge to the hub
# ----------------------------------------------------------------------------

set step   $::env(TOP_CLOCK_TRUNK_STEP)
set length [expr {$port_y - $hub_y}]
set stages [expr {max(1, int(ceil($length / $step)))}]
set net    $root
for {set stage 1} {$stage <= $stages} {incr stage} {
  set y [expr {$port_y - $length * ($stage - 0.5) / $stages}]
  if {$stage == $stages} {
    set y $hub_y
  }
  set net [trunk_buffer "clock_trunk_$stage" $trunk_master $net $middle_x $y]
}
set hub $net

# ----------------------------------------------------------------------------
# Branches to the slice pins
# ----------------------------------------------------------------------------

# Each branch stands on the spine's centre line at the height of its two
# slice pins and drives one buffer at each of them.
set offset 1.5
foreach side {north south} branch_y [list $north_y $south_y] {
  set branch [trunk_buffer "clock_branch_$side" $trunk_master $hub $middle_x $branch_y]
  foreach iterm $slice_pins {
    set box [$iterm getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($y - $branch_y) > 1.0} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getOrient] eq "R0"} {
      set x [expr {$spine_lx + $offset}]
    } else {
      set x [expr {$spine_ux - $offset - [$driver_master getWidth] / double($dbu)}]
    }
    set name "clock_[$inst getName]"
    set drive_net [trunk_buffer $name $driver_master $branch $x $y]
    move_loads [list $iterm] $drive_net
  }
}

# ----------------------------------------------------------------------------
# Spine root
# ----------------------------------------------------------------------------

# Every other load of the core clock hangs on one root beside the hub, so
# that the tree builder balances the north and the south end of the spine
# in one tree. Two roots, one for each half, left the halves 80 ps apart.
set spine_root [trunk_buffer clock_spine $trunk_master $hub [expr {$middle_x + $offset}] $hub_y]
move_loads $spine_loads $spine_root

# ----------------------------------------------------------------------------
# Rules and protection
# ----------------------------------------------------------------------------

# The trunk is wide and spaced out, and neither the tree builder nor repair
# may change it.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M2:M7 *2}
foreach name $::clock_trunk_nets {
  if {$name eq "clock_spine"} {
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch $name
}
foreach name $::clock_trunk_cells {
  set_dont_touch $name
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Gates are copied for far clusters of their flip-flops and placed among
# them. The trees behind the gates are then built first, so that the spine
# tree is balanced against each gate and its own tree. Built together, the
# gated registers came about 150 ps after the others.
source [file join [file dirname [info script]] gate_clone.tcl]
gate_clone_run
detailed_placement

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets {*}$::env(TOP_CTS_ARGS)

# The flow's own call builds the spine tree and the fabric clock.
set tree_nets [list clock_spine [[[$block findBTerm hclk] getNet] getName]]
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $::env(TOP_CTS_ARGS)]

set report [open $::env(REPORTS_DIR)/clock_trunk.rpt w]
puts $report [format "%-24s %10s %10s" cell x y]
foreach name $::clock_trunk_cells {
  lassign [[$block findInst $name] getLocation] x y
  puts $report [format "%-24s %10.3f %10.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report [format "%-24s %10d" "spine loads" [llength $spine_loads]]
puts $report [format "%-24s %10d" "gated clocks" [llength $gated_nets]]
close $report
puts "top_clock: trunk of $stages stages to the hub at $middle_x $hub_y, [llength $gated_nets] gated clocks"
