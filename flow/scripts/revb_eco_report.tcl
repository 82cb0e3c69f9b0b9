# ============================================================================
# revb_eco_report.tcl : report of the revision B ECO from its records
# ============================================================================

# Usage: tclsh revb_eco_report.tcl STAGE_STEM TIMING_DIR REPORT_DIR
lassign $argv stem timing_dir report_dir

proc read_lines {path} {
  if {![file isfile $path]} {
    puts stderr "revb_eco_report: FAIL missing $path"
    exit 1
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

proc stage_line {log pattern} {
  foreach line [read_lines $log] {
    if {[regexp $pattern $line]} {
      return $line
    }
  }
  puts stderr "revb_eco_report: FAIL no line '$pattern' in $log"
  exit 1
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set kinds [dict create]
set fillers_added 0
foreach line [read_lines $stem.cells] {
  lassign $line name master
  if {[string match revb_eco_fill* $name]} {
    set kind "filler"
    incr fillers_added
  } elseif {[string match revb_eco_hold* $name]} {
    set kind "hold buffer"
  } elseif {[string match revb_eco_isolation* $name]} {
    set kind "isolation buffer"
  } elseif {[string match revb_eco_scan* $name]} {
    set kind "scan buffer"
  } elseif {[string match SDFH* $master]} {
    set kind "scan flip-flop"
  } elseif {[string match TIE* $master]} {
    set kind "tie cell"
  } else {
    set kind "gate"
  }
  dict incr kinds $kind
}
set added [tcl::mathop::+ {*}[dict values $kinds]]
set removed [llength [read_lines $stem.removed]]
set moved_pins [llength [read_lines $stem.moved]]
set rerouted [llength [read_lines $stem.nets]]
set disturbed [llength [read_lines $stem.disturbed]]
set repairs [llength [read_lines $stem.repairs]]

puts "Revision B ECO on the routed top"
puts ""
puts "Cells added"
dict for {kind count} $kinds {
  puts [format "  %-20s %5d" $kind $count]
}
puts [format "  %-20s %5d" total $added]
puts ""
puts [format "%-34s %6d" "start cells resized" 0]
puts [format "%-34s %6d" "start cells moved" 0]
puts [format "%-34s %6d" "fillers removed" $removed]
puts [format "%-34s %6d" "D pins moved to the delta" $moved_pins]
puts [format "%-34s %6d" "nets routed again" $rerouted]
puts [format "%-34s %6d" "other nets changed by the router" $disturbed]
puts [format "%-34s %6d" "hold buffers" $repairs]
puts ""
puts "Resized and moved are 0 because the stages set no master, place or"
puts "orientation of a start cell; sign-off's frozen check judges both."

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts ""
puts "Timing in ps, extracted wires (start = release database, eco = result)"
puts [format "%-6s %-6s %9s %9s %9s %9s %9s" mode side setup_ss tns_ss hold_ff tns_ff hold_ss]
foreach mode {func shift} {
  foreach side {start eco} {
    set line [stage_line $timing_dir/${side}_$mode.log {^revb_eco_timing: \S+ \S+ all }]
    regexp {setup_ss (\S+) tns_ss (\S+) hold_ff (\S+) tns_ff (\S+) hold_ss (\S+)} $line -> setup tns hold hold_tns hold_slow
    puts [format "%-6s %-6s %9s %9s %9s %9s %9s" $mode $side $setup $tns $hold $hold_tns $hold_slow]
  }
}
puts ""
puts "Pins over the Liberty limits of slew, capacitance and fanout"
puts [format "%-6s %-6s %9s %9s %9s" mode side slew cap fanout]
foreach mode {func shift} {
  foreach side {start eco} {
    set line [stage_line $timing_dir/${side}_$mode.log {^revb_eco_timing: \S+ \S+ limits }]
    regexp {slew (\S+) capacitance (\S+) fanout (\S+)} $line -> slew cap fanout
    puts [format "%-6s %-6s %9s %9s %9s" $mode $side $slew $cap $fanout]
  }
}
puts ""
puts "New endpoints (the new flip-flops' D, SI and SE, the moved D pins, scan_out 16 to 19)"
puts [format "%-6s %-6s %9s %9s %9s %9s" mode side endpoints setup_ss hold_ff hold_ss]
foreach mode {func shift} {
  foreach side {start eco} {
    set line [stage_line $timing_dir/${side}_$mode.log {^revb_eco_timing: \S+ \S+ new }]
    regexp {endpoints (\S+) setup_ss (\S+) hold_ff (\S+) hold_ss (\S+)} $line -> count setup hold hold_slow
    puts [format "%-6s %-6s %9s %9s %9s %9s" $mode $side $count $setup $hold $hold_slow]
  }
}

# The log holds one full path of each path group. The one with the least
# slack is the worst new path.
foreach mode {func shift} {
  set lines [read_lines $timing_dir/eco_$mode.log]
  foreach {check title} {max "setup, SS" min "hold, FF"} {
    set best {}
    set best_slack 1e9
    foreach start [lsearch -all -regexp $lines "^Path Type: $check"] {
      set first [expr {$start - [lsearch -regexp [lreverse [lrange $lines 0 $start]] {^Startpoint:}]}]
      set stop [lsearch -start $start -regexp $lines {^\s+-?[0-9.]+\s+slack}]
      regexp {^\s+(-?[0-9.]+)\s+slack} [lindex $lines $stop] -> slack
      if {$slack < $best_slack} {
        set best_slack $slack
        set best [lrange $lines $first $stop]
      }
    }
    if {![llength $best]} {
      puts stderr "revb_eco_report: FAIL no $check path in $timing_dir/eco_$mode.log"
      exit 1
    }
    puts ""
    puts "Worst new path, $mode, $title"
    foreach line $best {
      puts "  $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

puts ""
puts "Scan chains"
foreach line [read_lines $report_dir/scan_chains.rpt] {
  puts "  $line"
}
