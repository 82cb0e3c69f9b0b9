# ============================================================================
# clock_gating.tcl : clock gates and gated clock arrival of one level
# ============================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_gating: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock_gating: missing or empty input $path"
  }
  return $path
}

set level  [input GATING_LEVEL]
set grade  [input GATING_GRADE]
set report [input GATING_REPORT]
set sdc    [input_file [input GATING_SDC]]
if {$level ni {slice top}} {
  error "clock_gating: unknown level $level"
}
set ::DBU_GRADE $grade

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# The slice is read from its database, the top from its exported netlist
# with the slice's timing view, or from a stage's database where
# GATING_DB is given. GATING_SPEF names the extracted wires, or
# "placement" for wires estimated from the placement of an unrouted stage.
set spef [input GATING_SPEF]
if {$level eq "slice" || ([info exists ::env(GATING_DB)] && $::env(GATING_DB) ne "")} {
  foreach library [input GATING_LIBS] {
    read_liberty [input_file $library]
  }
  read_db [input_file [input GATING_DB]]
} else {
  foreach lef [input GATING_LEFS] {
    read_lef [input_file $lef]
  }
  foreach library [input GATING_LIBS] {
    read_liberty [input_file $library]
  }
  read_verilog [input_file [input GATING_NETLIST]]
  link_design dbu_top
}

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source [input_file [input GATING_RC]]
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  read_spef [input_file $spef]
  set wires "extracted, [file tail $spef]"
}

# The tree's own arrival, without on-chip variation
unset_timing_derate

# ----------------------------------------------------------------------------
# Gates and flip-flops
# ----------------------------------------------------------------------------

proc ref_name {pin} {
  return [get_property [get_property $pin instance] ref_name]
}

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_count [llength $gates]

# The gate, if any, that a clock pin is behind: its clock is traced back
# through buffers and inverters to a gate, a port or another driver.
set ::behind [dict create]
proc gate_behind {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net in {NULL {}}} {
    error "clock_gating: [get_full_name $pin] is not connected"
  }
  set key [get_full_name $net]
  if {[dict exists $::behind $key]} {
    return [dict get $::behind $key]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set result ""
  if {[llength $driver] == 1} {
    set cell [ref_name $driver]
    set instance [get_full_name [get_property $driver instance]]
    if {[string match ICG* $cell]} {
      set result $instance
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set result [gate_behind [get_pins $instance/A]]
    }
  } elseif {[llength $driver] > 1} {
    error "clock_gating: net $key has [llength $driver] drivers"
  }
  dict set ::behind $key $result
  return $result
}

# Flip-flops of every clock, without the SRAMs, the slices and the gates
set flip_flops {}
set srams      {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set cell [ref_name $pin]
  if {[string match fakeram* $cell]} {
    lappend srams $pin
    continue
  }
  if {[string match dbu_slice* $cell] || [string match ICG* $cell]} {
    continue
  }
  lappend flip_flops $pin
}
if {![llength $flip_flops]} {
  error "clock_gating: no flip-flops found"
}

set core_pins [dict create]
foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins]] {
  dict set core_pins [get_full_name $pin] 1
}

set gated   {}
set ungated {}
set other   0
set fed     [dict create]
foreach pin $flip_flops {
  set gate [gate_behind $pin]
  if {$gate ne ""} {
    dict incr fed $gate
  }
  if {![dict exists $core_pins [get_full_name $pin]]} {
    incr other
    if {$gate ne ""} {
      error "clock_gating: [get_full_name $pin] is gated but not clocked by clk"
    }
    continue
  }
  if {$gate ne ""} {
    lappend gated $pin
  } else {
    lappend ungated $pin
  }
}
set idle [expr {$gate_count - [dict size $fed]}]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late rising arrival at each clock pin, in ps from the clock port
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_gating: no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count [format %.1f $mean] [format %.1f [expr {sqrt($square / $count)}]] \
            [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

set sram_row    [statistics [arrivals $srams]]
set gated_row   [statistics [arrivals $gated]]
set ungated_row [statistics [arrivals $ungated]]
if {[lindex $ungated_row 0] == 0} {
  error "clock_gating: no ungated flip-flop on clk"
}
set all_count [llength $flip_flops]
set gated_count [llength $gated]
set share [format %.1f [expr {100.0 * $gated_count / $all_count}]]
if {$gated_count} {
  set offset [format %+.1f [expr {[lindex $gated_row 1] - [lindex $ungated_row 1]}]]
} else {
  set offset -
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "level $level grade $grade corner SS, func mode, late rising arrival in ps, no derates, wires $wires"
puts $channel [format "%-24s %s" gates $gate_count]
puts $channel [format "%-24s %s" gates_without_loads $idle]
puts $channel [format "%-24s %s" flip_flops $all_count]
puts $channel [format "%-24s %s" flip_flops_other_clock $other]
puts $channel [format "%-24s %s" gated_flip_flops $gated_count]
puts $channel [format "%-24s %s" gated_share_percent $share]
puts $channel [format "%-24s %s" gated_minus_ungated $offset]
puts $channel [format "%-10s %7s %8s %8s %8s %8s %8s" set sinks mean sigma min max range]
foreach name {gated ungated sram} row [list $gated_row $ungated_row $sram_row] {
  if {$name ne "sram" || [llength $srams]} {
    puts $channel [format "%-10s %7s %8s %8s %8s %8s %8s" $name {*}$row]
  }
}
close $channel

set channel [open $report r]
puts [read $channel]
close $channel
puts "clock_gating: $level $grade written to $report"
