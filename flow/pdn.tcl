#==============================================================================
# pdn.tcl  Supply grid from the cell rails to the bumps
#==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

# Bumps sit on the M9 straps, 40 um apart on each rail, with VSS 20 um beside
# VDD. The pattern is centred on the die, with its VDD column moved east by
# the level's BUMP_PHASE so that straps pass close to the corner SRAMs. M8
# and M9 are limited to 2 um straps, so each bump column is a bundle of
# three, about as wide as a bump. Sparse M7 straps join the M6 straps to the
# M8 mesh, which both run east to west, and take about 5 % of the M7 tracks.
set bump_pitch $::env(BUMP_PITCH)
set m9_width   2.0
set m9_bundle  {-6.0 0.0 6.0}
set m8_width   2.0
set m8_pitch   10.0
set m7_width   0.544
set m7_pitch   21.6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set middle_x    [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set middle_y    [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# Offset from the core edge to the centre of the first strap that lines up
# with the given centre.
proc strap_offset {centre origin pitch width} {
  set first [expr {$centre - $pitch * floor(($centre - $origin - $width / 2) / $pitch)}]
  return [format %.3f [expr {$first - $origin}]]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.0
# The M7 straps line up with the bump pattern, which keeps a VDD and a VSS
# strap over each corner SRAM.
set bump_x     [expr {$middle_x + $::env(BUMP_PHASE)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [strap_offset $bump_x $core_left $m7_pitch $m7_width]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [strap_offset $middle_y $core_bottom $m8_pitch $m8_width]
foreach {net centre} [list VDD $bump_x VSS [expr {$bump_x + $bump_pitch / 2.0}]] {
  foreach shift $m9_bundle {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [strap_offset [expr {$centre + $shift}] $core_left $bump_pitch $m9_width]
  }
}

# The default cut pitches of V6 and V8 break the spacing rules of the layout
# checks, so both are set wider here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# SRAM grid
#------------------------------------------------------------------------------

# The SRAM supply pins run across the macro on M4. M5 straps cross them and
# meet the M6 straps of the core grid above. The grid's halo is half that of
# the rows, or the core straps stop short of the last rail beside a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}] -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.840 -pitch 1.92 -offset 0.960
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
