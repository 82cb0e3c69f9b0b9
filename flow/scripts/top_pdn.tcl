# ============================================================================
# top_pdn.tcl : top power grid, fed at M9
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap offsets
# ----------------------------------------------------------------------------

# The grid puts VSS first, so VSS straps on M7 are centred on the die's
# middle line and every 27 um from it, and VDD straps half way between. The
# pattern is symmetric, so a slice and its mirrored copy see their M6
# straps fed at the same places.
set upper_pitch 27.0
set centre      [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_lx     [expr {[$core xMin] / double($dbu)}]
set m7_width    0.544
set m7_offset   [expr {fmod($centre - $core_lx, $upper_pitch)}]
set m7_spacing  [expr {$upper_pitch / 2.0 - $m7_width}]
set m89_width   1.6
set m89_spacing [expr {$upper_pitch / 2.0 - $m89_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width  -spacing $m7_spacing  -pitch $upper_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m89_width -spacing $m89_spacing -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m89_width -spacing $m89_spacing -pitch $upper_pitch -offset $m7_offset

# Vias from M6 to M7 and from M8 to M9 are spaced out, because the default
# arrays break the cut spacing rules of those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are their M6 straps, met by the M7 straps above.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dbu_slice \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
