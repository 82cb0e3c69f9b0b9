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

# Outside time of each port group in ps, counted like the delays below from
# the clock at the slice's reference register. Measured by flat timing at
# SS as the latest arrival at an input pin, or for an output the time from
# the pin to the spine's capturing register with its setup, worst of the
# four instances in two routed tops (Timing Constraints, section 6). The
# func figure also serves the layout mode, and a shift figure of - takes
# it. The budget adds the margin, and never falls below the floor, in
# percent of the period, that the sign-off configuration sets for the
# port. It is rounded up to 0.1 ps, so that a floor is met exactly.
set port_margin 50.0

# test_mode reaches nothing inside the slice and takes its floor.
#   group       direction ports             func     shift   floor
set port_budgets_1125 {
    req0        input     {req0_*}          499.1    -       40.0
    req1        input     {req1_*}          417.2    -       40.0
    cfg         input     {cfg_*}           527.5    -       40.0
    rst_n       input     {rst_n}           572.5    -       40.0
    scan_in     input     {scan_in[*]}      595.0    4239.5  40.0
    scan_en     input     {scan_en}         540.4    -       40.0
    test_mode   input     {test_mode}       0.0      -       40.0
    req0_credit output    {req0_credit}     268.8    -       60.0
    req1_credit output    {req1_credit}     311.4    -       60.0
    rsp0        output    {rsp0_*}          447.8    -       60.0
    rsp1        output    {rsp1_*}          456.3    -       60.0
    evt0        output    {evt0_*}          356.6    -       60.0
    evt1        output    {evt1_*}          512.5    -       60.0
    init_done   output    {init_done}       505.7    -       60.0
    wake_vec    output    {wake_vec[*]}     688.5    -       83.1
    scan_out    output    {scan_out[*]}     694.7    4339.2  40.0
}

# The 1.2 GHz grade's figures come from its own first two routed tops at
# 833.3 ps (Timing Constraints, section 6.6).
set port_budgets_1200 {
    req0        input     {req0_*}          504.4    -       40.0
    req1        input     {req1_*}          452.6    -       40.0
    cfg         input     {cfg_*}           498.8    -       40.0
    rst_n       input     {rst_n}           487.6    -       40.0
    scan_in     input     {scan_in[*]}      601.5    4268.1  40.0
    scan_en     input     {scan_en}         513.5    -       40.0
    test_mode   input     {test_mode}       0.0      -       40.0
    req0_credit output    {req0_credit}     337.9    -       60.0
    req1_credit output    {req1_credit}     332.5    -       60.0
    rsp0        output    {rsp0_*}          308.3    -       60.0
    rsp1        output    {rsp1_*}          410.5    -       60.0
    evt0        output    {evt0_*}          343.4    -       60.0
    evt1        output    {evt1_*}          448.0    -       60.0
    init_done   output    {init_done}       287.4    -       60.0
    wake_vec    output    {wake_vec[*]}     633.2    -       82.0
    scan_out    output    {scan_out[*]}     641.6    4308.3  40.0
}

set port_budgets [set port_budgets_$grade]

# Earliest change of an input after the reference register's clock, in ps,
# where it is not 0. At 833.3 ps the hold buffers behind scan_in, padded
# against a change at 0 ps, took more than the slice's share of the period
# in flat timing, where scan_in changed 35 ps or more after the reference at
# FF (Timing Constraints, section 6.6). The flat check judges this side.
set port_min_1125 {}
set port_min_1200 {scan_in 20.0}
set port_min [set port_min_$grade]

# Flat timing reads a slice input 15 to 25 ps later than the slice does
# alone, because it gives no reconvergence credit over the top's tree and
# the top's wire brings a slower edge. In the 1.2 GHz grade's layout mode
# the inputs therefore keep 25 ps more in hand.
set input_allowance [expr {$mode eq "layout" && $grade == 1200 ? 25.0 : 0.0}]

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
        set_output_delay {*}$core -max $budget $ports
        set_output_delay {*}$core -min 0       $ports
    }
}
