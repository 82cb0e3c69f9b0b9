# ============================================================================
# clock_tree.tcl : clock insertion delay and skew of one level
# ============================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock_tree: missing or empty input $path"
  }
  return $path
}

set level  [input CLOCK_LEVEL]
set corner [input CLOCK_CORNER]
set report [input CLOCK_REPORT]
set sdc    [input_file [input CLOCK_SDC]]
if {$level ni {slice top flat}} {
  error "clock_tree: unknown level $level"
}
set libraries {}
foreach library [input CLOCK_LIBS] {
  lappend libraries [input_file $library]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# The slice is read from its routed database. The top is read from its
# exported netlist and parasitics, whose instance names the database does
# not carry, with the slice's timing view or, flat, with its netlist.
if {$level eq "slice"} {
  foreach library $libraries {
    read_liberty $library
  }
  read_db [input_file [input CLOCK_DB]]
  read_spef [input_file [input CLOCK_SPEF]]
} else {
  foreach lef [input CLOCK_LEFS] {
    read_lef [input_file $lef]
  }
  foreach library $libraries {
    read_liberty $library
  }
  if {$level eq "flat"} {
    read_verilog [input_file [input CLOCK_SLICE_NETLIST]]
  }
  read_verilog [input_file [input CLOCK_TOP_NETLIST]]
  link_design -hier dbu_top
  read_spef [input_file [input CLOCK_TOP_SPEF]]
  if {$level eq "flat"} {
    set slice_spef [input_file [input CLOCK_SLICE_SPEF]]
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }
}

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion delay is the tree's own, so the on-chip variation derates of
# the SDC are taken off.
unset_timing_derate

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

# Clock pins of the registers, SRAMs and slices of one clock
proc sinks {clock} {
  return [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]]
}

proc lib_cell {pin} {
  return [get_property [get_property $pin instance] ref_name]
}

set groups [dict create]
if {$level eq "slice"} {
  foreach pin [sinks clk] {
    set kind [expr {[string match fakeram* [lib_cell $pin]] ? "sram_clock_pins" : "flip_flops"}]
    dict lappend groups $kind $pin
    dict lappend groups all_sinks $pin
  }
} elseif {$level eq "top"} {
  foreach pin [sinks clk] {
    set cell [lib_cell $pin]
    if {[string match dbu_slice* $cell]} {
      set name [get_full_name $pin]
      dict lappend groups "[lindex [split $name /] 0]_clk_pin" $pin
      dict lappend groups slice_clk_pins $pin
    } else {
      dict lappend groups spine_flip_flops $pin
    }
  }
  foreach pin [sinks hclk] {
    dict lappend groups spine_hclk_flip_flops $pin
  }
} else {
  foreach pin [sinks clk] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner in $slices} {
      dict lappend groups ${owner}_sinks $pin
      dict lappend groups slice_sinks $pin
    } else {
      dict lappend groups spine_flip_flops $pin
    }
    dict lappend groups all_clk_sinks $pin
  }
}

set expected [dict get {
  slice {flip_flops sram_clock_pins all_sinks}
  top   {u_slice0_clk_pin u_slice1_clk_pin u_slice2_clk_pin u_slice3_clk_pin slice_clk_pins spine_flip_flops spine_hclk_flip_flops}
  flat  {u_slice0_sinks u_slice1_sinks u_slice2_sinks u_slice3_sinks slice_sinks spine_flip_flops all_clk_sinks}
} $level]
foreach group $expected {
  if {![dict exists $groups $group]} {
    error "clock_tree: no sinks in group $group"
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising arrival at each sink, from the clock port at time 0
set rows {}
foreach group $expected {
  set count 0
  set sum   0.0
  set low   ""
  set high  ""
  foreach pin [dict get $groups $group] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    incr count
    set sum [expr {$sum + $arrival}]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set low_pin [get_full_name $pin]
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
  }
  lappend rows [list $group $count $low [expr {$sum / $count}] $high [expr {$high - $low}] $low_pin $high_pin]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "level $level corner $corner, func mode, rising arrival from the clock port in ps, no derates"
puts $channel [format "%-22s %7s %8s %8s %8s %8s  %s" group sinks min mean max skew "earliest / latest sink"]
foreach row $rows {
  lassign $row group count low mean high skew low_pin high_pin
  set line [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f  %s / %s" $group $count $low $mean $high $skew $low_pin $high_pin]
  puts $channel $line
  puts $line
}
close $channel

set summary [open [file rootname $report].summary w]
foreach row $rows {
  lassign $row group count low mean high skew
  puts $summary [format "%s %d %.1f %.1f %.1f %.1f" $group $count $low $mean $high $skew]
}
close $summary
puts "clock_tree: $level $corner, [llength $rows] groups written to $report"
