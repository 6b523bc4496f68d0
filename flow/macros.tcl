#==============================================================================
# macros.tcl  SRAM rows along the north and south edges
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Macros by bank and role
#------------------------------------------------------------------------------

set static  [dict create]
set dynamic [dict create]
set table   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bank\\?\[([0-9]+)\\?\]\.u_(static|dynamic)\.} $name -> bank role]} {
    dict set $role $bank $inst
  } elseif {[string match {*u_addr_table.*} $name]} {
    lappend table $inst
  } else {
    utl::error FLW 911 "Macro $name is neither a bank SRAM nor the address table."
  }
}

set banks [lsort -integer [dict keys $static]]
if {[lsort -integer [dict keys $dynamic]] ne $banks || [llength $table] != 1} {
  utl::error FLW 912 "Expected a static and a dynamic SRAM per bank and one address table."
}
set table [lindex $table 0]

#------------------------------------------------------------------------------
# Columns
#------------------------------------------------------------------------------

# Each bank is a facing pair: the static SRAM mirrored (MY) on the west, the
# dynamic one (R0) on the east, with their pins on the channel between them.
set core          [$block getCoreArea]
set macro_width   [expr {double([[$table getMaster] getWidth]) / $dbu}]
set channel       $::env(MACRO_CHANNEL)
set pair_width    [expr {2 * $macro_width + $channel}]

set core_left     [expr {double([$core xMin]) / $dbu}]
set core_width    [expr {double([$core dx]) / $dbu}]

# SRAM pins must land on the M4 tracks, so each macro row is moved inwards by
# less than one track pitch, which keeps it inside the core.
set master [$table getMaster]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid [$pin_box getTechLayer]] getGridPatternY 0] track_origin - track_step
set phase [expr {($track_origin - $pin_y) % $track_step}]
set south_y [expr {($phase + $track_step * ceil(double([$core yMin] - $phase) / $track_step)) / $dbu}]
set north_y [expr {($phase + $track_step * floor(double([$core yMax] - [$master getHeight] - $phase) / $track_step)) / $dbu}]

# The south row holds the first half of the banks with the address table in
# its middle, flush with the west and east core edges. The north row takes
# the other banks in the same columns, leaving the middle open.
set columns  [expr {([llength $banks] + 1) / 2}]
set gap      [expr {($core_width - $columns * $pair_width - $macro_width) / $columns}]
if {$gap < 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 913 [format "Core is %.1f um wide, too narrow for %d bank columns." \
                        $core_width $columns]
}

set column_x {}
set x $core_left
for {set column 0} {$column < $columns} {incr column} {
  if {$column == $columns / 2} {
    set table_x $x
    set x [expr {$x + $macro_width + $gap}]
  }
  lappend column_x $x
  set x [expr {$x + $pair_width + $gap}]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

foreach bank $banks {
  set column [expr {$bank % $columns}]
  set y [expr {$bank < $columns ? $south_y : $north_y}]
  set x [lindex $column_x $column]
  place_sram [dict get $static $bank]  $x $y MY
  place_sram [dict get $dynamic $bank] [expr {$x + $macro_width + $channel}] $y R0
}
place_sram $table $table_x $south_y R0

puts [format "Macros: %d banks in %d columns, %.2f um between groups, address table at x %.2f" \
        [llength $banks] $columns $gap $table_x]
