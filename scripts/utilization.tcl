# ============================================================================
# utilization.tcl : cell area over free area of the routed slice or spine
# ============================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "utilization: $name is not set"
  }
  return $::env($name)
}

set level  [input UTIL_LEVEL]
set db     [input UTIL_DB]
set report [input UTIL_REPORT]
if {$level ni {dbu_slice dbu_top}} {
  error "utilization: unknown level $level"
}
if {![file isfile $db] || [file size $db] == 0} {
  error "utilization: missing or empty input $db"
}
read_db $db

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "utilization: $db holds no block $level"
}
set micron [$block getDbUnitsPerMicron]

proc area {box} {
  global micron
  return [expr {double([$box dx]) * [$box dy] / $micron / $micron}]
}

proc master_area {master} {
  global micron
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set core_area [area [$block getCoreArea]]

# Fill and decap cells are left out as free space. Taps stay in, as they
# hold their place from the floorplan on.
set logic_area 0.0
set tap_area   0.0
set macro_area 0.0
set macros     {}
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [master_area $master]}]
  } else {
    set logic_area [expr {$logic_area + [master_area $master]}]
    incr cells
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}

set rows {}
proc row {name value unit} {
  global rows
  lappend rows [list $name $value $unit]
}

# ----------------------------------------------------------------------------
# Slice: cells and SRAMs over the core
# ----------------------------------------------------------------------------

if {$level eq "dbu_slice"} {
  if {[llength $macros] != 4} {
    error "utilization: [llength $macros] SRAMs in $db, 4 expected"
  }
  set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
  row core_area          [format %.1f $core_area]  um2
  row sram_area          [format %.1f $macro_area] um2
  row cell_area          [format %.1f $logic_area] um2
  row tap_area           [format %.1f $tap_area]   um2
  row cells              $cells                    ""
  row utilization        [format %.1f $utilization] "% of the core, SRAMs counted"
  row cell_over_rows     [format %.1f [expr {100.0 * ($logic_area + $tap_area) / $row_area}]] "% of [format %.1f $row_area] um2 of rows"
}

# ----------------------------------------------------------------------------
# Top: spine cells over the core less the slices and channels
# ----------------------------------------------------------------------------

# The spine's area is the core less the four slice outlines and the hard
# placement blockages that cover the channels between them.
if {$level eq "dbu_top"} {
  set slices 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dbu_slice"} {
      incr slices
    }
  }
  if {$slices != 4 || [llength $macros] != 4} {
    error "utilization: $slices slices and [llength $macros] blocks in $db, 4 slices expected"
  }
  set channel_area 0.0
  set channels 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set channel_area [expr {$channel_area + [area [$blockage getBBox]]}]
      incr channels
    }
  }
  if {$channels == 0} {
    error "utilization: no channel blockage in $db"
  }
  set spine_area [expr {$core_area - $macro_area - $channel_area}]
  set utilization [expr {100.0 * ($logic_area + $tap_area) / $spine_area}]
  row core_area          [format %.1f $core_area]    um2
  row slice_area         [format %.1f $macro_area]   "um2, 4 slices"
  row channel_area       [format %.1f $channel_area] "um2, $channels blockages"
  row spine_area         [format %.1f $spine_area]   um2
  row cell_area          [format %.1f $logic_area]   um2
  row tap_area           [format %.1f $tap_area]     um2
  row cells              $cells                      ""
  row utilization        [format %.1f $utilization]  "% of the spine"
  row cell_over_rows     [format %.1f [expr {100.0 * ($logic_area + $tap_area) / $row_area}]] "% of [format %.1f $row_area] um2 of rows"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "level $level, routed database $db"
foreach row $rows {
  lassign $row name value unit
  set line [format "%-16s %12s  %s" $name $value $unit]
  puts $channel $line
  puts $line
}
close $channel
puts "utilization: $level [format %.1f $utilization]%, written to $report"
