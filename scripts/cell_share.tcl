#==============================================================================
# cell_share.tcl  SLVT share, utilization and outline of a layout
#==============================================================================

# Limits of the specification
set max_slvt_pct 32.0
set target_ratio 1.2
set ratio_margin 0.02

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SHARE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

#------------------------------------------------------------------------------
# Cells by threshold voltage
#------------------------------------------------------------------------------

# Every standard cell counts, taps, fillers and decaps excepted. The kit's
# suffix gives the threshold (_R, _L, _SL).
set cells      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
set by_vt [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    set vt other
  }
  dict incr by_vt $vt
  if {$vt eq "SL"} {
    incr slvt
  }
}

#------------------------------------------------------------------------------
# Utilization and outline
#------------------------------------------------------------------------------

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set faults {}
if {$cells == 0 || $core_width <= 0 || $core_height <= 0} {
  lappend faults "no cells or no core in $::env(SHARE_DEF)"
  set slvt_pct    0.0
  set utilization 0.0
  set ratio       0.0
} else {
  set slvt_pct    [expr {100.0 * $slvt / $cells}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set ratio       [expr {$core_width / $core_height}]
}
if {$slvt_pct > $max_slvt_pct} {
  lappend faults [format "SLVT is %.1f %% of cells, above %.0f %%" $slvt_pct $max_slvt_pct]
}
if {abs($ratio - $target_ratio) > $ratio_margin} {
  lappend faults [format "the core is %.3f times as wide as tall" $ratio]
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

puts "Layout [file tail $::env(SHARE_DEF)]"
dict for {vt count} $by_vt {
  puts [format "  %-6s %7d cells" $vt $count]
}
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE slvt_pct %.1f" $slvt_pct]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE core_width_um %.2f" $core_width]
puts [format "FIGURE core_height_um %.2f" $core_height]
puts [format "FIGURE aspect_ratio %.3f" $ratio]
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  exit 1
}
puts [format "PASS  SLVT %.1f %% of %d cells, utilization %.1f %%, core %.3f times as wide as tall" \
        $slvt_pct $cells $utilization $ratio]
exit 0
