#==============================================================================
# spares.tcl  Spare cell clusters placed ahead of the scan stitch
#==============================================================================

# The flow sources this file inside a procedure, so the values that the
# procedures below share are declared global.
global block dbu core core_clock scan_flops spare_master full_cells gate_cells
global row_orient row_height site_width grid_report full_number gate_number totals

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Cluster contents
#------------------------------------------------------------------------------

# Every spare is LVT. The two flip-flops are left out of gate-only clusters.
set full_cells {
  inv0  INVx1   inv1  INVx1   buf   BUFx2   nand2 NAND2x1 nor2  NOR2x1
  and2  AND2x2  or2   OR2x2   xor2  XOR2x2  aoi22 AOI22x1 oai22 OAI22x1
  flop0 SDFHx1  flop1 SDFHx1  tie   TIELOx1
}
set gate_cells [dict remove $full_cells flop0 flop1]

foreach {cell kind} $full_cells {
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 991 "No spare master ${kind}_ASAP7_75t_L."
  }
  set spare_master($cell) $master
}

#------------------------------------------------------------------------------
# Scan enable and clock
#------------------------------------------------------------------------------

# The scan swap put every scan flip-flop on scan_en, which global placement
# may have split into a tree of buffers and inverter pairs. Each spare
# flip-flop takes the scan enable leaf of the nearest scan flip-flop, so no
# branch of the tree gets a long wire, and every leaf must lead back to the
# port through an even number of inverters.
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 992 "Port scan_en is missing or drives nothing."
}
set scan_enable_root [$scan_enable_port getNet]

proc buffered_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} {
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

set scan_flops {}
set leaf_checked [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 993 "Scan flip-flop [$inst getName] has no scan enable."
  }
  if {![dict exists $leaf_checked $net]} {
    if {[buffered_source $net] ne [list $scan_enable_root 0]} {
      utl::error FLW 994 "Scan enable [$net getName] of [$inst getName] does not come from port scan_en."
    }
    dict set leaf_checked $net 1
  }
  set box [$inst getBBox]
  lappend scan_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
if {[llength $scan_flops] == 0} {
  utl::error FLW 995 "No scan flip-flop to take the scan enable from."
}

proc nearest_scan_enable {x y} {
  global scan_flops
  set best ""
  set best_distance 0
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The spare flip-flops join the ungated clk_core net at the mux output.
# The walk goes back through buffers and inverters only, so a flip-flop
# behind a clock gate ends on the gate and is not counted.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set clock_sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [ungated_root [[$inst findITerm CLK] getNet]]
  if {$root ne ""} {
    dict incr clock_sinks $root
  }
}

set core_clock ""
set core_sinks 0
dict for {net count} $clock_sinks {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match {u_clock_mux.*} [$driver getName]] ||
      [regexp {^ICG} [[$driver getMaster] getName]]} {
    continue
  }
  if {$count > $core_sinks} {
    set core_clock $net
    set core_sinks $count
  }
}
if {$core_clock eq ""} {
  utl::error FLW 996 "No flip-flop sits on an ungated clock net driven by the clock mux."
}
puts [format "Spares: clock %s with %d ungated flip-flops, scan enable from %d leaves of %s" \
        [$core_clock getName] $core_sinks [dict size $leaf_checked] [$scan_enable_root getName]]

#------------------------------------------------------------------------------
# Regions from the macro rows
#------------------------------------------------------------------------------

# Spaces between neighbouring SRAMs of a row are bank channels (under
# 10 um), gaps between bank pairs (10 to 20 um) or the north-middle gap.
set core [$block getCoreArea]
set macro_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_rows [[$inst getBBox] yMin] [$inst getBBox]
  }
}
set row_keys [lsort -integer [dict keys $macro_rows]]
if {[llength $row_keys] != 2} {
  utl::error FLW 997 "Expected two SRAM rows, found [llength $row_keys]."
}

