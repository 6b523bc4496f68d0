#==============================================================================
# check_lef.tcl  Block abstract placed in a trial top
#==============================================================================

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set bump_layer    M9

# Ports of each edge, by name pattern
set edges {
  west  {s_axis_*}
  east  {m_axis_*}
  south {refill_*}
  north {ring_* test_mode scan_en scan_in* scan_out* clk_* core_rst_n ring_rst_n}
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHECK_LEF)

set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]
set failures 0

proc result {name faults details} {
  global failures
  if {[llength $faults] == 0} {
    puts [format "PASS  %-16s %s" $name $details]
    return
  }
  puts [format "FAIL  %-16s %s" $name [lindex $faults 0]]
  foreach fault [lrange $faults 1 9] {
    puts [format "      %-16s %s" "" $fault]
  }
  incr failures
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

#------------------------------------------------------------------------------
# Trial top
#------------------------------------------------------------------------------

# The block is placed once, away from the origin, in a top of twice its size.
set level  $::env(DESIGN_NAME)
set master [$db findMaster $level]
if {$master eq "NULL"} {
  result "load" [list "the LEF holds no macro $level"] ""
  exit 1
}
set width  [$master getWidth]
set height [$master getHeight]

set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip trial_top]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] [expr {2 * $height}]]
set inst [odb::dbInst_create $block $master u_upe]
$inst setLocation [expr {$width / 2}] [expr {$height / 2}]
$inst setPlacementStatus FIRM

set faults {}
if {[$master getType] ne "BLOCK"} {
  lappend faults "$level is of class [$master getType], not BLOCK"
}
if {[llength [$inst getITerms]] != [llength [$master getMTerms]]} {
  lappend faults "the placed block has [llength [$inst getITerms]] of [llength [$master getMTerms]] pins"
}
result "load" $faults "$level is a BLOCK of [microns $width] x [microns $height] um, placed in the trial top"

#------------------------------------------------------------------------------
# Signal pins
#------------------------------------------------------------------------------

# Every signal pin has a shape on the outline of its interface's edge. Pins
# are counted by edge and layer.
set faults {}
set counts [dict create]
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set edge ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$box xMin] == 0} {
        set edge "west"
      } elseif {[$box xMax] == $width} {
        set edge "east"
      } elseif {[$box yMin] == 0} {
        set edge "south"
      } elseif {[$box yMax] == $height} {
        set edge "north"
      } else {
        continue
      }
      if {[$layer getName] ni $signal_layers} {
        lappend faults "[$mterm getName] lies on [$layer getName]"
      }
      dict incr counts "$edge [$layer getName]"
      break
    }
    if {$edge ne ""} {
      break
    }
  }
  if {$edge eq ""} {
    lappend faults "[$mterm getName] has no shape on the outline"
    continue
  }
  set expected ""
  foreach {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend faults "[$mterm getName] belongs to no interface"
  } elseif {$expected ne $edge} {
    lappend faults "[$mterm getName] lies on the $edge edge, not on the $expected edge"
  }
}
set summary [lmap key [lsort [dict keys $counts]] { format "%s %d" $key [dict get $counts $key] }]
result "signal pins" $faults "$signals on the outline: [join $summary {, }]"

#------------------------------------------------------------------------------
# Obstructions
#------------------------------------------------------------------------------

set faults {}
foreach name $signal_layers {
  set covered 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $name && [$box xMin] <= 0 && [$box yMin] <= 0 \
          && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "$name is not blocked over the whole block"
  }
}
result "obstructions" $faults "[join $signal_layers {, }] blocked over the whole block"

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------

# Both supplies are pins on M8 and M9, and every bump place of the sign-off
# configuration lies on an M9 shape of its own net.
set faults {}
set shapes [dict create]
foreach {net_name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    lappend faults "no pin $net_name"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    lappend faults "$net_name is of use [$mterm getSigType], not $use"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict lappend shapes "$net_name [$layer getName]" $box
      }
    }
  }
  foreach name $supply_layers {
    if {![dict exists $shapes "$net_name $name"]} {
      lappend faults "$net_name has no pin shape on $name"
    }
  }
}
set summary [lmap key [lsort [dict keys $shapes]] { format "%s %d" $key [llength [dict get $shapes $key]] }]
result "supply pins" $faults "shapes: [join $summary {, }]"

# Bump places
set bumps [dict create]
set net_name ""
set file [open $::env(CHECK_BUMPS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> net_name]} {
    continue
  }
  if {$net_name eq ""} {
    continue
  }
  if {[regexp {^\s*\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
    dict lappend bumps $net_name [list $layer $x $y]
  } elseif {[regexp {^\s*\]\s*$} $line]} {
    set net_name ""
  } else {
    close $file
    result "bump places" [list "unread line in $::env(CHECK_BUMPS): $line"] ""
    exit 1
  }
}
close $file

set faults {}
foreach net_name {VDD VSS} {
  if {![dict exists $bumps $net_name]} {
    lappend faults "no bump place of $net_name in $::env(CHECK_BUMPS)"
    continue
  }
  foreach point [dict get $bumps $net_name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    if {$layer eq $bump_layer && [dict exists $shapes "$net_name $layer"]} {
      foreach box [dict get $shapes "$net_name $layer"] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend faults "$net_name bump place on $layer at [microns $x], [microns $y] is on no pin shape"
    }
  }
}
set summary [lmap net_name [dict keys $bumps] {
  format "%s %d" $net_name [llength [dict get $bumps $net_name]]
}]
result "bump places" $faults "[join $summary {, }] places, each on an M9 pin shape of its net"

if {$failures > 0} {
  exit 1
}
