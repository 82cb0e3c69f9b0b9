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

# The speed grade comes from DBU_GRADE, set by sign-off's mode variables
# or by make: 1125 (888.8 ps) or 1200 (833.3 ps).
set grade 1125
if {[info exists ::DBU_GRADE]} {
    set grade $::DBU_GRADE
} elseif {[info exists ::env(DBU_GRADE)]} {
    set grade $::env(DBU_GRADE)
}
if {$grade ni {1125 1200}} {
    error "dbu_slice.sdc: unknown grade $grade"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000.0
} elseif {$grade == 1200} {
    set core_period 833.3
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

# The timing views are written with timing_view set to 1. The clock port
# then has no driving cell, because the view would count its delay into
# every arc.
if {[info exists ::timing_view] && $::timing_view} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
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

# The budget tables lie in slice_budgets.tcl beside this file, which the
# top's SDC reads as well. A flow that runs a copy of this file elsewhere
# names the original in FLOW_SDC_FILE.
set budget_file [file join [file dirname [info script]] slice_budgets.tcl]
if {![file isfile $budget_file] && [info exists ::env(FLOW_SDC_FILE)]} {
    set budget_file [file join [file dirname $::env(FLOW_SDC_FILE)] slice_budgets.tcl]
}
if {![file isfile $budget_file]} {
    error "dbu_slice.sdc: no slice_budgets.tcl beside [info script]"
}
source $budget_file
set port_budgets [set port_budgets_$grade]
set port_min     [set port_min_$grade]

# Flat timing reads a slice input 15 to 25 ps later than the slice does
# alone, because it gives no reconvergence credit over the top's tree and
# the top's wire brings a slower edge. In the 1.2 GHz grade's layout mode
# the inputs therefore keep 25 ps more in hand.
set input_allowance [expr {$mode eq "layout" && $grade == 1200 ? 25.0 : 0.0}]

# The outputs of the gated slice read about 4 ps later flat than alone at
# 1.2 GHz (scan_out 145.6 ps inside against 141.7), so the grade's layout
# mode keeps 10 ps in hand there too.
set output_allowance [expr {$mode eq "layout" && $grade == 1200 ? 10.0 : 0.0}]

foreach {group direction patterns func shift floor} $port_budgets {
    set measured [expr {$mode eq "shift" && $shift ne "-" ? $shift : $func}]
    set budget   [expr {ceil(10.0 * max($measured + $port_margin, $floor / 100.0 * $core_period)) / 10.0}]
    set earliest [expr {[dict exists $port_min $group] ? [dict get $port_min $group] : 0}]
    set ports    [get_ports $patterns -filter "direction == $direction"]
    if {$direction eq "input" && $group ni {scan_en test_mode}} {
        set_input_delay  {*}$core -max [expr {$budget + $input_allowance}] $ports
        set_input_delay  {*}$core -min $earliest $ports
    } elseif {$direction eq "input"} {
        set_input_delay  {*}$core -max $budget   $ports
        set_input_delay  {*}$core -min $earliest $ports
    } else {
        set_output_delay {*}$core -max [expr {$budget + $output_allowance}] $ports
        set_output_delay {*}$core -min 0       $ports
    }
}

# ----------------------------------------------------------------------------
# Test enables, layout mode
# ----------------------------------------------------------------------------

# Both sign-off modes hold scan_en and test_mode by case analysis, so no
# change of either is ever timed there. The layout mode leaves them free
# only so that the scan paths get hold repair. Their setup at the functional
# period, into the scan enables and the clock gates' test enables, would
# only draw repair away from the functional paths.
if {$mode eq "layout"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