set channels {}
set gaps {}
set middle_gaps {}
foreach key $row_keys side {south north} {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $macro_rows $key]]
  set bottom [$core yMax]
  set top    [$core yMin]
  foreach box $boxes {
    set bottom [expr {min($bottom, [$box yMin])}]
    set top    [expr {max($top, [$box yMax])}]
  }
  set row_span($side) [list $bottom $top]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set left  [[lindex $boxes [expr {$index - 1}]] xMax]
    set right [[lindex $boxes $index] xMin]
    set space [list $side $left $bottom $right $top]
    set width [expr {double($right - $left) / $dbu}]
    if {$width < 10} {
      lappend channels $space
    } elseif {$width <= 20} {
      lappend gaps $space
    } else {
      lappend middle_gaps $space
    }
  }
}
if {[llength $middle_gaps] != 1} {
  utl::error FLW 998 "Expected one north-middle gap, found [llength $middle_gaps]."
}

set band [list [$core xMin] [lindex $row_span(south) 1] [$core xMax] [lindex $row_span(north) 0]]

#------------------------------------------------------------------------------
# Grid of full clusters
#------------------------------------------------------------------------------

# A grid point is the centre of its cell, so the farthest point of a cell
# lies half a diagonal away. The limit is the 15 um reach of a full cluster
# less 1.5 um for the legalization of the cluster and of the logic.
set grid_limit 13.5

proc grid_points {box limit} {
  global dbu grid_report
  lassign $box x0 y0 x1 y1
  set width  [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  set best ""
  for {set columns 1} {$columns <= 64} {incr columns} {
    for {set rows 1} {$rows <= 64} {incr rows} {
      set reach [expr {hypot($width / $columns / 2, $height / $rows / 2)}]
      if {$reach > $limit} {
        continue
      }
      set candidate [list [expr {$columns * $rows}] $reach $columns $rows]
      if {$best eq "" || [lindex $candidate 0] < [lindex $best 0] ||
          ([lindex $candidate 0] == [lindex $best 0] && $reach < [lindex $best 1])} {
        set best $candidate
      }
      break
    }
  }
  lassign $best count reach columns rows
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  set grid_report [format "%2d x %d grid, pitch %.2f x %.2f um, half-diagonal %.2f um" \
                     $columns $rows $pitch_x $pitch_y $reach]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $pitch_x * $dbu}] \
                           [expr {$y0 + ($row + 0.5) * $pitch_y * $dbu}]]
    }
  }
  return $points
}

#------------------------------------------------------------------------------
# Cluster creation
#------------------------------------------------------------------------------

# Placement rows by height, for their orientation
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}

