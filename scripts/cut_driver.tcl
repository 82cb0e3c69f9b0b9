# ============================================================================
# cut_driver.tcl : netlist with one input of a port's driver left undriven
# ============================================================================

# Usage: tclsh cut_driver.tcl NETLIST OUT NET
if {[llength $argv] != 3} {
  puts "cut_driver: usage: cut_driver.tcl NETLIST OUT NET"
  exit 2
}
lassign $argv netlist out net
if {![file isfile $netlist]} {
  puts "cut_driver: missing netlist $netlist"
  exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel

# The instance whose Y pin drives the net, as one statement
set statements [split $text ";"]
set found {}
set index 0
foreach statement $statements {
  if {[regexp "\\.Y\\(\\s*[string map {[ \\[ ] \\]} $net]\\s*\\)" $statement]} {
    lappend found $index
  }
  incr index
}
if {[llength $found] != 1} {
  puts "cut_driver: [llength $found] drivers of $net in $netlist, one expected"
  exit 1
}
set index [lindex $found 0]
set statement [lindex $statements $index]

# First pin other than Y
if {![regexp -indices {\.([A-XZ][A-Za-z0-9]*)\(\s*([^)]*?)\s*\)} $statement -> pin connection]} {
  puts "cut_driver: the driver of $net has no input pin"
  exit 1
}
set name [string range $statement {*}$pin]
set statement [string replace $statement {*}$connection undriven_net]
lset statements $index $statement
set channel [open $out w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "cut_driver: pin $name of the driver of $net left undriven in $out"
