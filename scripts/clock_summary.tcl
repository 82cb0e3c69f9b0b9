# ============================================================================
# clock_summary.tcl : table and verdict of the clock tree runs
# ============================================================================

# Usage: tclsh clock_summary.tcl FOLDER RUN...
# Every run must have left its summary with at least one sink a group. The
# specification sets no skew or insertion limit, so the figures are
# reported and only a missing or unreadable run fails.
set folder [lindex $argv 0]
set runs   [lrange $argv 1 end]
if {![llength $runs]} {
  puts "clock_summary: no runs named"
  exit 1
}

set failures {}
puts [format "%-10s %-22s %7s %8s %8s %8s %8s" run group sinks min mean max skew]
foreach run $runs {
  set path $folder/$run.summary
  if {![file isfile $path] || [file size $path] == 0} {
    puts [format "%-10s %s" $run "no summary"]
    lappend failures "$run has no summary"
    continue
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {[llength $line] != 6} {
      lappend failures "$run: unreadable line '$line'"
      continue
    }
    lassign $line group count low mean high skew
    foreach value [list $low $mean $high $skew] {
      if {![string is double -strict $value]} {
        lappend failures "$run $group: '$value' is no number"
      }
    }
    if {![string is integer -strict $count] || $count < 1} {
      lappend failures "$run $group: $count sinks"
    }
    puts [format "%-10s %-22s %7s %8s %8s %8s %8s" $run $group $count $low $mean $high $skew]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_summary: FAIL $failure"
  }
  exit 1
}
puts "clock_summary: PASS, [llength $runs] runs measured, figures only (the specification sets no skew limit)"
