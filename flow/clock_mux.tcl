#==============================================================================
# clock_mux.tcl  Clock mux gates fixed at the die centre
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The clk_core tree is rooted on the mux output, so its gates sit at the
# centre of the die, in one row. The handshake flip-flops are left to the
# placer. The gates are kit cells placed by hand and must not be resized.
set gates {}
foreach name {u_gate_a.u_icg u_gate_b.u_icg u_join u_test_inv u_select} {
  set inst [$block findInst u_clock_mux.$name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "Clock mux gate u_clock_mux.$name is missing."
  }
  lappend gates $inst
}

set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set width 0
foreach inst $gates {
  incr width [[$inst getMaster] getWidth]
}

set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $middle_y && $middle_y < [$box yMax] &&
      [$box xMin] <= $middle_x - $width && $middle_x + $width <= [$box xMax]} {
    set row $candidate
    break
  }
}
if {$row eq ""} {
  utl::error FLW 962 "No row runs through the die centre."
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Cells already in the row (taps) are stepped over.
set row_box [$row getBBox]
set site    [[$row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

set x [expr {[$row_box xMin] + $site * (($middle_x - $width / 2 - [$row_box xMin]) / $site)}]
foreach inst $gates {
  set cell_width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$x < $right && $left < $x + $cell_width} {
      set x [expr {[$row_box xMin] + $site * (($right - [$row_box xMin] + $site - 1) / $site)}]
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  puts [format "Clock mux: %s at %.3f %.3f" [$inst getName] \
          [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
  set x [expr {$x + $cell_width}]
}
