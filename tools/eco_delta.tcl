# ============================================================================
# eco_delta.tcl : gatesyn synthesis of the revision B delta module
# ============================================================================

# Words: output folder, then the delta's source files.
set out     [lindex $argv 0]
set sources [lrange $argv 1 end]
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

# The same SS libraries and bars as the top's synthesis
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top dbu_revb_delta $sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The delta's ports are nets of the routed top, so a feed-through stays a
# plain connection and no port gets a buffer.
set_port_buffer -none

link_design

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The delta's registers and its paths from the top's flip-flops must meet
# the grade's core period. Built for area they missed 1.2 GHz by 67 ps
# after layout, so every data input counts as arriving at a third of the
# period, which covers clock-to-output, the wire and the clock skew in the
# routed top. The outputs feed fabric registers on hclk and stay free.
set period $::env(ECO_DELTA_PERIOD)
set inputs {}
foreach port [get_ports *] {
    set name [get_property $port name]
    if {[get_property $port direction] eq "input" && $name ni {clk snap_clk}} {
        lappend inputs $port
    }
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name snap_clk -period $period [get_ports snap_clk]
set_input_delay -clock clk [expr {$period / 3.0}] $inputs

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize
write_netlist -noattr $out/dbu_revb_delta.v

report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
