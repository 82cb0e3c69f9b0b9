# ============================================================================
# scan_lengths.tcl : measured chain lengths against the scan reports
# ============================================================================

# Usage: tclsh scan_lengths.tcl RUN_LOG TOP_REPORT SLICE_REPORT
# The top's report gives chains 16 to 20. The slice's report gives its
# chains 0 to 3, which are chains 4s to 4s+3 of slice s at the top.
lassign $argv run_log top_report slice_report

proc read_lines {path} {
  if {![file isfile $path]} {
    puts "scan_lengths: FAIL missing $path"
    exit 1
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

proc chain_lengths {path} {
  set lengths [dict create]
  foreach line [read_lines $path] {
    if {[regexp {^chain\s+(\d+)\s+clock\s+\S+\s+flip-flops\s+(\d+)} $line -> chain count]} {
      dict set lengths $chain $count
    }
  }
  return $lengths
}

set expected [dict create]
set top   [chain_lengths $top_report]
set slice [chain_lengths $slice_report]
foreach chain {16 17 18 19 20} {
  if {![dict exists $top $chain]} {
    puts "scan_lengths: FAIL chain $chain is not in $top_report"
    exit 1
  }
  dict set expected $chain [dict get $top $chain]
}
foreach index {0 1 2 3} {
  foreach chain {0 1 2 3} {
    if {![dict exists $slice $chain]} {
      puts "scan_lengths: FAIL chain $chain is not in $slice_report"
      exit 1
    }
    dict set expected [expr {4 * $index + $chain}] [dict get $slice $chain]
  }
}

set measured [dict create]
foreach line [read_lines $run_log] {
  if {[regexp {^CHAIN (\d+) LENGTH (\d+)} $line -> chain length]} {
    dict set measured $chain $length
  }
}

set failures 0
puts [format "%-6s %10s %10s" chain expected measured]
dict for {chain length} $expected {
  set found [expr {[dict exists $measured $chain] ? [dict get $measured $chain] : "none"}]
  puts [format "%-6s %10s %10s" $chain $length $found]
  if {$found ne $length} {
    incr failures
  }
}
if {$failures} {
  puts "scan_lengths: FAIL $failures chains differ from the scan reports"
  exit 1
}
puts "scan_lengths: PASS, [dict size $expected] chains"
