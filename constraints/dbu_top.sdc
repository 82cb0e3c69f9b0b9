# ============================================================================
# dbu_top.sdc : timing constraints of the doorbell unit top
# ============================================================================

# Sign-off names the mode in SIGNOFF_MODE. Without it, as in the layout
# flow, the file holds the func clocks with scan_en and test_mode free, so
# that shift paths also get hold repair.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift}} {
    error "dbu_top.sdc: unknown mode $mode"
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
    error "dbu_top.sdc: unknown grade $grade"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period   10000.0
    set fabric_period 10000.0
} elseif {$grade == 1200} {
    set core_period   833.3
    set fabric_period 2500.0
} else {
    set core_period   888.8
    set fabric_period 2500.0
}

# Crossings and the asynchronous reset are bound to one functional core
# period in every mode.
set crossing_bound [expr {$grade == 1200 ? 833.3 : 888.8}]

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds the scan muxes and the reset bypass off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan path and bypasses the reset synchronizer.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The partition's timing views are written from this file with
# skip_driving_cells set, because a driving cell would be counted into
# every arc of the view.
if {![info exists ::skip_driving_cells] || !$::skip_driving_cells} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% in place of 5%. At the
# top it sits inside the slice's views, and its library is loaded only for
# flat timing.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late  1.10 -cell_delay $sram
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc set_port_budget {pattern clock budget} {
    set inputs  [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    set_input_delay  {*}$clock -max $budget $inputs
    set_input_delay  {*}$clock -min 0       $inputs
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0       $outputs
}

# core clock interfaces
set_port_budget snp_*  $core   320
set_port_budget arm_*  $core   400
set_port_budget wake_* $core   355
set_port_budget dw*    $core   485

# AHB-Lite and its reset
set_port_budget ahb_*  $fabric 1250
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0    [get_ports hresetn]

# ----------------------------------------------------------------------------
# Slice pin budgets in layout mode
# ----------------------------------------------------------------------------

# The top's repair stops once a path meets its margin, so across a slice
# pin it takes whatever the slice leaves. In layout mode each slice pin is
# therefore held to the outside part of its slice budget: an output pin
# starts a path at the latest time that the slice may deliver, and an
# input pin ends one at the latest time that the slice may receive. Both
# count from the slice's clock pin plus its tree, which stands for the
# slice's reference register. The budgets and the tree of the grade's
# routed slice come from slice_budgets.tcl beside this file, which the
# slice's SDC reads as well. A flow that runs a copy of this file
# elsewhere names the original in FLOW_SDC_FILE.
if {$mode eq "layout"} {
    set budget_file [file join [file dirname [info script]] slice_budgets.tcl]
    if {![file isfile $budget_file] && [info exists ::env(FLOW_SDC_FILE)]} {
        set budget_file [file join [file dirname $::env(FLOW_SDC_FILE)] slice_budgets.tcl]
    }
    if {![file isfile $budget_file]} {
        error "dbu_top.sdc: no slice_budgets.tcl beside [info script]"
    }
    source $budget_file
    set slice_table [set port_budgets_$grade]
    set slice_tree  [set slice_tree_$grade]

    foreach {group direction patterns func shift floor} $slice_table {
        if {$group in {test_mode scan_en}} {
            continue
        }
        set budget [expr {ceil(10.0 * max($func + $port_margin, $floor / 100.0 * $core_period)) / 10.0}]
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            set pins [get_pins $slice/$patterns]
            set reference [list -clock clk -reference_pin [get_pins $slice/clk]]
            if {$direction eq "output"} {
                set_input_delay {*}$reference -max [expr {$slice_tree + $core_period - 27.0 - $budget}] $pins
            } else {
                set_output_delay {*}$reference -max [expr {$core_period - 27.0 - $slice_tree - $budget}] $pins
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan and test ports
# ----------------------------------------------------------------------------

# Chains 0 to 19 shift on clk and chain 20 on hclk. Each scan port gets 40%
# of its chain's period outside, in every mode.
set scan_budget_core   [expr {0.4 * $core_period}]
set scan_budget_fabric [expr {0.4 * $fabric_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core   -max $scan_budget_core   $core_scan_in
set_input_delay  {*}$core   -min 0                   $core_scan_in
set_output_delay {*}$core   -max $scan_budget_core   $core_scan_out
set_output_delay {*}$core   -min 0                   $core_scan_out
set_input_delay  {*}$fabric -max $scan_budget_fabric [get_ports {scan_in[20]}]
set_input_delay  {*}$fabric -min 0                   [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max $scan_budget_fabric [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0                   [get_ports {scan_out[20]}]

set_input_delay {*}$core -max $scan_budget_core [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0                 [get_ports {scan_en test_mode}]

if {$mode eq "layout"} {
    # With scan_en and test_mode free, they also reach the fabric's scan
    # flip-flops and core-ready pair. They settle while the clocks are
    # stopped, so the layout times them on clk alone.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

    # Both sign-off modes hold them by case analysis, so their setup at the
    # functional period is never timed there. Left in, the path into the
    # slices' scan_en pins led the repair at -260 ps at 1.2 GHz and drew it
    # away from the functional paths. Their hold is still repaired.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously. It clears the reset synchronizer and the
# fabric's core-ready pair and forces the ready and valid outputs low through
# a gate. Bound all its paths to one core period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no clock edge to hold against.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# synchronizer first stages of a clock
proc synchronizer_inputs {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match *meta_q*/D [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}
set core_synchronizers   [synchronizer_inputs clk]
set fabric_synchronizers [synchronizer_inputs hclk]

# The first stage of a synchronizer samples a register of the other clock.
# Bound that wire to one core period so that both stages settle, and leave
# the stage's own reset path to its clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to $fabric_synchronizers

# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers
set_false_path -hold -from [get_clocks clk]  -to $fabric_synchronizers

# The snapshot registers change only at the core edge that answers a request
# and are read by the fabric only while SNAP_BUSY is low. Bound them like a
# synchronizer input so that the read sees settled data.
set snapshot [get_cells {u_counters.snap_count_q* u_counters.snap_record_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot -to [get_clocks hclk]

# The fabric reads the snapshot while it holds still, so hold does not apply.
set_false_path -hold -from $snapshot -to [get_clocks hclk]

# The injection setting is held by the fabric while its request is high and
# is sampled by the core only after the request has passed its synchronizer.
set injection [get_cells u_ahb_regs.inj_setting_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $injection -to [get_clocks clk]

# The core samples the setting while it holds still, so hold does not apply.
set_false_path -hold -from $injection -to [get_clocks clk]
