# ============================================================================
# offset_bar.tcl : slice-to-spine clock offset against the plan's window
# ============================================================================

# Usage: tclsh offset_bar.tcl SUMMARY LIMIT_PS
# SUMMARY is the summary.rpt of make clock-tree. The offset is the mean
# arrival at SS of the slices' clock sinks less the spine's flip-flops',
# from the flat_SS rows slice_sinks and spine_flip_flops. The check fails
# where it lies outside +/- LIMIT_PS (Multihull-DBU Implementation Plan,
# section 8, and Design Review Record, finding P2), or where either row is
# missing or unparsed.
lassign $argv summary limit
proc fail {message} {
  puts "offset_bar: FAIL $message"
  exit 1
}
if {$summary eq "" || ![string is double -strict $limit]} {
  fail "usage: offset_bar.tcl SUMMARY LIMIT_PS"
}
if {![file isfile $summary]} {
  fail "missing summary $summary"
}
set file [open $summary]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[llength $line] == 7 && [lindex $line 0] eq "flat_SS" && [lindex $line 1] in {slice_sinks spine_flip_flops}} {
    set mean [lindex $line 4]
    if {![string is double -strict $mean]} {
      fail "unparsed mean in: $line"
    }
    set means([lindex $line 1]) $mean
  }
}
foreach row {slice_sinks spine_flip_flops} {
  if {![info exists means($row)]} {
    fail "no flat_SS $row row in $summary"
  }
}
set offset [expr {$means(slice_sinks) - $means(spine_flip_flops)}]
puts [format "offset_bar: slices %.1f ps, spine %.1f ps, offset %+.1f ps, window +/- %.1f ps" \
        $means(slice_sinks) $means(spine_flip_flops) $offset $limit]
if {abs($offset) > $limit} {
  fail [format "offset %+.1f ps outside +/- %.1f ps" $offset $limit]
}
puts "offset_bar: PASS"
