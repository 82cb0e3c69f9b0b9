# ============================================================================
# revb_eco_fill.tcl : fill and supplies of the revision B top
# ============================================================================

set stage_start [clock milliseconds]
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# The stage before leaves no gap, so this fill is a guard. Its own prefix
# keeps it clear of the flow's filler names.
set before [llength [$block getInsts]]
filler_placement -prefix revb_eco_fill_gap_ $::env(FLOW_FILL_CELLS)
set filled [expr {[llength [$block getInsts]] - $before}]

global_connect
check_placement -verbose

set stem [file rootname $::env(FLOW_DB)]
set out  [file rootname $::env(FLOW_OUT)]
foreach kind {nets disturbed repairs cells removed moved endpoints} {
  file copy -force $stem.$kind $out.$kind
}
if {$filled} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $out.cells a]
  foreach inst [$block getInsts] {
    if {[string match revb_eco_fill_gap_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts $file [format "%-60s %-24s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
  }
  close $file
}
puts "revb_eco_fill: $filled fillers put into gaps, [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]] s"
write_db $::env(FLOW_OUT)
