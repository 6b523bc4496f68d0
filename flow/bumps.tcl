#==============================================================================
# bumps.tcl  Bump positions on the M9 straps for drop analysis
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set half  [expr {$pitch / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set bump_x   [expr {$middle_x + round($::env(BUMP_PHASE) * $dbu)}]

# Bump columns alternate between VDD and VSS every half pitch, with VDD at the
# die centre moved by the level's phase, and rows repeat at the full pitch.
# A bump feeds every strap of its own bundle, so each bump gives one source
# point on each of them.
set columns {}
for {set x [expr {$bump_x - $half * (($bump_x - [$core xMin]) / $half)}]} {$x <= [$core xMax]} {incr x $half} {
  lappend columns $x [expr {(($x - $bump_x) / $half) % 2 == 0 ? "VDD" : "VSS"}]
}
set rows {}
for {set y [expr {$middle_y - $pitch * (($middle_y - [$core yMin]) / $pitch)}]} {$y <= [$core yMax]} {incr y $pitch} {
  lappend rows $y
}

set lines {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }

  set points {}
  set bumps 0
  foreach {column net} $columns {
    if {$net ne $net_name} {
      continue
    }
    set bundle {}
    foreach x [lsort -integer -unique $straps] {
      if {abs($x - $column) < $half / 2} {
        lappend bundle $x
      }
    }
    if {[llength $bundle] == 0} {
      utl::error FLW 931 "No M9 strap of $net_name under the bump column at x [expr {double($column) / $dbu}]."
    }
    foreach y $rows {
      incr bumps
      foreach x $bundle {
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "Bumps: $bumps on $net_name, [llength $points] source points"
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "\[power\]"
puts $file [join $lines \n]
close $file
