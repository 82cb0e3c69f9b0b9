# ============================================================================
# slice_pdn.tcl : slice power grid, M6 straps as supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 straps run north-south over the
# SRAMs and meet their M4 rails. M6 straps are the slice's supply pins, which
# the top's M7 straps meet at their 27 um pitch.
#
# The M5 pairs start 0.15 um inside the core, so that the last pair, VSS
# and VDD, fits whole at the east edge of the 92.286 um core. At an offset
# of 0.3 um the last VDD strap fell outside and was left off, so the rails
# of the last 5.4 um, by the clock pin, were fed from the west alone, and
# the clock root buffer there had the slice's worst VDD drop (0.545% at
# 1.125 GHz, run 054).
#
# The M6 straps are 0.544 um wide, because the top feeds each net only every
# 27 um, and a west SRAM draws its VDD current 13 um along M6 from the
# nearest feed. At 0.288 um that path dropped 1.42% of the supply at the
# SRAM, against the slice's 1%. The width is an odd multiple of the
# layer's 32 nm step, as its width rule requires.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.15
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513

# The rows beside an SRAM begin 2 um from its edge, and the regular M5
# pair nearest that end lies over the SRAM, where no rail meets it. The
# first 3 to 4 um of each such row were then fed from one side alone, and
# a clock leaf buffer placed there had the slice's worst VDD drop (0.532%
# at 1.125 GHz once the east edge was mended). A pair is therefore added
# just inside each row end that faces an SRAM.
set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set pdn_core  [$pdn_block getCoreArea]
set pdn_lx    [expr {[$pdn_core xMin] / double($pdn_dbu)}]
set pdn_ux    [expr {[$pdn_core xMax] / double($pdn_dbu)}]
set pdn_rows_halo $::env(MACRO_ROWS_HALO_X)
set pdn_edges {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box  [$inst getBBox]
  set east [expr {[$box xMax] / double($pdn_dbu) + $pdn_rows_halo}]
  set west [expr {[$box xMin] / double($pdn_dbu) - $pdn_rows_halo}]
  # VSS then VDD, the first centre 0.15 um inside the row end
  if {$east < $pdn_ux - 1.0} {
    lappend pdn_edges [expr {$east + 0.15}]
  }
  if {$west > $pdn_lx + 1.0} {
    lappend pdn_edges [expr {$west - 0.15 - 0.192}]
  }
}
foreach first [lsort -real -unique $pdn_edges] {
  set offset [expr {round(($first - $pdn_lx) / 0.004) * 0.004}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset $offset -number_of_straps 1 -starts_with GROUND
  puts [format "slice_pdn: M5 pair at %.3f um beside an SRAM" [expr {$pdn_lx + $offset}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
