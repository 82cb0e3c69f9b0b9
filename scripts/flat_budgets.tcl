# ============================================================================
# flat_budgets.tcl : slice port budgets against the flat timing
# ============================================================================

# Usage:
#   tclsh flat_budgets.tcl table BUDGETS FOLDER
#   tclsh flat_budgets.tcl check BUDGETS FOLDER RUN...
# BUDGETS is the slice SDC, or a file with the same port_margin and
# port_budgets settings. FOLDER holds the RUN.pins files of flat_timing.tcl.
# 'table' gives the worst outside part of each group over the four slices,
# in func, shift and layout at SS. 'check' fails where an outside part
# exceeds its budget or an inside part the period minus the budget.
lassign $argv action budget_file folder
set runs [lrange $argv 3 end]
if {$action ni {table check} || $folder eq ""} {
  puts "flat_budgets: usage table|check BUDGETS FOLDER RUN..."
  exit 1
}
if {$action eq "table"} {
  set runs {func_slow shift_slow layout_slow}
}
if {![llength $runs]} {
  puts "flat_budgets: no runs named"
  exit 1
}

proc fail {message} {
  puts "flat_budgets: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# The settings are read as text, without running the SDC, from the lines
# 'set port_margin VALUE' and 'set port_budgets_GRADE { ... }', GRADE
# taken from DBU_GRADE. A table may be printed without budgets, with '-'
# for the file.
set grade 1125
if {[info exists ::env(DBU_GRADE)]} {
  set grade $::env(DBU_GRADE)
}
set budgets [dict create]
set margin  ""
set earliest_changes {}
if {$action ne "table" || $budget_file ne "-"} {
  if {![file isfile $budget_file]} {
    fail "missing budget file $budget_file"
  }
  set file [open $budget_file]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set\s+port_margin\s+(-?[0-9.]+)\s*$} $text -> margin]} {
    fail "no port_margin in $budget_file"
  }
  set start [string first "set port_budgets_$grade \{" $text]
  if {$start < 0} {
    fail "no port_budgets_$grade table in $budget_file"
  }
  set end [string first "\n\}" $text $start]
  if {$end < 0} {
    fail "unterminated port_budgets table in $budget_file"
  }
  set table [string range $text [expr {[string first "\{" $text $start] + 1}] $end]
  foreach line [split $table "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count] || $count != 6} {
      fail "unparsed budget line: $line"
    }
    lassign $line group direction ports func shift floor
    foreach value [list $func $shift $floor] {
      if {$value ne "-" && ![string is double -strict $value]} {
        fail "unparsed budget figure $value of $group"
      }
    }
    if {$func eq "-" || $floor eq "-"} {
      fail "budget line without a func figure or floor: $line"
    }
    dict set budgets $group [dict create direction $direction func $func shift $shift floor $floor]
  }
  set pattern [format {set port_min_%s \{([^\}]*)\}} $grade]
  if {[regexp $pattern $text -> earliest_changes]} {
    foreach {group value} $earliest_changes {
      if {![string is double -strict $value]} {
        fail "unparsed earliest change $value of $group"
      }
    }
  }
  if {![dict size $budgets]} {
    fail "empty port_budgets table in $budget_file"
  }
}

# Measured figure of a group in a mode. The func figure also serves the
# layout mode, and a shift figure of '-' takes it too. The budget adds the
# margin and is at least the floor, in percent of the period, rounded up to
# 0.1 ps as in the SDC.
proc measured {group mode} {
  set value "-"
  if {$mode eq "shift"} {
    set value [dict get $::budgets $group shift]
  }
  if {$value eq "-"} {
    set value [dict get $::budgets $group func]
  }
  return $value
}

proc budget {group mode period} {
  set floor [expr {[dict get $::budgets $group floor] / 100.0 * $period}]
  return [expr {ceil(10.0 * max([measured $group $mode] + $::margin, $floor)) / 10.0}]
}

# ----------------------------------------------------------------------------
# Pin times of each run
# ----------------------------------------------------------------------------

