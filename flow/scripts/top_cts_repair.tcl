# ============================================================================
# top_cts_repair.tcl : slice clock lead, port budgets, then repair
# ============================================================================

# The SDC is read again so that the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Arrival midway between early and late at a clock pin, slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "top_cts_repair: no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Largest value of a timing table of the slice's clock pin in its slow view
proc slice_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set arc [string first {timing_type : max_clock_tree_path;} $text $pin]
  if {$pin < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $text -> values]} {
    error "top_cts_repair: no max_clock_tree_path on clk in $liberty"
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2 - 1}]]
}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------

# Each slice pin is driven early by the slice's own tree, so that the
# slice's registers see the clock with the spine's. The slice view gives
# that tree as max_clock_tree_path, read at a moderate slew. A pin that
# comes too late has its driver moved from the branch to the hub, one
# stage up the trunk. If a pin is still late, the whole spine tree is
# delayed at its root. Buffers are then added in front of each pin that
# comes too early.
# The view's figure is its slowest sink's, which lies 10 to 20 ps above the
# mean arrival of the gated slice's registers. The mean measured on the
# routed tops is typed in slice_budgets.tcl and checked to 5 ps by
# slice-tree-estimate, so the pins are aimed by it, and the slices' mean
# register arrival comes level with the spine's.
set view_insertion [slice_insertion $::env(SLICE_LIB_SLOW)]
set budget_file [file join [file dirname $::env(FLOW_SDC_FILE)] slice_budgets.tcl]
if {![file isfile $budget_file]} {
  error "top_cts_repair: no $budget_file"
}
source $budget_file
set insertion [set slice_tree_$::env(DBU_GRADE)]
puts [format "top_cts_repair: slice tree %.1f ps in the view, %.1f ps measured" $view_insertion $insertion]
set tolerance $::env(TOP_CLOCK_SLICE_TOLERANCE)
set step_cell $::env(TOP_CLOCK_DELAY_CELL)
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set root      [$block findInst clock_spine_buffer]
set hub       [[$root findITerm A] getNet]
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
set target    [expr {[mean_clock_arrival clk slow] - $insertion + $::env(TOP_CLOCK_SLICE_LATE)}]
puts [format "top_cts_repair: slice tree %.1f ps, slice pins aimed at %.1f ps" $insertion $target]

foreach slice $slices {
  set driver [$block findInst clock_${slice}_buffer]
  if {[clock_arrival $slice/clk] > $target + $tolerance} {
    set input  [$driver findITerm A]
    set branch [[$input getNet] getName]
    unset_dont_touch [list [$driver getName] $branch [$hub getName]]
    $input disconnect
    $input connect $hub
    set_dont_touch [list [$driver getName] $branch [$hub getName]]
    estimate_parasitics -placement
    puts [format "top_cts_repair: %s driver moved to the hub" $slice]
  }
}

set added 0
while {$added < 8} {
  set latest 0.0
  foreach slice $slices {
    set latest [expr {max($latest, [clock_arrival $slice/clk])}]
  }
  if {$latest <= $target + $tolerance} {
    break
  }
  incr added
  lassign [$root getLocation] x y
  set name clock_spine_delay_$added
  set feed [[$root findITerm A] getNet]
  unset_dont_touch [list [$root getName] [$feed getName]]
  set buffer [insert_buffer -buffer_cell $step_cell -load_pins [get_pins clock_spine_buffer/A] \
                -buffer_name ${name}_buffer -net_name $name \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set_dont_touch $buffer
  set_dont_touch [list [$root getName] [$feed getName]]
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk slow] - $insertion + $::env(TOP_CLOCK_SLICE_LATE)}]
}
puts [format "top_cts_repair: spine root delayed by %d buffers, slice pins aimed at %.1f ps" $added $target]

foreach slice $slices {
  set pin    $slice/clk
  set driver [$block findInst clock_${slice}_buffer]
  lassign [$driver getLocation] x y
  set added 0
  while {[clock_arrival $pin] < $target - $tolerance && $added < 12} {
    incr added
    set name clock_${slice}_delay_$added
    set feed [[[$block findInst $slice] findITerm clk] getNet]
    unset_dont_touch [$feed getName]
    set buffer [insert_buffer -buffer_cell $step_cell -load_pins [get_pins $pin] \
                  -buffer_name ${name}_buffer -net_name $name \
                  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch $buffer
    set_dont_touch [list [$feed getName] $name]
    estimate_parasitics -placement
  }
  puts [format "top_cts_repair: %s clock pin at %.1f ps after %d buffers" $slice [clock_arrival $pin] $added]
}

# A branch left without loads is taken out.
foreach side {north south} {
  set branch [$block findInst clock_branch_${side}_buffer]
  set net    [[$branch findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    unset_dont_touch [list [$branch getName] [$net getName] [$hub getName]]
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $net
    set_dont_touch [$hub getName]
    puts "top_cts_repair: branch $side removed"
  }
}
detailed_placement
estimate_parasitics -placement

# The slices are no sinks of the mean arrival, so the port budgets read
# above still hold.
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] slack_guard.tcl]
slack_guard_set
repair_timing_helper
slack_guard_release
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
