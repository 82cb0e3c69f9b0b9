# ============================================================================
# top_eco.tcl : timing repair on the routed top, then route and fill again
# ============================================================================

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

# The round is timed in func mode, the sign-off mode whose setup binds.
# Shift paths got their hold margin in the flow, whose constraints leave
# scan_en free, and are checked again after the round.
set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)

set block   [ord::get_db_block]
set scratch [file rootname $::env(FLOW_OUT)]

# Extracted wires reach the timer through a SPEF read back
proc extract_wires {path} {
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $path
  read_spef $path
}

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc report_round {label} {
  puts "top_eco: $label setup [worst max slow] hold_slow [worst min slow] hold_fast [worst min fast]"
}

# A net's pins, each with its cell's master, place and orientation
proc net_pins {net} {
  set entry {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend entry [list [$inst getName] [[$iterm getMTerm] getName] \
                     [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend entry [$bterm getName]
  }
  return [lsort $entry]
}

# ----------------------------------------------------------------------------
# Rounds of repair on extracted wires
# ----------------------------------------------------------------------------

# One round: repair on the present wires, a buffer on any bare port, then
# the nets whose pins changed, moved or were resized lose their wires and
# are routed again, with everything else kept.
proc repair_round {block scratch} {
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  # The setup margin covers flat timing, whose port budgets count from the
  # mean arrival over the slices' registers too and came out 8 ps tighter.
  global_route -start_incremental
  repair_timing -setup_margin $::env(FLOW_SETUP_MARGIN) -hold_margin 5

  # Repair can take out the buffer that the flow put on a port of a late
  # path, and it is put back here.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set name port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      insert_buffer -buffer_cell $::env(FLOW_PORT_BUFFER) -net [$net getName] \
        -buffer_name ${name}_buffer -net_name $name
      puts "top_eco: buffer put on port [$bterm getName]"
    }
  }
  detailed_placement

  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "top_eco: $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/7_eco_drc.rpt -verbose 1
  extract_wires $scratch.spef
}

extract_wires $scratch.spef
report_round before
remove_fillers

# Rounds go on while setup misses its margin or hold fails at either
# corner, three at most. A round can end below the setup margin when it
# puts a buffer back on a bare port after its repair, as on arm_valid at
# 1.125 GHz (run 055), and the next round repairs that path.
for {set round 1} {$round <= 3} {incr round} {
  repair_round $block $scratch
  report_round "round $round"
  set slacks {}
  foreach value [list [worst max slow] [worst min slow] [worst min fast]] {
    lappend slacks [expr {$value eq "none" ? 1e9 : $value}]
  }
  if {[lindex $slacks 0] >= $::env(FLOW_SETUP_MARGIN) && [tcl::mathfunc::min {*}$slacks] >= 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

extract_wires $scratch.spef
report_round after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack

write_db $::env(FLOW_OUT)
