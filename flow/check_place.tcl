#==============================================================================
# check_place.tcl  Constraints, macros and supplies after global placement
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_3_check.rpt
set report [open $report_file w]
set failures 0

proc result {name faults {details {}}} {
  global report failures
  set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
  set line [format "%-4s  %-28s %s" $verdict $name [expr {$verdict eq "PASS" ? $details : "[llength $faults] found"}]]
  puts $line
  puts $report $line
  foreach fault [lrange $faults 0 4] {
    puts "      $fault"
  }
  foreach fault [lrange $faults 0 49] {
    puts $report "      $fault"
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

#------------------------------------------------------------------------------
# Constraints that match nothing
#------------------------------------------------------------------------------

# The flow's own copy of the constraints keeps only what matched, so the
# original file is read again with each object query watched.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::watched_$command ::$command
}
result "constraints match" $unmatched "every object query of [file tail $::env(SDC_FILE)] matched"

#------------------------------------------------------------------------------
# Unconstrained endpoints
#------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup_file $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set channel [open $setup_file]
set unconstrained {}
set listing 0
while {[gets $channel line] >= 0} {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> pin]} {
    lappend unconstrained $pin
  } else {
    set listing 0
  }
}
close $channel
result "endpoints constrained" $unconstrained "no unconstrained endpoint"

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros [list $name $box]
  if {![$inst isFixed]} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first first_name first_box
    lassign $second second_name second_box
    if {[string compare $first_name $second_name] >= 0} {
      continue
    }
    if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
        [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
      lappend faults "$first_name overlaps $second_name"
    }
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    lassign $macro name box
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      lappend faults "row [$row getName] runs under $name"
    }
  }
}
result "macros legal" $faults "[llength $macros] macros fixed, inside the core, apart"

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------

# Every supply pin must be on its net, and every SRAM supply pin must be
# reached by a via of the grid on its own layer.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

proc via_bottom_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend faults "net $net_name is missing"
    continue
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list [via_bottom_layer $box] \
                        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach macro $macros {
    lassign $macro name box
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set reached 0
      foreach via $vias {
        lassign $via layer x y
        if {$layer eq [$pin_layer getName] &&
            $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend faults "$name/[[$iterm getMTerm] getName] has no via from the grid"
      }
    }
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend faults "grid of $net_name: $message"
  }
}
result "supply pins connected" $faults "every supply pin on its net, SRAM pins on the grid"

close $report
if {$failures > 0} {
  utl::error FLW 959 "$failures checks failed after global placement, see $report_file."
}
