# ============================================================================
# slice_budgets.tcl : port budgets of the slice, read by both SDCs
# ============================================================================

# constraints/dbu_slice.sdc and constraints/dbu_top.sdc source this file.
# The slice holds its ports to the budgets, and the top's layout mode holds
# the slice pins to the outside part of the same budgets. The flat check
# and the budget measurement read the tables from here.

# Outside time of each port group in ps, counted from the clock at the
# slice's reference register. Measured by flat timing at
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

# Earliest change of an input after the reference register's clock, in ps,
# where it is not 0. The hold buffers behind scan_in, padded against a
# change at 0 ps, took more than the slice's share of the period in flat
# timing, where scan_in changed 35 ps or more after the reference at FF
# (Timing Constraints, section 6.6): at 833.3 ps from release 1.1 on, and
# at 888.8 ps with the gated slice of release 1.4 (scan_in 254.6 ps inside
# against 243.8). The flat check judges this side.
set port_min_1125 {scan_in 20.0}
set port_min_1200 {scan_in 20.0}

# The slice's clock tree at SS, from its clk pin to the mean arrival at its
# registers, as measured on each grade's routed slice with the SDC's
# derates (make slice-tree-estimate). The top's layout mode counts the
# slice's reference register this far behind the slice's clock pin.
set slice_tree_1125 197.7
set slice_tree_1200 194.7
