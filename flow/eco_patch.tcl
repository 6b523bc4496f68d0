#==============================================================================
# eco_patch.tcl  Functional change on a copy of the frozen database
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set start_time [clock seconds]

# Start cells are locked through every legalization and set back to placed
# before anything is written.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] start cells locked"

global_route -start_incremental

#------------------------------------------------------------------------------
# Cones
#------------------------------------------------------------------------------

set new_insts {}
set new_registers {}
set touched_nets {}
set removed_cells {}

# The database keeps the brackets of a synthesized name escaped, as its
# Verilog reader does, so that DEF, SPEF and netlist name the same object.
proc odb_name {name} {
  regsub -all {\\?([][])} $name {\\\1} escaped
  return $escaped
}

proc eco_net {name source} {
  odb::dbNet_create $::block [odb_name $name]
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "No master $name."
  }
  return $master
}

proc eco_connect_pin {inst pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "No net $net_name for [$inst getName]/$pin."
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# Registers take the scan twin of the synthesized flip-flop, as in placement.
proc eco_register {name master gate output} {
  if {![regsub {^DFF([HL])QN(x[0-9]+)} $master {SDF\1\2} twin]} {
    utl::error FLW 972 "No scan twin of $master."
  }
  set inst [odb::dbInst_create $::block [eco_master $twin] [odb_name $name]]
  eco_connect_pin $inst QN $output
  lappend ::new_insts $inst
  lappend ::new_registers [list $inst $gate]
}

# New gates and fill take the rows' threshold voltage, so that the implant
# shapes, and with them the block's abstract, stay as released.
proc eco_cell {name master pins} {
  regsub {_SL$} $master {_L} master
  set inst [odb::dbInst_create $::block [eco_master $master] [odb_name $name]]
  foreach {pin net} $pins {
    eco_connect_pin $inst $pin $net
  }
  lappend ::new_insts $inst
}

proc eco_connect {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "No instance $inst_name."
  }
  eco_connect_pin $inst $pin $net
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "No instance $inst_name to remove."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::touched_nets [$iterm getNet]
    }
  }
  lappend ::removed_cells "$inst_name [[$inst getMaster] getName]"
  set index [lsearch -exact $::locked $inst]
  if {$index >= 0} {
    set ::locked [lreplace $::locked $index $index]
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_CONES)

#------------------------------------------------------------------------------
# Places
#------------------------------------------------------------------------------

# A new cell goes to the centre of the cells that it connects, counting the
# new cells once they have a place. Clock and scan nets are left out.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set target [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $target [$peer getName]]} {
          lassign [dict get $target [$peer getName]] x y
        } elseif {[$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED" \
                  && [lsearch -exact $new_insts $peer] < 0} {
          lassign [inst_center $peer] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set target [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# Fill gives way around each place, and the new cells are legalized into the
# freed sites with every start cell locked.
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {int(1.5 * $dbu)}]
set half_height [expr {int(0.3 * $dbu)}]
set removed_fill {}
foreach inst $new_insts {
  if {![dict exists $target [$inst getName]]} {
    utl::error FLW 975 "No place for [$inst getName]."
  }
  lassign [dict get $target [$inst getName]] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER" || ![string match *_L [[$other getMaster] getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width && \
        [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
      lappend removed_fill [$other getName]
      set index [lsearch -exact $locked $other]
      if {$index >= 0} {
        set locked [lreplace $locked $index $index]
      }
      odb::dbInst_destroy $other
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $removed_fill] fill cells removed"
detailed_placement

#------------------------------------------------------------------------------
# Clock and scan
#------------------------------------------------------------------------------

# Leaf nets below a clock gate, through the buffers of its tree
proc leaf_drivers {gate} {
  set leaves {}
  set work [list [[$gate findITerm GCLK] getNet]]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Loads of a scan net through buffers and delay cells: the scan input that it
# reaches and the last net before it
proc scan_next {net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $inst $net]
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $pin eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_joins {}
foreach record $new_registers {
  lassign $record inst gate_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 976 "No clock gate $gate_name for [$inst getName]."
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_drivers $gate] {
    set driver [net_driver $leaf]
    lassign [inst_center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 977 "Clock gate $gate_name drives no leaf."
  }
  [$inst findITerm CLK] connect $best
  lappend touched_nets $best

  # The new flip-flop follows a scan flip-flop of its leaf whose output goes
  # straight to the next scan input.
  set joined 0
  foreach iterm [$best getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $inst || [[$iterm getMTerm] getName] ne "CLK" || [$peer findITerm SI] eq "NULL"} {
      continue
    }
    set output [[$peer findITerm QN] getNet]
    set next [scan_next $output]
    if {[llength $next] == 0 || [lindex $next 1] ne $output} {
      continue
    }
    set follower [lindex $next 0]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    [$inst findITerm SI] connect $output
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend touched_nets $output [[$peer findITerm SE] getNet]
    lappend scan_joins "[$inst getName] after [$peer getName], before [$follower getName], leaf [$best getName]"
    set joined 1
    break
  }
  if {!$joined} {
    utl::error FLW 978 "No scan flip-flop on leaf [$best getName] to follow."
  }
}
foreach join $scan_joins {
  puts "ECO: scan $join"
}

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

# Every net whose pins changed loses its wire and is routed again.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "ECO: [llength $rerouted] nets lose their wires"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 0

# Antennas are repaired and the router runs again before fill.
set antennas [check_antennas]
puts "ECO: $antennas antenna violations after the first route"
if {$antennas > 0} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 0
  puts "ECO: [check_antennas] antenna violations after repair"
}

filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)

# Only fill and gates of the rows' threshold voltage gave way, so the new
# fill takes it too, whatever its neighbours.
set refilled 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ECO1_FILL_* [$inst getName]] && [regsub {_SL$} $master_name {_L} row_master]} {
    $inst swapMaster [eco_master $row_master]
    incr refilled
  }
}
puts "ECO: $refilled new fill cells take the rows' threshold voltage"
global_connect
check_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

#------------------------------------------------------------------------------
# Record
#------------------------------------------------------------------------------

set record [open $::env(ECO_RECORD) w]
foreach inst $new_insts {
  set location [$inst getLocation]
  puts $record [format "added\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
foreach cell $removed_cells {
  puts $record "removed\t[join $cell \t]"
}
foreach name $removed_fill {
  puts $record "fill\t$name"
}
foreach join $scan_joins {
  puts $record "scan\t$join"
}
foreach name $rerouted {
  puts $record "net\t$name"
}
puts $record "seconds\t[expr {[clock seconds] - $start_time}]"
close $record

write_db $::env(ECO_OUTPUT_ODB)
