# ============================================================================
# dbu_slice.sdc : timing constraints of the slice partition
# ============================================================================

# Sign-off names the mode in SIGNOFF_MODE. Without it, as in the layout
# flow, the file holds the func clock with scan_en and test_mode free, so
# that shift paths also get hold repair.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift}} {
    error "dbu_slice.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 888.8
}

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds the scan muxes off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan path.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The timing views are written from this file with skip_driving_cells set,
# because a driving cell would be counted into every arc of the view.
if {![info exists ::skip_driving_cells] || !$::skip_driving_cells} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port but wake_vec is a wire of 30 to 100 um between a spine register
# and a slice register. An input's spine side is only its launch register
# and the wire, so it gets 40% of the period. An output is read by logic in
# the spine, so the spine side gets 60%.
set input_budget  [expr {0.4 * $core_period}]
set output_budget [expr {0.6 * $core_period}]

# wake_vec feeds the four-input OR in front of the ready bitmap at mid-spine,
# which leaves the slice 150 ps from its clock to the pin.
set wake_budget [expr {$core_period - 150.0}]

set inputs  [get_ports {req0_* req1_* cfg_spill_en rst_n scan_en test_mode} -filter "direction == input"]
set outputs [get_ports {req0_* req1_* rsp0_* rsp1_* evt0_* evt1_* init_done} -filter "direction == output"]
set wake    [get_ports {wake_vec[*]}]

set_input_delay  {*}$core -max $input_budget  $inputs
set_input_delay  {*}$core -min 0              $inputs
set_output_delay {*}$core -max $output_budget $outputs
set_output_delay {*}$core -min 0              $outputs
set_output_delay {*}$core -max $wake_budget   $wake
set_output_delay {*}$core -min 0              $wake

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each scan port gets 40% of the period outside, in every mode.
set scan_budget [expr {0.4 * $core_period}]

set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0            [get_ports {scan_out[*]}]