# A cluster is a block of two or three placement rows around its point,
# the widest cells taken first into the shortest row. Detailed placement
# legalizes it with the rest, so it is left PLACED.
proc create_cluster {prefix cells point rows} {
  global block spare_master core_clock core row_orient row_height site_width

  set width_of {}
  foreach {cell kind} $cells {
    lappend width_of [list $cell [$spare_master($cell) getWidth]]
  }
  for {set row 0} {$row < $rows} {incr row} {
    set row_cells($row) {}
    set row_width($row) 0
  }
  foreach item [lsort -integer -decreasing -index 1 $width_of] {
    lassign $item cell width
    set shortest 0
    for {set row 1} {$row < $rows} {incr row} {
      if {$row_width($row) < $row_width($shortest)} {
        set shortest $row
      }
    }
    lappend row_cells($shortest) $cell
    incr row_width($shortest) $width
  }

  lassign $point point_x point_y
  set scan_enable [nearest_scan_enable $point_x $point_y]
  set first_y [expr {[$core yMin] + $row_height * round(($point_y - $rows * $row_height / 2.0 - [$core yMin]) / $row_height)}]
  set instances {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$first_y + $row * $row_height}]
    if {![info exists row_orient($y)]} {
      utl::error FLW 999 "No placement row at y $y for $prefix."
    }
    set x [expr {[$core xMin] + $site_width * round(($point_x - $row_width($row) / 2.0 - [$core xMin]) / $site_width)}]
    foreach cell $row_cells($row) {
      set inst [odb::dbInst_create $block $spare_master($cell) ${prefix}_$cell]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set instances $cell $inst
      incr x [$spare_master($cell) getWidth]
    }
  }

  # Connections
  # The scan input stays open for the stitch, which also needs a net on the
  # output to carry the chain on to the next flip-flop.
  set low [odb::dbNet_create $block ${prefix}_low]
  [[dict get $instances tie] findITerm L] connect $low
  dict for {cell inst} $instances {
    if {$cell eq "tie"} {
      continue
    }
    if {[string match flop* $cell]} {
      [$inst findITerm D]   connect $low
      [$inst findITerm SE]  connect $scan_enable
      [$inst findITerm CLK] connect $core_clock
      [$inst findITerm QN]  connect [odb::dbNet_create $block ${prefix}_${cell}_qn]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }

  # Kept
  dict for {cell inst} $instances {
    if {![string match flop* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1

  set area 0
  dict for {cell inst} $instances {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list [dict size $instances] $area]
}

proc space_middle {space} {
  lassign $space side x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

# Full clusters are numbered over the band, the north-middle gap and the
# gaps, and gate-only clusters over the gaps and the channels, each from
# south to north and west to east, so a run repeats exactly.
set full_number 0
set gate_number 0
set totals [dict create]

proc add_cluster {region kind point} {
  global full_number gate_number full_cells gate_cells totals
  if {$kind eq "full"} {
    set prefix [format "spare_f%02d" $full_number]
    incr full_number
    lassign [create_cluster $prefix $full_cells $point 3] cells area
  } else {
    set prefix [format "spare_g%02d" $gate_number]
    incr gate_number
    lassign [create_cluster $prefix $gate_cells $point 2] cells area
  }
  foreach key [list $kind $region/$kind] {
    if {![dict exists $totals $key/area]} {
      dict set totals $key/area 0.0
    }
    dict incr totals $key/clusters
    dict incr totals $key/cells $cells
    dict set totals $key/area [expr {[dict get $totals $key/area] + $area}]
  }
}

set band_points [grid_points $band $grid_limit]
set band_grid $grid_report
foreach point $band_points {
  add_cluster band full $point
}

set middle_points [grid_points [lrange [lindex $middle_gaps 0] 1 end] $grid_limit]
set middle_grid $grid_report
foreach point $middle_points {
  add_cluster north_middle full $point
}

# In a gap the gate-only cluster stands at the middle, where it reaches both
# ends within 25 um, and the full one 5 um further from the band, nearer the
# deep ends of the channels beside it.
set offset [expr {5.0 * $dbu}]
foreach space $gaps {
  lassign [space_middle $space] x y
  set toward [expr {[lindex $space 0] eq "south" ? $offset : -$offset}]
  add_cluster gap full [list $x [expr {$y - $toward}]]
  add_cluster gap gate [list $x $y]
}

foreach space $channels {
  add_cluster channel gate [space_middle $space]
}

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

proc print_totals {label key} {
  global totals dbu
  puts [format "Spares: %-22s %3d clusters, %5d cells, %7.2f um2" $label \
          [dict get $totals $key/clusters] [dict get $totals $key/cells] \
          [expr {[dict get $totals $key/area] / $dbu / $dbu}]]
}

puts "Spares: band $band_grid"
puts "Spares: north-middle gap $middle_grid"
puts [format "Spares: %d gaps, %d channels" [llength $gaps] [llength $channels]]
print_totals "full"                 full
print_totals "gate-only"            gate
print_totals "band, full"           band/full
print_totals "north-middle, full"   north_middle/full
print_totals "gaps, full"           gap/full
print_totals "gaps, gate-only"      gap/gate
print_totals "channels, gate-only"  channel/gate

source [file join [file dirname [info script]] scan_stitch.tcl]
