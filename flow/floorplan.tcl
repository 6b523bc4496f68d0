#==============================================================================
# floorplan.tcl  Die and core sized from the netlist
#==============================================================================

# The revision tie cells are kept ahead of the dead-logic removal and the
# tie repair of this stage, which would take the eight unloaded ones and
# rename the others. Only revision B of upe8 has them.
set revision_ties [get_cells -quiet u_ring.u_revision.u_tie_*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}
puts "Floorplan: [llength $revision_ties] revision tie cells kept"

# A fixed outline, once given as DIE_AREA and CORE_AREA, is kept as it is.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "Floorplan: fixed outline, die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Area of the netlist
#------------------------------------------------------------------------------

# Flip-flops are counted at the size of the scan flip-flops that replace them
# after the floorplan, so that the core is not sized for the smaller cells.
set cell_area  0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
      incr scan_flops
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

#------------------------------------------------------------------------------
# Core and die
#------------------------------------------------------------------------------

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# Whole sites and rows, and a margin that keeps the core on both grids.
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin      [expr {ceil($margin / $row_height) * $row_height}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 (%d flip-flops at scan size), macros %.1f um2" \
        $cell_area $scan_flops $macro_area]
puts [format "Floorplan: %.0f %% of core, core %.3f x %.3f um (ratio %.3f), die %.3f x %.3f um" \
        $::env(FLOORPLAN_UTILIZATION) $core_width $core_height \
        [expr {$core_width / $core_height}] $die_width $die_height]
