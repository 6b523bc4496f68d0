#==============================================================================
# pins.tcl  Ports by interface and edge, in bit order
#==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Interfaces
#------------------------------------------------------------------------------

# Each edge lists its ports from the lower coordinate up. Buses run from bit 0.
# West and east share one order, so a data bit leaves at the height at which
# it arrives and the delay line runs straight across the band.
set interfaces {
  left   {M4 M6} {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready}
  right  {M4 M6} {m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready}
  bottom {M5 M7} {refill_valid refill_ready refill_op refill_slot refill_data
                  refill_rsp_valid refill_rsp_slot refill_rsp_data}
  top    {M5 M7} {ring_in_valid ring_in_data ring_node_id ring_out_valid ring_out_data
                  clk_a clk_b clk_ring clk_scan core_rst_n ring_rst_n
                  test_mode scan_en scan_in scan_out}
}

# Distance between neighbouring pins on the north and south edges, which
# alternate between two layers.
set pin_step 0.192

#------------------------------------------------------------------------------
# Ports of the netlist
#------------------------------------------------------------------------------

set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

#------------------------------------------------------------------------------
# Spans
#------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]

# West and east pins stay between the macro rows, whose M4 obstructions would
# otherwise block the pins beside them.
set macro_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {max($macro_height, [$master getHeight])}]
  }
}
set halo      [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band_low  [expr {[$core yMin] + $macro_height + $halo}]
set band_high [expr {[$core yMax] - $macro_height - $halo}]
set middle_x  [expr {([$die xMin] + [$die xMax]) / 2}]

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

proc snap_to_track {block layer coordinate direction} {
  set grid [$block findTrackGrid $layer]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {max(0, min($count - 1, round(double($coordinate - $origin) / $step)))}]
  return [expr {$origin + $index * $step}]
}

set placed 0
foreach {edge layers ports} $interfaces {
  set names {}
  foreach port $ports {
    if {![dict exists $bits $port]} {
      utl::error FLW 901 "Port $port of the $edge edge is not in the netlist."
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      lappend names [lindex $bit 1]
    }
    dict unset bits $port
  }

  set count [llength $names]
  if {$edge in {left right}} {
    set step  [expr {double($band_high - $band_low) / $count}]
    set start [expr {$band_low + $step / 2}]
  } else {
    set step  [expr {$pin_step * $dbu}]
    set start [expr {$middle_x - $step * ($count - 1) / 2.0}]
  }

  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % 2}]]]
    set along [expr {round($start + $index * $step)}]
    switch $edge {
      left   { set x [$die xMin]; set y [snap_to_track $block $layer $along y] }
      right  { set x [$die xMax]; set y [snap_to_track $block $layer $along y] }
      bottom { set y [$die yMin]; set x [snap_to_track $block $layer $along x] }
      top    { set y [$die yMax]; set x [snap_to_track $block $layer $along x] }
    }
    place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  incr placed $count
  puts "Pins: $count on the $edge edge, [join $layers { and }]"
}

if {[dict size $bits] > 0} {
  utl::error FLW 902 "Ports without an interface: [join [dict keys $bits] {, }]"
}
puts "Pins: $placed placed"
