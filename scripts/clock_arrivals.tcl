# ============================================================================
# clock_arrivals.tcl : clock arrival at the spine's and slices' registers
# ============================================================================

# One session reads one corner of the routed top with the slices' routed
# netlists and parasitics, as flat timing does. A missing input stops it.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_arrivals: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock_arrivals: missing or empty input $path"
  }
  return $path
}

set corner        [input CLOCK_CORNER]
set top_netlist   [input_file [input CLOCK_TOP_NETLIST]]
set top_spef      [input_file [input CLOCK_TOP_SPEF]]
set slice_netlist [input_file [input CLOCK_SLICE_NETLIST]]
set slice_spef    [input_file [input CLOCK_SLICE_SPEF]]
set sdc           [input_file [input CLOCK_SDC]]
set report        [input CLOCK_REPORT]
set slices        {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lef [input CLOCK_LEFS] {
  read_lef [input_file $lef]
}
foreach library [input CLOCK_LIBS] {
  read_liberty [input_file $library]
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier dbu_top

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Mid-point of early and late rising arrival at a clock pin
proc clock_arrival {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0 ||
      ![string is double -strict $early] || ![string is double -strict $late] ||
      abs($late) > 1e6} {
    error "clock_arrivals: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set output [open $report w]
puts $output [format "%-6s %-5s %-10s %7s %9s %9s %9s %9s" \
                corner clock group sinks min_ps max_ps mean_ps spread_ps]
foreach clock {clk hclk} {
  set values [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *fakeram* [get_property [get_property $pin instance] ref_name]]} {
      set group sram
    } else {
      set group spine
    }
    foreach slice $slices {
      if {[string match $slice/* $name]} {
        set group [expr {$group eq "sram" ? "${slice}_sram" : $slice}]
      }
    }
    dict lappend values $group [clock_arrival $pin $clock]
  }
  if {![dict exists $values spine]} {
    error "clock_arrivals: no spine register on $clock"
  }
  dict for {group list} $values {
    set sorted [lsort -real $list]
    set sum 0.0
    foreach value $sorted {
      set sum [expr {$sum + $value}]
    }
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    puts $output [format "%-6s %-5s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group \
                    [llength $sorted] $low $high [expr {$sum / [llength $sorted]}] [expr {$high - $low}]]
  }
  puts $output [format "%-6s %-5s %-10s %7s %9.1f" $corner $clock port - \
                  [clock_arrival [get_ports $clock] $clock]]
}
foreach slice $slices {
  puts $output [format "%-6s %-5s %-10s %7s %9.1f" $corner clk $slice/clk - \
                  [clock_arrival [get_pins $slice/clk] clk]]
}
close $output
puts "clock_arrivals: $corner written to $report"
