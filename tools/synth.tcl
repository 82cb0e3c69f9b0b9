# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# Words: top, output folder, then parameters of the top as NAME=VALUE and the
# source files in any order.
set top     [lindex $argv 0]
set out     [lindex $argv 1]
set sources {}
set parameters {}
foreach word [lrange $argv 2 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend sources $word
    }
}
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner, 0.63 V, 100 C. The SRAM's view is in ns and goes last, because
# the first file sets the units.
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$libraries
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Odd sizes are barred as in the layout flow. Scan flip-flops come in after
# the floorplan, and DFFHQx4 has no scan twin. No clock gating is inferred,
# so the only clock gates are those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$top eq "dbu_top"} {
    read_rtl -top $top -blackbox dbu_slice {*}$parameters $sources
} else {
    read_rtl -top $top {*}$parameters $sources
}

# Sign-off's RTL check pairs registers by name, so none may be merged,
# dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Sign-off counts port budgets from the registers' mean clock arrival, so
# the depth of the clock tree must not count at the ports. A zero latency
# tells gatesyn so.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_netlist $out/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                  > $out/results.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 40    > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_cell_usage               > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# paths from the SRAM outputs
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength $srams]} {
    report_checks -path_count 10 -from $srams > $out/sram_paths.txt
}

# Flip-flops count as the scan flip-flops that replace them after the
# floorplan, one for one, with the area of SDFH in place of DFFHQN.
set counts [dict create cells 0 area 0.0 slvt 0 flops 0 scan_area 0.0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || $master eq "dbu_slice"} {
        dict incr counts macros
        continue
    }
    set area [get_property $cell area]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        dict incr counts flops
        set scan [get_lib_cells */SDFH${size}_ASAP7_75t_$vt]
        set area [get_property [lindex $scan 0] area]
    }
    dict set counts scan_area [expr {[dict get $counts scan_area] + $area}]
}

# The estimate includes the buffers and wires that layout adds. The other
# two figures time the netlist as it stands.
set channel [open $out/estimate.txt]
set estimate [read $channel]
close $channel
set latest none
regexp {slack (-?[0-9.]+)} $estimate -> latest

set cells [dict get $counts cells]
set summary [open $out/summary.txt w]
puts $summary [format "%-18s %s"   top               $top]
puts $summary [format "%-18s %s"   parameters        [string map {"-parameter " ""} $parameters]]
puts $summary [format "%-18s %d"   cells             $cells]
puts $summary [format "%-18s %d"   macros            [dict get $counts macros]]
puts $summary [format "%-18s %d"   flops             [dict get $counts flops]]
puts $summary [format "%-18s %d"   clock_gates       [llength $clock_gates]]
puts $summary [format "%-18s %d"   slvt              [dict get $counts slvt]]
puts $summary [format "%-18s %.1f" slvt_pct          [expr {100.0 * [dict get $counts slvt] / $cells}]]
puts $summary [format "%-18s %.1f" area_um2          [dict get $counts area]]
puts $summary [format "%-18s %.1f" scan_area_um2     [dict get $counts scan_area]]
puts $summary [format "%-18s %s"   estimate_slack_ps $latest]
puts $summary [format "%-18s %.1f" unrepaired_wns_ps [worst_slack -max]]
puts $summary [format "%-18s %.1f" unrepaired_tns_ps [total_negative_slack -max]]
close $summary
