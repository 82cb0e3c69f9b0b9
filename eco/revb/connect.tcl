# ============================================================================
# connect.tcl : nets of the routed top that the revision B logic joins
# ============================================================================

# One entry a port bit of dbu_revb_delta: port, kind, object. A register is
# named as in the RTL, with its bit, and matches the database instance of
# that name with synthesis's suffix. qn reads the register's QN pin, d the
# net on its D pin before the ECO, d_new moves its D pin to the port, clock
# reads the net on its CLK pin, and port reads a top port after its input
# buffer. New registers are placed in u_counters.
set revb_prefix u_counters.

set revb_connections {}

# clocks: the leaves of the double-error record and of its snapshot copy
lappend revb_connections {clk      clock u_counters.record_valid_q}
lappend revb_connections {snap_clk clock u_counters.snap_record_valid_q}

# core clock domain
lappend revb_connections {core_rst_n_qn qn core_rst_n_q}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend revb_connections [list "ecc_single_qn\[$bank\]" qn "u_counters.ecc_single_q\[$bank\]"]
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend revb_connections [list "ecc_set_qn\[$bit\]" qn "u_counters.ecc_set_q\[$bit\]"]
}

# fabric state
for {set bit 0} {$bit < 10} {incr bit} {
  lappend revb_connections [list "addr_qn\[$bit\]" qn "u_ahb_regs.addr_q\[$bit\]"]
}
foreach name {error_wait read_wait readyout write snap_busy} {
  lappend revb_connections [list ${name}_qn qn u_ahb_regs.${name}_q]
}
lappend revb_connections {core_alive_sync_qn qn u_ahb_regs.u_core_alive.sync_q}
lappend revb_connections {init_sync_qn       qn u_ahb_regs.u_init_sync.sync_q}

# top ports
foreach name {rst_n test_mode hresetn ahb_sel ahb_ready ahb_write} {
  lappend revb_connections [list $name port $name]
}
lappend revb_connections {ahb_trans_seq port ahb_trans[1]}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend revb_connections [list "ahb_word\[$bit\]" port "ahb_addr\[[expr {$bit + 2}]\]"]
}

# register inputs: rdata_q bits 10:0 and 31
for {set bit 0} {$bit < 12} {incr bit} {
  set register [expr {$bit == 11 ? 31 : $bit}]
  lappend revb_connections [list "rdata_d\[$bit\]"     d     "u_ahb_regs.rdata_q\[$register\]"]
  lappend revb_connections [list "rdata_d_new\[$bit\]" d_new "u_ahb_regs.rdata_q\[$register\]"]
}
foreach name {error_wait readyout resp write read_wait} {
  lappend revb_connections [list ${name}_d     d     u_ahb_regs.${name}_q]
  lappend revb_connections [list ${name}_d_new d_new u_ahb_regs.${name}_q]
}
