# ==============================================================================
# vt_share.tcl : share of SLVT cells in netlists
# ==============================================================================
# Usage: tclsh scripts/vt_share.tcl LIMIT_PERCENT NETLIST [NETLIST ...]
# Counts the standard cells of each netlist by threshold voltage and fails
# when the SLVT share of all of them together is over the limit.

if {[llength $argv] < 2} {
    puts "vt_share: usage: vt_share.tcl LIMIT_PERCENT NETLIST ..."
    exit 2
}
set limit [lindex $argv 0]
set netlists [lrange $argv 1 end]

# counts by flavour, logic cells only
array set count {R 0 L 0 SL 0}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        puts "vt_share: FAIL missing netlist $netlist"
        exit 1
    }
    set channel [open $netlist]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $line -> cell flavour]} {
            # fill, taps and decaps are no logic cells
            if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
                continue
            }
            incr count($flavour)
            incr found
        }
    }
    close $channel
    if {$found == 0} {
        puts "vt_share: FAIL no standard cell found in $netlist"
        exit 1
    }
    puts [format "%-60s %7d cells" $netlist $found]
}

# share
set total [expr {$count(R) + $count(L) + $count(SL)}]
set share [expr {100.0 * $count(SL) / $total}]
puts [format "RVT %d  LVT %d  SLVT %d  SLVT share %.1f%% (limit %s%%)" $count(R) $count(L) $count(SL) $share $limit]
if {$share > $limit} {
    puts "vt_share: FAIL SLVT share over the limit"
    exit 1
}
puts "vt_share: PASS"
