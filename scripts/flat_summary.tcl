# ============================================================================
# flat_summary.tcl : table and verdict of the flat timing runs
# ============================================================================

# Usage: tclsh flat_summary.tcl FOLDER RUN...
# Every run must have left its summary. Negative setup or hold slack, or a
# net without parasitics, fails the whole check.
set folder [lindex $argv 0]
set runs   [lrange $argv 1 end]
if {![llength $runs]} {
  puts "flat_summary: no runs named"
  exit 1
}

set failures {}
puts [format "%-12s %12s %14s %12s %14s %12s" run "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated]
foreach run $runs {
  set path $folder/$run.summary
  if {![file isfile $path]} {
    puts [format "%-12s %s" $run "no summary"]
    lappend failures "$run has no summary"
    continue
  }
  set values [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  close $file
  foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_nets} {
    if {![dict exists $values $key]} {
      lappend failures "$run: no $key"
      dict set values $key "?"
    }
  }
  puts [format "%-12s %12s %14s %12s %14s %12s" $run \
          [dict get $values setup_wns_ps] [dict get $values setup_tns_ps] \
          [dict get $values hold_wns_ps] [dict get $values hold_tns_ps] \
          [dict get $values unannotated_nets]]
  foreach key {setup_wns_ps hold_wns_ps} {
    set value [dict get $values $key]
    if {![string is double -strict $value] && $value ne "none"} {
      lappend failures "$run: $key is $value"
    } elseif {$value ne "none" && $value < 0} {
      lappend failures "$run: $key $value"
    }
  }
  set count [dict get $values unannotated_nets]
  if {![string is integer -strict $count] || $count > 0} {
    lappend failures "$run: $count nets without parasitics"
  }
}

puts ""
puts [format "%-12s %-9s %-8s %10s %10s" run slice path setup hold]
foreach run $runs {
  set path $folder/$run.summary
  if {![file isfile $path]} {
    continue
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    foreach group {wake request} {
      set setup "?"
      set hold  "?"
      foreach line $lines {
        if {[lindex $line 0] eq "${slice}_${group}_max"} {
          set setup [lindex $line 1]
        }
        if {[lindex $line 0] eq "${slice}_${group}_min"} {
          set hold [lindex $line 1]
        }
      }
      puts [format "%-12s %-9s %-8s %10s %10s" $run $slice $group $setup $hold]
    }
  }
}

# Worst path of each class, setup at SS and hold at FF
puts ""
puts [format "%-12s %-16s %-5s %9s  %s" run class check slack path]
foreach run $runs {
  set path $folder/$run.classes.rpt
  if {![file isfile $path]} {
    lappend failures "$run has no path classes"
    continue
  }
  set check [expr {[string match *_slow $run] ? "setup" : "hold"}]
  set file [open $path]
  set found 0
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 1] eq $check} {
      puts [format "%-12s %-16s %-5s %9s  %s" $run [lindex $line 0] $check [lindex $line 2] [join [lrange $line 3 end]]]
      incr found
    }
  }
  close $file
  if {$found != 5} {
    lappend failures "$run: $found path classes, not 5"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_summary: FAIL $failure"
  }
  exit 1
}
puts "flat_summary: PASS, [llength $runs] runs"
