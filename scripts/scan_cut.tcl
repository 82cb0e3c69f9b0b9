# ============================================================================
# scan_cut.tcl : netlist copy with one chain's scan input tied low
# ============================================================================

# Usage: tclsh scan_cut.tcl NETLIST COPY CHAIN
# Every instance pin on scan_in[CHAIN] is tied to 1'b0, which cuts that
# chain from its port, whether a buffer or the first flip-flop reads it.
lassign $argv source target chain

set file [open $source]
set text [read $file]
close $file

set pattern "\\.(\\w+)\\(scan_in\\\[$chain\\\]\\)"
set count [regsub -all $pattern $text {.\1(1'b0)} text]
if {$count == 0} {
  puts "scan_cut: no instance pin on scan_in\[$chain\] in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "scan_cut: chain $chain cut at $count pins in $target"
