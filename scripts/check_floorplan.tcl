#==============================================================================
# check_floorplan.tcl  Layout held to the floorplan and scan targets
#==============================================================================

# Targets of the specification
set target_utilization  52.0
set utilization_margin  1.5
set target_ratio        1.2
set ratio_margin        0.02
set target_halo         2.0
set target_channel      8.0
set mux_distance        5.0
set target_chains       32
set ring_chain          31
set top_signal_layer    M7
set supply_layers       {M8 M9}

# Ports of each edge, by name pattern
set edges {
  left   {M4 M6} {s_axis_*}
  right  {M4 M6} {m_axis_*}
  bottom {M5 M7} {refill_*}
  top    {M5 M7} {ring_* test_mode scan_en scan_in* scan_out* clk_* core_rst_n ring_rst_n}
}

# Cells are legal only after detailed placement, so a global placement is
# held to the rows alone. The bank count is the default of the level's top.
set stage $::env(CHECK_STAGE)
set design_banks $::env(CHECK_BANKS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {name faults details} {
  global failures
  if {[llength $faults] == 0} {
    puts [format "PASS  %-22s %s" $name $details]
    return
  }
  puts [format "FAIL  %-22s %s" $name [lindex $faults 0]]
  foreach fault [lrange $faults 1 19] {
    puts [format "      %-22s %s" "" $fault]
  }
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc routing_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

#------------------------------------------------------------------------------
# Utilization and outline
#------------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
set ratio       [expr {$core_width / $core_height}]

set faults {}
if {$::env(FLOORPLAN_UTILIZATION) != $target_utilization} {
  lappend faults "the flow sizes the core for $::env(FLOORPLAN_UTILIZATION) %"
}
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_margin} {
  lappend faults [format "%.1f %% of the core is used" $utilization]
}
result utilization $faults [format "%.1f %% of a %.1f x %.1f um core (%s)" \
                              $utilization $core_width $core_height $stage]

set faults {}
if {abs(1.0 / $::env(CORE_ASPECT_RATIO) - $target_ratio) > $ratio_margin} {
  lappend faults "the flow's aspect ratio is $::env(CORE_ASPECT_RATIO)"
}
if {abs($ratio - $target_ratio) > $ratio_margin} {
  lappend faults [format "the core is %.3f times as wide as tall" $ratio]
}
result outline $faults [format "core %.3f times as wide as tall" $ratio]

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------

set faults {}
set halo [expr {round($target_halo * $dbu)}]
if {$::env(MACRO_ROWS_HALO_X) < $target_halo || $::env(MACRO_ROWS_HALO_Y) < $target_halo} {
  lappend faults "the flow's row halo is $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                 [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      lappend faults "row [$row getName] within $target_halo um of [$inst getName]"
    }
  }
  if {$stage eq "global_place"} {
    continue
  }
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps [$cell getBBox] $keep_out]} {
      lappend faults "[$cell getName] within $target_halo um of [$inst getName]"
    }
  }
}
result keep-outs $faults "no row[expr {$stage eq {global_place} ? {} : { or cell}}] within $target_halo um of [llength $macros] macros"

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set macro_height 0
foreach inst $macros {
  set macro_height [expr {max($macro_height, [[$inst getBBox] dy])}]
}
set band_low  [expr {[$core yMin] + $macro_height}]
set band_high [expr {[$core yMax] - $macro_height}]

set faults {}
set checked 0
set buses [dict create]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {side layers patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
        set allowed $layers
      }
    }
  }
  if {$edge eq ""} {
    lappend faults "$name belongs to no interface"
    continue
  }
  set box [$bterm getBBox]
  switch $edge {
    left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
    right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
    top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
  }
  if {!$on_edge} {
    lappend faults "$name is not on the $edge edge"
  }
  if {$edge in {left right} && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
    lappend faults "$name lies beside a macro row"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ni $allowed} {
        lappend faults "$name is on [[$pin_box getTechLayer] getName]"
      }
    }
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $along]
  }
  dict incr edge_pins $edge
  incr checked
}
dict for {base bits} $buses {
  set previous -1
  foreach bit [lsort -integer -index 0 $bits] {
    if {[lindex $bit 1] <= $previous} {
      lappend faults "$base\[[lindex $bit 0]\] is out of bit order"
      break
    }
    set previous [lindex $bit 1]
  }
}
set counts [join [lmap {edge count} $edge_pins { format "%d %s" $count $edge }] {, }]
result pins $faults "$checked ports on their edges and layers ($counts), [dict size $buses] buses in bit order"

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set faults {}
set static  [dict create]
set dynamic [dict create]
set table   {}
foreach inst $macros {
  if {[regexp {u_bank\\?\[([0-9]+)\\?\]\.u_(static|dynamic)\.} [$inst getName] -> bank role]} {
    dict set $role $bank $inst
  } elseif {[string match {*u_addr_table.*} [$inst getName]]} {
    set table $inst
  } else {
    lappend faults "[$inst getName] is not a bank SRAM or the address table"
  }
}
set banks [lsort -integer [dict keys $static]]
set columns [expr {([llength $banks] + 1) / 2}]
if {[llength $banks] != $design_banks} {
  lappend faults "[llength $banks] banks are placed, the design has $design_banks"
}
if {[llength $macros] != 2 * $design_banks + 1} {
  lappend faults "[llength $macros] SRAMs are placed, not [expr {2 * $design_banks + 1}]"
}
set slack [expr {round(0.1 * $dbu)}]
set south_limit [expr {[$core yMin] + $slack}]
set north_limit [expr {[$core yMax] - $slack}]

