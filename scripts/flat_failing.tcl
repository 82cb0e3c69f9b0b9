# ============================================================================
# flat_failing.tcl : failing endpoints of a flat session by class
# ============================================================================

# Sourced by flat_timing.tcl, which sets slices, prefix and the timing.
# Each failing endpoint is counted once, by its worst path, under the
# class of its start and end and under a cause, which is the pair of
# start and end names with bit indices and the slice instance taken out.

proc endpoint_side {pin_name} {
  set head [lindex [split $pin_name /] 0]
  if {$head in $::slices} {
    return slice
  }
  if {[llength [split $pin_name /]] == 1} {
    return port
  }
  return spine
}

proc path_class {from to} {
  set start [endpoint_side $from]
  set end   [endpoint_side $to]
  if {$start eq "slice" && $end eq "slice"} {
    if {[lindex [split $from /] 0] eq [lindex [split $to /] 0]} {
      return slice_internal
    }
    return slice_to_slice
  }
  switch -- $start,$end {
    spine,spine { return spine_internal }
    spine,slice { return spine_to_slice }
    slice,spine { return slice_to_spine }
    port,spine  { return port_to_register }
    port,slice  { return port_to_register }
    spine,port  { return register_to_port }
    slice,port  { return register_to_port }
  }
  return port_to_port
}

proc cause_name {pin_name} {
  set parts [split $pin_name /]
  if {[lindex $parts 0] in $::slices} {
    set parts [lreplace $parts 0 0 u_slice*]
  }
  regsub -all {\[[0-9]+\]} [join $parts /] {[*]} name
  regsub -all {_[0-9]+(_|/|$)} $name {_*\1} name
  return $name
}

set failing [open $prefix.failing.rpt w]
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0.0]
  set class_count [dict create]
  set class_worst [dict create]
  set cause_count [dict create]
  set cause_worst [dict create]
  foreach path $paths {
    set value [sta::time_sta_ui [$path slack]]
    set from  [get_full_name [[[$path path] start_path] pin]]
    set to    [get_full_name [$path pin]]
    set class [path_class $from $to]
    set cause "$class [cause_name $from] -> [cause_name $to]"
    dict incr class_count $class
    dict incr cause_count $cause
    if {![dict exists $class_worst $class] || $value < [dict get $class_worst $class]} {
      dict set class_worst $class $value
    }
    if {![dict exists $cause_worst $cause] || $value < [dict get $cause_worst $cause]} {
      dict set cause_worst $cause $value
    }
  }
  puts $failing [format "%s failing_endpoints %d" $label [llength $paths]]
  foreach class [lsort [dict keys $class_count]] {
    puts $failing [format "%s class %-16s %6d %9.1f" $label $class \
                     [dict get $class_count $class] [dict get $class_worst $class]]
  }
  set causes {}
  dict for {cause count} $cause_count {
    lappend causes [list [dict get $cause_worst $cause] $count $cause]
  }
  foreach entry [lrange [lsort -real -index 0 $causes] 0 39] {
    lassign $entry value count cause
    puts $failing [format "%s cause %9.1f %6d  %s" $label $value $count $cause]
  }
}
close $failing
