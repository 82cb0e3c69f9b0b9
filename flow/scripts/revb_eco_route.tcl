# ============================================================================
# revb_eco_route.tcl : routing and hold repair of the revision B nets
# ============================================================================

set stage_start [clock milliseconds]
source $::env(FLOW_SCRIPTS)/revb_eco_sites.tcl

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

# Layout mode leaves scan_en and test_mode free, so one session sees the
# hold paths of both sign-off modes.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stem   [file rootname $::env(FLOW_DB)]
set out    [file rootname $::env(FLOW_OUT)]
set prefix revb_eco_

proc read_lines {path} {
  if {![file isfile $path]} {
    error "revb_eco: missing input $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

set touched [dict create]
foreach name [read_lines $stem.nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "revb_eco: net $name of $stem.nets is not in the database"
  }
  dict set touched $name 1
}
set new_cells {}
foreach line [read_lines $stem.cells] {
  set name [lindex $line 0]
  if {[$block findInst $name] eq "NULL"} {
    error "revb_eco: cell $name of $stem.cells is not in the database"
  }
  lappend new_cells $name
}

# ----------------------------------------------------------------------------
# Endpoints of the new paths
# ----------------------------------------------------------------------------

# The data pins of the new flip-flops, the D pins that the delta now
# drives, and the core scan outputs behind the new chain ends
set endpoints {}
set endpoint_iterms [dict create]
proc add_endpoint {inst pin} {
  set iterm [$inst findITerm $pin]
  set sta_pin [get_pins [$inst getName]/$pin]
  lappend ::endpoints $sta_pin
  dict set ::endpoint_iterms $sta_pin $iterm
}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {D SI SE} {
      add_endpoint $inst $pin
    }
  }
}
foreach name [read_lines $stem.moved] {
  add_endpoint [$block findInst $name] D
}
set scan_outputs [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]

proc extract_wires {path} {
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $path
  read_spef $path
}

proc endpoint_slack {pin side} {
  set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire getLength] [$wire length]"
}

# ----------------------------------------------------------------------------
# Rounds of routing and hold repair
# ----------------------------------------------------------------------------

# Each round routes the pending nets again, with every other wire kept,
# and then puts a delay buffer before each new endpoint that misses hold.
set hold_margin  $::env(ECO_HOLD_MARGIN)
set hold_buffer  [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
if {$hold_buffer eq "NULL"} {
  error "revb_eco: no master $::env(ECO_HOLD_BUFFER)"
}
sites_collect $block [split $::env(FLOW_FILL_CELLS)]

set pending   [dict keys $touched]
set repairs   {}
set failing   {}
set disturbed [dict create]
for {set round 0} {$round <= 3} {incr round} {
  global_route -start_incremental

  foreach pin $failing {
    set name [get_full_name $pin]
    set iterm [dict get $endpoint_iterms $pin]
    set net [$iterm getNet]
    set before_insts [llength [$block getInsts]]
    insert_buffer -buffer_cell [$hold_buffer getName] -load_pins $pin \
      -buffer_name ${prefix}hold -net_name ${prefix}hold
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ${prefix}hold* [$driver getName]]} {
      error "revb_eco: no hold buffer in front of $name"
    }
    set buffer $driver
    lassign [$iterm getAvgXY] ok x y
    lassign [sites_claim $block $buffer $x $y] removed added
    lappend repairs [list [$buffer getName] $name $removed $added]
    foreach other [list $net [$iterm getNet]] {
      dict set touched [$other getName] 1
      lappend pending [$other getName]
    }
    lappend new_cells [$buffer getName] {*}$added
    puts "revb_eco: round $round buffer [$buffer getName] before $name"
  }
  if {$round > 0 && ![llength $failing]} {
    break
  }

  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      dict set before [$net getName] [wire_signature $net]
    }
  }
  foreach name [lsort -unique $pending] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "revb_eco: round $round routes [llength [lsort -unique $pending]] nets again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/revb_eco_drc_$round.rpt -verbose 1
  dict for {name signature} $before {
    if {[wire_signature [$block findNet $name]] ne $signature} {
      dict set disturbed $name 1
    }
  }
  set pending {}

  extract_wires $out.spef
  set failing {}
  foreach pin $endpoints {
    set slack [endpoint_slack $pin min]
    if {$slack ne "none" && $slack < $hold_margin} {
      lappend failing $pin
      puts [format "revb_eco: round %d hold %.1f ps at %s" $round $slack [get_full_name $pin]]
    }
  }
  if {![llength $failing]} {
    break
  }
  if {$round == 3} {
    error "revb_eco: [llength $failing] new endpoints still miss hold after three rounds"
  }
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set file [open $out.nets w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $out.endpoints w]
puts $file [join [lmap pin $endpoints {get_full_name $pin}] "\n"]
close $file
set file [open $out.disturbed w]
puts $file [join [lsort [dict keys $disturbed]] "\n"]
close $file
set removed [read_lines $stem.removed]
foreach repair $repairs {
  foreach name [lindex $repair 2] {
    if {![string match ${prefix}fill_* $name]} {
      lappend removed $name
    }
  }
}
set file [open $out.removed w]
puts $file [join $removed "\n"]
close $file
file copy -force $stem.moved $out.moved
set file [open $out.repairs w]
foreach repair $repairs {
  puts $file $repair
}
close $file
set file [open $out.cells w]
foreach name [lsort -unique $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [format "%-60s %-24s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $file

foreach pin [concat $endpoints $scan_outputs] {
  set setup [endpoint_slack $pin max]
  set hold [endpoint_slack $pin min]
  puts [format "revb_eco: endpoint %-64s setup %8s hold %8s" [get_full_name $pin] \
          [expr {$setup eq "none" ? "none" : [format %.1f $setup]}] [expr {$hold eq "none" ? "none" : [format %.1f $hold]}]]
}
global_connect
check_placement -verbose
puts "revb_eco_route: [dict size $touched] nets routed again, [dict size $disturbed] other nets changed by the router, [llength $repairs] hold buffers, [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]] s"
write_db $::env(FLOW_OUT)
