# ============================================================================
# slice_tree.tcl : slice clock pin and reference register arrivals
# ============================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slice_tree: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "slice_tree: missing or empty input $path"
  }
  return $path
}

set level  [input TREE_LEVEL]
set report [input TREE_REPORT]
set sdc    [input_file [input TREE_SDC]]
if {$level ni {top flat}} {
  error "slice_tree: unknown level $level"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# The top level reads the slice's timing view, whose clk pin is the
# reference pin of the top's slice budgets. Flat reads the slice's routed
# netlist and parasitics in every instance.
foreach lef [input TREE_LEFS] {
  read_lef [input_file $lef]
}
foreach library [input TREE_LIBS] {
  read_liberty [input_file $library]
}
if {$level eq "flat"} {
  read_verilog [input_file [input TREE_SLICE_NETLIST]]
}
read_verilog [input_file [input TREE_TOP_NETLIST]]
link_design -hier dbu_top
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "slice_tree: no instance $slice"
  }
}
read_spef [input_file [input TREE_TOP_SPEF]]
if {$level eq "flat"} {
  set slice_spef [input_file [input TREE_SLICE_SPEF]]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# Every driver with loads must carry parasitics. Unused outputs have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  error "slice_tree: no parasitic annotation report"
}
set read 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr read
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "slice_tree: unannotated driver $name not found"
  }
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      error "slice_tree: no parasitics on $name"
    }
  }
}
if {$read != $drivers} {
  error "slice_tree: $drivers unannotated drivers reported, $read read"
}

# The derates stay in: the slice budgets count from the late arrival at
# the reference register as sign-off times it.
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late rising clock arrival at one pin
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\)\s+r\s+([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "slice_tree: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

set rows {}
if {$level eq "top"} {
  foreach slice $slices {
    set pin [get_pins -quiet $slice/clk]
    if {$pin eq ""} {
      error "slice_tree: no pin $slice/clk"
    }
    lassign [clock_arrival $pin] early late
    set slew [get_property $pin slew_max_rise]
    lappend rows [format "%-10s %-9s %8.2f %8.2f %8.2f" clk_pin $slice $early $late $slew]
  }
} else {
  # The reference register is the one that the slice's view SDC names.
  set view_sdc [input_file [input TREE_VIEW_SDC]]
  set file [open $view_sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  if {[llength $references] != 1} {
    error "slice_tree: $view_sdc names [llength $references] reference pins, not one"
  }
  regexp {\{([^\}]+)\}} [lindex $references 0] -> reference_pin
  lappend rows [format "%-10s %s" reference_pin $reference_pin]

  set sinks [dict create]
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins]] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner in $slices && ![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      dict lappend sinks $owner $pin
    }
  }

  foreach slice $slices {
    set pin [get_pins -quiet $slice/$reference_pin]
    if {$pin eq ""} {
      error "slice_tree: no reference pin $slice/$reference_pin"
    }
    lassign [clock_arrival $pin] early late
    lappend rows [format "%-10s %-9s %8.2f %8.2f" reference $slice $early $late]

    if {![dict exists $sinks $slice]} {
      error "slice_tree: no flip-flops in $slice"
    }
    set sum 0.0
    set count 0
    foreach sink [dict get $sinks $slice] {
      set arrival [get_property $sink arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e6} {
        error "slice_tree: no clock arrival at [get_full_name $sink]"
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    lappend rows [format "%-10s %-9s %8.2f %8d" mean_late $slice [expr {$sum / $count}] $count]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "level $level, func mode at SS with the SDC's derates, rising clock arrivals in ps"
foreach row $rows {
  puts $channel $row
  puts $row
}
close $channel
puts "slice_tree: $level written to $report"
