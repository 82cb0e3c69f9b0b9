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
# Strap positions
# ----------------------------------------------------------------------------

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set middle  [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set west_centre {}
set south_ly    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbu_slice" || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  set west_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$south_ly eq "" || [$box yMin] / double($dbu) < $south_ly} {
    set south_ly [expr {[$box yMin] / double($dbu)}]
  }
}
if {$west_centre eq ""} {
  error "top_pdn: no slice in orientation R0"
}
set east_centre [expr {2.0 * $middle - $west_centre}]

# The drop analysis draws a slice's whole current at its centre column, on
# every M6 pin strap. A VDD and a VSS strap therefore stand as a pair on
# that column on M7, 0.35 um either side of it, and the pairs repeat every
# 10.8 um across the slice. The east copies take the pair mirrored, so all
# four slices meet M7 at the same places in their own frame. The spine
# keeps three pairs, clear of its pins on M7.
set m7_width      0.544
set m7_half_pair  0.35
set m7_spacing    [expr {2.0 * $m7_half_pair - $m7_width}]
set m7_pitch      10.8
set m7_pairs      9
set m7_west_first [expr {$west_centre - ($m7_pairs - 1) / 2 * $m7_pitch - $m7_half_pair}]
set m7_east_first [expr {$east_centre - ($m7_pairs - 1) / 2 * $m7_pitch - $m7_half_pair}]
set spine_pitch   13.5
set spine_first   [expr {$middle - $spine_pitch - $m7_half_pair}]

# M8 rows every 10.8 um a rail. A VDD row lies over every other VDD pin
# strap of the south slices (slice y = 2.233 um + 10.8k) and a VSS row
# 4.76 um above it over a VSS pin strap, so the best paths from the pins
# have almost no length on M7. The north slices lie 0.5 um off.
set m8_width      1.92
set m8_pitch      10.8
set m8_vdd_first  [expr {$south_ly + 2.233}]
set m8_spacing    [expr {4.76 - $m8_width}]

# M9 stands in two pairs on each slice centre column and on the middle
# line, 69.444 um apart. The deck allows no M9 wider than 2 um. The outer
# pair keeps 2 um from the inner one, because the grid generator drops a
# strap that comes nearer to another of its net.
set m9_width      1.92
set m9_pitch      [expr {$middle - $west_centre}]
set m9_inner      1.46
set m9_outer      5.4

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_west_first - $core_lx}] -number_of_straps $m7_pairs -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_east_first - $core_lx}] -number_of_straps $m7_pairs -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $spine_pitch \
  -offset [expr {$spine_first - $core_lx}] -number_of_straps 3 -starts_with POWER

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_vdd_first - $core_ly}] -starts_with POWER

add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {2.0 * $m9_inner - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$west_centre - $m9_inner - $core_lx}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {2.0 * $m9_outer - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$west_centre - $m9_outer - $core_lx}] -starts_with POWER

# The spine's rows begin 2.05 um from the slices, and the regular M5 pair
# nearest a row end lies over the slice, where no rail meets it. The slice
# clock drivers stand at those ends, and at 1.2 GHz one of them had the
# top's worst VDD drop (1.221%, run 054). A pair is therefore added just
# inside each row end that faces a slice, as in the slice's grid, at the
# ends read from the rows.
set pdn_lx    [expr {[$core xMin] / double($dbu)}]
set pdn_ux    [expr {[$core xMax] / double($dbu)}]
set pdn_dbu   $dbu
set pdn_block $block
set pdn_edges {}
foreach row [$pdn_block getRows] {
  set box   [$row getBBox]
  set start [expr {[$box xMin] / double($pdn_dbu)}]
  set end   [expr {[$box xMax] / double($pdn_dbu)}]
  # VSS then VDD, the first centre 0.15 um inside the row end
  if {$start > $pdn_lx + 1.0} {
    lappend pdn_edges [format %.3f [expr {$start + 0.15}]]
  }
  if {$end < $pdn_ux - 1.0} {
    lappend pdn_edges [format %.3f [expr {$end - 0.15 - 0.192}]]
  }
}
foreach first [lsort -real -unique $pdn_edges] {
  set offset [expr {round(($first - $pdn_lx) / 0.004) * 0.004}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset $offset -number_of_straps 1 -starts_with GROUND
  puts [format "top_pdn: M5 pair at %.3f um beside a slice" [expr {$pdn_lx + $offset}]]
}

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
