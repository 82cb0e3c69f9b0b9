# ============================================================================
# flat_timing.tcl : flat timing of the top with its four slices
# ============================================================================

# One session times one mode at one corner. The inputs come from the
# environment, and a missing one stops the session before any timing.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat_timing: missing or empty input $path"
  }
  return $path
}

set mode         [input FLAT_MODE]
set corner       [input FLAT_CORNER]
set top_netlist  [input_file [input FLAT_TOP_NETLIST]]
set top_spef     [input_file [input FLAT_TOP_SPEF]]
set slice_netlist [input_file [input FLAT_SLICE_NETLIST]]
set slice_spef   [input_file [input FLAT_SLICE_SPEF]]
set sdc          [input_file [input FLAT_SDC]]
set report_dir   [input FLAT_REPORTS]
set lefs         {}
foreach lef [input FLAT_LEFS] {
  lappend lefs [input_file $lef]
}
set libraries    {}
foreach library [input FLAT_LIBS] {
  lappend libraries [input_file $library]
}
set slices       {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $report_dir
set prefix       $report_dir/${mode}_$corner

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist

# The hierarchy is kept, so that the slice pins can be named in reports.
link_design -hier dbu_top

foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "flat_timing: no instance $slice in $top_netlist"
  }
}

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE    $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every driver with loads must carry parasitics from one of the files.
# Unused outputs, such as the inverted carry of an adder, have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  error "flat_timing: no parasitic annotation report"
}
set unannotated 0
set unused      0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set loads 0
  if {$pin ne ""} {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$pin eq "" || $loads > 0} {
    incr unannotated
    puts "flat_timing: no parasitics on $name"
  } else {
    incr unused
  }
}
if {$unannotated + $unused != $drivers} {
  error "flat_timing: $drivers unannotated drivers reported, [expr {$unannotated + $unused}] read"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc slack {side} {
  set value [sta::worst_slack_cmd $side]
  return [expr {$value > 1e29 ? "none" : [format %.1f [sta::time_sta_ui $value]]}]
}

proc total {side} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

set setup_wns [slack max]
set setup_tns [total max]
set hold_wns  [slack min]
set hold_tns  [total min]

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end -sort_by_slack > $prefix.setup_ends.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -format end -sort_by_slack > $prefix.hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 > $prefix.setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 > $prefix.hold_paths.rpt

# ----------------------------------------------------------------------------
# Slice boundary
# ----------------------------------------------------------------------------

# The wake vector leaves each slice and meets the ready bitmap at mid-spine.
# Slices 0 and 1 stand as drawn and slices 2 and 3 mirrored, so each
# orientation is reported. Requests enter each slice from its launch
# register in the spine.
set boundary [open $prefix.boundary.rpt w]
foreach slice $slices {
  foreach {group pattern} {wake wake_vec* request req*} {
    set pins [get_pins -quiet $slice/$pattern]
    if {$pins eq ""} {
      error "flat_timing: no pins $slice/$pattern"
    }
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "flat_timing: no $side path through $slice/$pattern"
      }
      set path  [lindex $paths 0]
      set value [format %.1f [sta::time_sta_ui [$path slack]]]
      set boundary_slack($slice,$group,$side) $value
      puts $boundary [format "%-9s %-8s %-6s %9.1f  %s -> %s" $slice $group \
                        [expr {$side eq "max" ? "setup" : "hold"}] $value \
                        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
  }
}
close $boundary
foreach slice $slices {
  report_checks -through [get_pins $slice/wake_vec*] -path_delay max \
    -fields {fanout cap slew} -digits 1 > $prefix.wake_$slice.rpt
}

# ----------------------------------------------------------------------------
# Slice pin budgets
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] slice_pin_times.tcl]

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

# The spine is every leaf cell outside the four slices. The pattern also
# returns the slices' own cells, which are taken out by name. Port to register
# takes the paths from the top's data inputs to any register or SRAM.
set spine_cells {}
foreach cell [get_cells *] {
  if {[lindex [split [get_full_name $cell] /] 0] ni $slices} {
    lappend spine_cells $cell
  }
}
set slice_inputs  {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$slice/clk"} {
      lappend slice_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend slice_outputs $pin
    }
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk hclk}} {
    lappend data_inputs $port
  }
}

set classes [open $prefix.classes.rpt w]
foreach side {max min} {
  set class_paths {}
  foreach slice $slices {
    set cells [get_cells $slice/*]
    lappend class_paths slice_internal [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1]
  }
  lappend class_paths spine_to_slice [find_timing_paths -from $spine_cells -through $slice_inputs -path_delay $side -group_path_count 1]
  lappend class_paths slice_to_spine [find_timing_paths -through $slice_outputs -to $spine_cells -path_delay $side -group_path_count 1]
  lappend class_paths spine_internal [find_timing_paths -from $spine_cells -to $spine_cells -path_delay $side -group_path_count 1]
  lappend class_paths port_to_register [find_timing_paths -from $data_inputs -to [all_registers -data_pins] -path_delay $side -group_path_count 1]

  set worst [dict create]
  foreach {class paths} $class_paths {
    foreach path $paths {
      set value [sta::time_sta_ui [$path slack]]
      if {![dict exists $worst $class] || $value < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $value [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
      }
    }
  }
  foreach class {slice_internal spine_to_slice slice_to_spine spine_internal port_to_register} {
    if {![dict exists $worst $class]} {
      error "flat_timing: no $side path of class $class"
    }
    lassign [dict get $worst $class] value from to
    puts $classes [format "%-16s %-5s %9.1f  %s -> %s" $class [expr {$side eq "max" ? "setup" : "hold"}] $value $from $to]
  }
}
close $classes

# ----------------------------------------------------------------------------
# Failing endpoints by class and cause
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_failing.tcl]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $prefix.summary w]
puts $summary [format "%-22s %s" mode $mode]
puts $summary [format "%-22s %s" corner $corner]
puts $summary [format "%-22s %s" setup_wns_ps $setup_wns]
puts $summary [format "%-22s %s" setup_tns_ps $setup_tns]
puts $summary [format "%-22s %s" hold_wns_ps $hold_wns]
puts $summary [format "%-22s %s" hold_tns_ps $hold_tns]
puts $summary [format "%-22s %s" unannotated_nets $unannotated]
puts $summary [format "%-22s %s" unused_outputs $unused]
foreach key [lsort [array names boundary_slack]] {
  lassign [split $key ,] slice group side
  puts $summary [format "%-22s %s" ${slice}_${group}_$side $boundary_slack($key)]
}
close $summary
puts "flat_timing: $mode $corner setup $setup_wns ps (TNS $setup_tns), hold $hold_wns ps (TNS $hold_tns), $unannotated nets without parasitics"