proc row_of {inst} {
  global south_limit north_limit
  set box [$inst getBBox]
  if {[$box yMin] <= $south_limit} {
    return south
  } elseif {[$box yMax] >= $north_limit} {
    return north
  }
  return middle
}

foreach bank $banks {
  if {![dict exists $dynamic $bank]} {
    lappend faults "bank $bank has no dynamic SRAM"
    continue
  }
  set west [dict get $static $bank]
  set east [dict get $dynamic $bank]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "bank $bank orientation is [$west getOrient] and [$east getOrient], not MY and R0"
  }
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($gap - $target_channel) > 0.1 || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    lappend faults [format "bank %d pair is %.2f um apart, not a facing pair" $bank $gap]
  }
  set expected [expr {$bank < $columns ? "south" : "north"}]
  foreach inst [list $west $east] {
    if {[row_of $inst] ne $expected} {
      lappend faults "[$inst getName] is not flush in the $expected row"
    }
  }
}
if {$table eq ""} {
  lappend faults "the address table is missing"
} elseif {[row_of $table] ne "south"} {
  lappend faults "the address table is not in the south row"
}
result "macro orientation" $faults "[llength $banks] facing pairs and [llength $macros] SRAMs with $target_channel um channels, rows as planned"

# The north row leaves a gap over the address table for the clock, reset,
# ring and test pins of the north edge.
set faults {}
set gap_low  [$die xMin]
set gap_high [$die xMax]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
  if {[row_of $inst] ne "north"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle_x} {
    set gap_low [expr {max($gap_low, [$box xMax] + $halo)}]
  } elseif {[$box xMin] >= $middle_x} {
    set gap_high [expr {min($gap_high, [$box xMin] - $halo)}]
  } else {
    lappend faults "[$inst getName] covers the middle of the north row"
  }
}
set north_pins 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] ni {POWER GROUND} && [$box yMax] == [$die yMax]} {
    incr north_pins
    if {[$box xMin] < $gap_low || [$box xMax] > $gap_high} {
      lappend faults "[$bterm getName] lies beside a north SRAM"
    }
  }
}
if {$north_pins == 0} {
  lappend faults "no pin on the north edge"
}
result "north gap" $faults [format "%d pins in the %.1f um gap of the north row" \
                              $north_pins [microns [expr {$gap_high - $gap_low}]]]

#------------------------------------------------------------------------------
# Clock mux
#------------------------------------------------------------------------------

set faults {}
set root [$block findInst u_clock_mux.u_select]
if {$root eq "NULL"} {
  lappend faults "u_clock_mux.u_select is missing"
} else {
  set box [$root getBBox]
  set distance [microns [expr {max(abs(([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2),
                                   abs(([$box yMin] + [$box yMax] - [$die yMin] - [$die yMax]) / 2))}]]
  if {$distance > $mux_distance} {
    lappend faults [format "u_clock_mux.u_select is %.1f um from the die centre" $distance]
  }
}
result "clock mux" $faults "clk_core root within $mux_distance um of the die centre"

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# The next scan flip-flop, or the scan output, seen from a chain net through
# the buffers that repair may have added.
proc chain_step {net port_name} {
  set nets [list $net]
  set next ""
  set ended 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $next $ended]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set faults {}
set stitched 0
set in_chains 0
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  set ended 0
  while {$length <= $scan_flops} {
    lassign [chain_step $net "scan_out\[$chain\]"] next ended
    if {$next eq "" || $ended} {
      break
    }
    incr length
    dict set roots [clock_root [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr stitched
  incr in_chains $length
  lappend lengths $length
  if {!$ended} {
    lappend faults "chain $chain does not end on scan_out\[$chain\]"
  }
  set roots [dict keys $roots]
  if {$chain == $ring_chain} {
    if {$roots ne "clk_ring"} {
      lappend faults "chain $chain is clocked from [join $roots {, }], not clk_ring only"
    }
  } elseif {[llength $roots] != 1 || ![string match {*u_clock_mux*} [lindex $roots 0]]} {
    lappend faults "chain $chain is clocked from [join $roots {, }], not clk_core only"
  }
}

if {$stitched == 0 && $stage eq "floorplan"} {
  puts [format "N/A   %-22s %s" "scan chains" "$scan_flops scan flip-flops, chains are stitched after placement"]
} else {
  if {$stitched != $target_chains} {
    set faults [linsert $faults 0 "$stitched of $target_chains chains are stitched"]
  }
  if {$in_chains != $scan_flops} {
    lappend faults "$in_chains of $scan_flops scan flip-flops are in a chain"
  }
  if {$::env(SCAN_CHAINS) != $target_chains} {
    lappend faults "the flow stitches $::env(SCAN_CHAINS) chains"
  }
  set lengths [lsort -integer [concat 0 $lengths]]
  result "scan chains" $faults [format "%d chains of %d to %d flip-flops, chain %d on clk_ring" \
                                  $stitched [lindex $lengths 1] [lindex $lengths end] $ring_chain]
}

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set faults {}
set top_level [routing_level $top_signal_layer]
if {[routing_level $::env(MAX_ROUTING_LAYER)] > $top_level} {
  lappend faults "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set wired 0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr wired
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend faults "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer_name $supply_layers {
    if {![dict exists $layers $layer_name]} {
      lappend faults "$net_name has no straps on $layer_name"
    }
  }
}
result "routing layers" $faults "signals up to $::env(MAX_ROUTING_LAYER) ($wired nets routed), supply straps on [join $supply_layers { and }]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on [file tail $::env(CHECK_DEF)]"
  exit 1
}
puts "check_floorplan: all checks passed on [file tail $::env(CHECK_DEF)]"
