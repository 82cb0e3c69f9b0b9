# ============================================================================
# slice_tree_check.tcl : typed slice clock tree against the layout's
# ============================================================================

# Words: the budget file that the top SDC sources, the top and flat
# reports of slice_tree.tcl, and the margin in ps. The figure is
# slice_tree_GRADE, GRADE taken from DBU_GRADE (1125 if unset). Every
# instance must lie within the margin of the figure.

if {[llength $argv] != 4} {
  puts stderr "usage: slice_tree_check.tcl BUDGETS TOP_REPORT FLAT_REPORT MARGIN"
  exit 2
}
lassign $argv sdc top_report flat_report margin
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  puts "slice-tree-estimate: FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Figure of the SDC
# ----------------------------------------------------------------------------

set grade 1125
if {[info exists ::env(DBU_GRADE)]} {
  set grade $::env(DBU_GRADE)
}
if {$grade ni {1125 1200}} {
  fail "unknown grade $grade"
}
set figures [regexp -all -line -inline "^\\s*set slice_tree_$grade\\s+(\\S+)\\s*\$" [read_text $sdc]]
if {[llength $figures] != 2} {
  fail "$sdc sets slice_tree_$grade [expr {[llength $figures] / 2}] times, not once"
}
set figure [lindex $figures 1]
if {![string is double -strict $figure]} {
  fail "slice_tree_$grade in $sdc is not a number: $figure"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc number {value path} {
  if {![string is double -strict $value]} {
    fail "$path: not a number: $value"
  }
  return $value
}

set clock_pin [dict create]
set lines [split [string trim [read_text $top_report]] "\n"]
if {![string match "level top,*" [lindex $lines 0]]} {
  fail "$top_report is not a top report"
}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 5 || [lindex $line 0] ne "clk_pin"} {
    fail "$top_report: unparsed line: $line"
  }
  lassign $line kind slice early late slew
  dict set clock_pin $slice [list [number $late $top_report] [number $slew $top_report]]
}

set reference [dict create]
set mean [dict create]
set reference_pin ""
set lines [split [string trim [read_text $flat_report]] "\n"]
if {![string match "level flat,*" [lindex $lines 0]]} {
  fail "$flat_report is not a flat report"
}
foreach line [lrange $lines 1 end] {
  switch -- "[lindex $line 0]/[llength $line]" {
    reference_pin/2 {
      set reference_pin [lindex $line 1]
    }
    reference/4 {
      dict set reference [lindex $line 1] [number [lindex $line 3] $flat_report]
    }
    mean_late/4 {
      dict set mean [lindex $line 1] [number [lindex $line 2] $flat_report]
    }
    default {
      fail "$flat_report: unparsed line: $line"
    }
  }
}
if {$reference_pin eq ""} {
  fail "$flat_report names no reference pin"
}
foreach slice $slices {
  foreach {table path} [list $clock_pin $top_report $reference $flat_report $mean $flat_report] {
    if {![dict exists $table $slice]} {
      fail "$path has no row for $slice"
    }
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

puts "slice_tree $figure ps in $sdc, margin $margin ps"
puts "reference_pin $reference_pin"
puts [format "%-9s %9s %9s %9s %9s %9s %9s  %s" slice slew pin_late ref_late tree ff_tree difference verdict]
set failed {}
set sum 0.0
foreach slice $slices {
  lassign [dict get $clock_pin $slice] pin_late slew
  set tree       [expr {[dict get $reference $slice] - $pin_late}]
  set mean_tree  [expr {[dict get $mean $slice] - $pin_late}]
  set difference [expr {$tree - $figure}]
  set verdict    [expr {abs($difference) <= $margin ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failed $slice
  }
  set sum [expr {$sum + $tree}]
  puts [format "%-9s %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f  %s" $slice $slew $pin_late \
      [dict get $reference $slice] $tree $mean_tree $difference $verdict]
}
puts [format "measured_tree %.1f" [expr {$sum / [llength $slices]}]]

foreach slice $failed {
  puts "FAIL $slice"
}
if {[llength $failed]} {
  fail "[llength $failed] of [llength $slices] slices lie more than $margin ps from $figure ps"
}
puts "slice-tree-estimate: PASS, every slice within $margin ps of $figure ps"
