# ============================================================================
# slice_pins.tcl : slice pins on the spine (east) edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set middle  [expr {($core_ly + $core_uy) / 2.0}]

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Zones along the east edge
# ----------------------------------------------------------------------------

# The wake vector and the clock take the middle of the edge, with the few
# static and test ports. Each bank's request, credit, response and event
# ports face the middle of that bank (bank 0 north, bank 1 south), so that
# the spine's queues for the eight banks spread along its length.
set wake_half 22.0
set bank_half 15.0
set wake_ly   [expr {$middle - $wake_half}]
set wake_uy   [expr {$middle + $wake_half}]
set bank0_y   [expr {($middle + $core_uy) / 2.0}]
set bank1_y   [expr {($core_ly + $middle) / 2.0}]

set bank0 [ports_matching {req0_* rsp0_* evt0_*}]
set bank1 [ports_matching {req1_* rsp1_* evt1_*}]
set wake  {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend wake "wake_vec\[$bit\]"
}
set middle_ports [ports_matching {rst_n scan_* test_mode cfg_* init_done}]

set_io_pin_constraint -pin_names $bank0 \
  -region [format "right:%.3f-%.3f" [expr {$bank0_y - $bank_half}] [expr {$bank0_y + $bank_half}]]
set_io_pin_constraint -pin_names $bank1 \
  -region [format "right:%.3f-%.3f" [expr {$bank1_y - $bank_half}] [expr {$bank1_y + $bank_half}]]
set_io_pin_constraint -pin_names [concat $wake $middle_ports] \
  -region [format "right:%.3f-%.3f" $wake_ly $wake_uy]
set_io_pin_constraint -pin_names $wake -group -order

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

place_pin -pin_name clk -layer M4 -location [list $die_ux $middle] -force_to_die_boundary
