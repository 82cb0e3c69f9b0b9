# ============================================================================
# drop_outputs.tcl : copy a netlist with some top outputs made wires
# ============================================================================

# Words: netlist, copy, then the outputs. eqcheck compares every output, and
# the scan outputs that the layout stitches are tied low in the RTL, so they
# leave both sides of the proof. The module that declares them loses them
# from its header, and their declarations become wires.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
    set declaration [format {\n(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;} $port]
    set found [regexp -indices $declaration $text whole]
    if {!$found} {
        error "drop_outputs: no output $port in $source"
    }

    # header of the module that holds the declaration
    set start [string last "module " [string range $text 0 [lindex $whole 0]]]
    set end   [string first ";" $text $start]
    set header [string range $text $start $end]
    set edited [regsub [format {([(,]\s*)%s(\s*[,)])} $port] $header {\1\2}]
    set edited [regsub {,(\s*),} $edited {,\1}]
    set edited [regsub {\((\s*),} $edited {(\1}]
    set edited [regsub {,(\s*)\)} $edited {\1)}]
    if {$edited eq $header} {
        error "drop_outputs: $port is not in the header of its module"
    }

    set text [string replace $text $start $end $edited]
    regsub $declaration $text "\n\\1wire\\2 $port;" text
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