# {run {period P uncertainty U groups {slice {group {fields}}}}}
set results [dict create]
foreach run $runs {
  set path $folder/$run.pins
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing pin times $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set entry [dict create groups {}]
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    switch -- [lindex $line 0] {
      period_ps      { dict set entry period [lindex $line 1] }
      uncertainty_ps { dict set entry uncertainty [lindex $line 1] }
      reference_pin  { dict set entry reference [lindex $line 1] }
      reference      { dict set entry latency [lindex $line 1] [lindex $line 3] }
      group {
        lassign $line - slice group direction pins
        if {[lindex $line 5] eq "untimed" && [llength $line] == 6} {
          dict set entry groups $slice $group [dict create direction $direction pins $pins timed 0]
        } elseif {[llength $line] == 12} {
          lassign [lrange $line 5 end] timed outside inside hold outside_pin inside_pin hold_pin
          foreach value [list $timed $outside $inside] {
            if {![string is double -strict $value]} {
              fail "$run: unparsed pin times line: $line"
            }
          }
          dict set entry groups $slice $group [dict create direction $direction pins $pins timed $timed \
            outside $outside inside $inside hold $hold outside_pin $outside_pin inside_pin $inside_pin \
            hold_pin $hold_pin]
        } else {
          fail "$run: unparsed pin times line: $line"
        }
      }
      default {
        fail "$run: unparsed pin times line: $line"
      }
    }
  }
  foreach key {period uncertainty reference latency} {
    if {![dict exists $entry $key]} {
      fail "$run: no $key in $path"
    }
  }
  if {[dict size [dict get $entry groups]] != 4} {
    fail "$run: [dict size [dict get $entry groups]] slices in $path, not 4"
  }
  dict for {slice groups} [dict get $entry groups] {
    if {$margin eq ""} {
      dict for {group fields} $groups {
        dict set budgets $group direction [dict get $fields direction]
      }
      continue
    }
    foreach group [dict keys $budgets] {
      if {![dict exists $groups $group]} {
        fail "$run: no group $group of $slice in $path"
      }
    }
    foreach group [dict keys $groups] {
      if {![dict exists $budgets $group]} {
        fail "$run: group $group of $slice has no budget"
      }
    }
  }
  dict set results $run $entry
}

# Mode of a run name such as func_slow
proc mode_of {run} {
  return [lindex [split $run _] 0]
}

# ----------------------------------------------------------------------------
# Table of the measured budgets
# ----------------------------------------------------------------------------

if {$action eq "table"} {
  puts [format "%-12s %-6s %10s %10s %10s %8s %10s %10s  %s" group dir func shift layout margin \
          "budget" "shift bgt" "worst pin (func)"]
  foreach group [dict keys $budgets] {
    set row {}
    set worst_pin "-"
    foreach run $runs {
      set worst ""
      dict for {slice groups} [dict get $results $run groups] {
        set fields [dict get $groups $group]
        if {![dict get $fields timed]} {
          continue
        }
        if {$worst eq "" || [dict get $fields outside] > $worst} {
          set worst [dict get $fields outside]
          if {$run eq "func_slow"} {
            set worst_pin [dict get $fields outside_pin]
          }
        }
      }
      lappend row [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
    }
    lassign $row func shift layout
    if {$margin eq ""} {
      lappend row - - -
    } else {
      lappend row [format %.1f $margin] \
        [format %.1f [budget $group func [dict get $results func_slow period]]] \
        [format %.1f [budget $group shift [dict get $results shift_slow period]]]
    }
    puts [format "%-12s %-6s %10s %10s %10s %8s %10s %10s  %s" $group \
            [dict get $budgets $group direction] {*}$row $worst_pin]
  }
  puts "flat_budgets: table of [dict size $budgets] groups from [join $runs {, }]"
  exit 0
}

# ----------------------------------------------------------------------------
# Check of every group of every slice
# ----------------------------------------------------------------------------

set failures {}
puts [format "%-12s %-9s %-12s %-6s %9s %9s %9s %9s %9s  %s" run slice group dir outside budget inside "T-budget" "hold" result]
foreach run $runs {
  set mode   [mode_of $run]
  set period [dict get $results $run period]
  dict for {slice groups} [dict get $results $run groups] {
    dict for {group fields} $groups {
      set direction [dict get $fields direction]
      if {$direction ne [dict get $budgets $group direction]} {
        lappend failures "$run $slice $group is an $direction"
      }
      set budget [budget $group $mode $period]
      set rest   [expr {$period - $budget}]
      if {![dict get $fields timed]} {
        puts [format "%-12s %-9s %-12s %-6s %9s %9.1f %9s %9.1f %9s  %s" $run $slice $group $direction \
                - $budget - $rest - "untimed in $mode"]
        continue
      }
      set outside [dict get $fields outside]
      set inside  [dict get $fields inside]
      set result  ok
      if {$outside > $budget} {
        set result "outside over by [format %.1f [expr {$outside - $budget}]]"
        lappend failures "$run $slice $group outside [format %.1f $outside] ps over its budget [format %.1f $budget] ps at [dict get $fields outside_pin]"
      }
      if {[dict exists $earliest_changes $group]} {
        set hold [dict get $fields hold]
        set least [dict get $earliest_changes $group]
        if {![string is double -strict $hold] || $hold < $least} {
          set result "changes [format %.1f [expr {$least - $hold}]] early"
          lappend failures "$run $slice $group changes at $hold ps, before its $least ps at [dict get $fields hold_pin]"
        }
      }
      if {$inside > $rest} {
        set result "inside over by [format %.1f [expr {$inside - $rest}]]"
        lappend failures "$run $slice $group inside [format %.1f $inside] ps over [format %.1f $rest] ps at [dict get $fields inside_pin]"
      }
      puts [format "%-12s %-9s %-12s %-6s %9.1f %9.1f %9.1f %9.1f %9s  %s" $run $slice $group $direction \
              $outside $budget $inside $rest [dict get $fields hold] $result]
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_budgets: FAIL $failure"
  }
  exit 1
}
puts "flat_budgets: PASS, [dict size $budgets] groups of 4 slices in [llength $runs] runs"
