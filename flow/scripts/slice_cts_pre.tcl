# ============================================================================
# slice_cts_pre.tcl : SRAM clock pins off, clock gates cloned
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocked SRAMs
# far ahead of the registers. Their clock pins are taken off here and put
# on the register tree after it is built (slice_cts_post.tcl).
set block [ord::get_db_block]
set ::slice_sram_clocks {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "slice_cts_pre: [$inst getName] has no connected clk pin"
  }
  lappend ::slice_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}

if {[llength $::slice_sram_clocks] != 4} {
  error "slice_cts_pre: found [llength $::slice_sram_clocks] SRAM clock pins, expected 4"
}
puts "slice_cts_pre: SRAM clock pins detached: $::slice_sram_clocks"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_clone.tcl]
gate_clone_run
detailed_placement
