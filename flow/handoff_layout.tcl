#==============================================================================
# handoff_layout.tcl  Netlist and abstract of the routed block
#==============================================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and no timing view.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(HANDOFF_NETLIST)

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

# The block's own wiring fills M1 to M7, so those layers are blocked over the
# whole outline and the top reaches only the edge pins there.
set die [$block getDieArea]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# The grid exports its M9 straps as supply pins. The M8 straps are added as
# pins of their nets too, so that the top grid may land on either layer.
# These edits stay in this session and are never saved.
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 981 "The block has no $net_name pin."
  }
  set pin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m8} {
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    utl::error FLW 982 "No M8 strap of $net_name."
  }
  $pin setPlacementStatus FIRM
  puts "Supply pin $net_name: $straps M8 straps added"
}

write_abstract_lef $::env(HANDOFF_LEF)
