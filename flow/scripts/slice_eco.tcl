# ============================================================================
# slice_eco.tcl : last timing repair on the routed slice
# ============================================================================

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)

# The SDC is read afresh, so that the port budgets count from the mean
# clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The extraction reaches the timer only through a SPEF that is read back.
proc extract_for_timing {name} {
  set spef $::env(FLOW_REPORTS)/$name.spef
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  write_spef $spef
  read_spef $spef
}
extract_for_timing 6_2_eco_before

puts "slice_eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Threshold voltage by path
# ----------------------------------------------------------------------------

# With FLOW_SETUP_SWAP set, every RVT or LVT cell on a failing setup path
# is swapped for its SLVT twin, whose layout differs only in the implant,
# so no wire moves. Paths from scan_en and test_mode and ends at scan
# enables are left alone, because only the layout mode times them at the
# functional period. The pass repeats until no path fails or nothing is
# left to swap.
#
# Paths between the slice's own registers and SRAMs are held to
# FLOW_INTERNAL_MARGIN instead of zero, because flat timing judges them
# against the grade's flat bar, which no port budget covers.
#
# Paths from input ports are held to FLOW_INPUT_MARGIN over their
# layout-mode budget, which already keeps the grade's input allowance
# (constraints/dbu_slice.sdc). Flat timing reads an input's inside part
# later than the slice alone by the early and late spread over the top's
# clock tree, and by the slower edge that the top's wire brings to the
# pin; at 1.2 GHz that came to 35 ps on scan_in (run 057), 10 ps more
# than the allowance.
proc func_setup_paths {} {
  set internal_margin [expr {[info exists ::env(FLOW_INTERNAL_MARGIN)] ? $::env(FLOW_INTERNAL_MARGIN) : 0.0}]
  set input_margin    [expr {[info exists ::env(FLOW_INPUT_MARGIN)] ? $::env(FLOW_INPUT_MARGIN) : 0.0}]
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max [expr {max(0.0, $internal_margin, $input_margin)}]] {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end   [get_full_name [$path pin]]
    if {$start in {scan_en test_mode} || [string match */SE $end]} {
      continue
    }
    set internal [expr {[string first / $start] >= 0 && [string first / $end] >= 0}]
    set input    [expr {[string first / $start] < 0}]
    # The path's slack is in seconds, the margins in ps.
    set slack [expr {[$path slack] * 1e12}]
    if {$internal} {
      set limit $internal_margin
    } elseif {$input} {
      set limit $input_margin
    } else {
      set limit 0.0
    }
    if {$slack >= $limit} {
      continue
    }
    lappend found $path
  }
  return $found
}

# ----------------------------------------------------------------------------
# Threshold voltage back where paths have room
# ----------------------------------------------------------------------------

# With FLOW_VT_RECOVER_SLACK set, every SLVT cell whose pins all lie on
# paths with more than that much setup slack in the layout mode is swapped
# for its LVT twin, which has the same layout. Such paths need no SLVT, and
# the swap pass below takes a path back to SLVT if it then falls under its
# margin. Clock tree cells have no finite setup slack and stay as they are.
set recovered 0
if {[info exists ::env(FLOW_VT_RECOVER_SLACK)] && $::env(FLOW_VT_RECOVER_SLACK) ne ""} {
  set recover_slack $::env(FLOW_VT_RECOVER_SLACK)
  set recover {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst <= $recover_slack} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin ne "NULL"} {
      lappend recover [list $inst $twin]
    }
  }
  foreach pair $recover {
    lassign $pair inst twin
    $inst swapMaster $twin
    incr recovered
  }
  # The wires stay, so the extracted parasitics still hold.
  puts "slice_eco: $recovered SLVT cells with more than $recover_slack ps of setup slack swapped to LVT"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The swap judges func mode, with scan_en and test_mode held off as sign-off
# holds them. In the layout mode their paths to the scan enables fill the
# list of failing ends and hide the functional ones.
set swapped 0
if {[info exists ::env(FLOW_SETUP_SWAP)] && $::env(FLOW_SETUP_SWAP)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set paths [func_setup_paths]
    set count 0
    foreach path $paths {
      foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
          continue
        }
        set db_inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$db_inst eq "NULL"} {
          continue
        }
        set master [[$db_inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
          continue
        }
        $db_inst swapMaster $twin
        incr count
      }
    }
    puts "slice_eco: swap pass $pass, [llength $paths] failing ends, $count cells to SLVT"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
}
puts "slice_eco: $swapped cells swapped to SLVT on failing paths"

# A swapped cell keeps its wires, so it counts as standing.
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold alone is repaired. A setup repair here resizes thousands of cells,
# which is a new optimization rather than a patch.
remove_fillers
global_route -start_incremental

# What the swap leaves is repaired in func mode, with scan_en and test_mode
# held off, by sizing and buffering alone, so that the repair neither
# rebuilds logic nor gives slack away elsewhere.
if {[info exists ::env(FLOW_SETUP_SWAP)] && $::env(FLOW_SETUP_SWAP)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "slice_eco: func mode before setup repair"
  report_worst_slack -max -digits 1
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
  puts "slice_eco: func mode after setup repair"
  report_worst_slack -max -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
}
# With FLOW_INPUT_MARGIN set, hold repair keeps every path's setup at
# least that far in hand. At 1.2 GHz it had cured a 0.4 ps hold miss by
# slowing scan_in's input buffer from a BUFx3 at SLVT to a BUFx2 at RVT,
# which left that path 2.6 ps of setup in the layout mode, and flat timing
# read its inside part 2.8 ps over the budget's share (run 057).
set hold_options {}
if {[info exists ::env(FLOW_INPUT_MARGIN)] && $::env(FLOW_INPUT_MARGIN) > 0} {
  set hold_options [list -setup_margin $::env(FLOW_INPUT_MARGIN)]
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) {*}$hold_options -verbose

# New and resized cells are legalized around the others, which are locked.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name] || [dict get $standing $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new or resized cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slice_eco: [llength $changed] cells new or resized, [llength $nets] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(FLOW_REPORTS)/6_2_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement

extract_for_timing 6_2_eco_after
puts "slice_eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_db $::env(FLOW_OUT)
