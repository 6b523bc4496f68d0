#==============================================================================
# eco_metal_route.tcl  New branches of a metal ECO, every other wire held
#==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PRUNED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

#------------------------------------------------------------------------------
# Changes
#------------------------------------------------------------------------------

# Pins that join a net, and the pins that stay on it
set added [dict create]
set route_pins [dict create]
set kept [dict create]
set losing [dict create]
set handle [open $::env(ECO_CHANGES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] action net inst pin x_min y_min x_max y_max
  set entry [list $inst $pin [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  if {$action eq "add"} {
    dict lappend added $net $entry
  } elseif {$action eq "remove"} {
    dict set losing $net 1
  } elseif {$action eq "keep"} {
    dict lappend kept $net $entry
  }
}
close $handle

proc top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $layer)}]
  }
  return $top
}

# A changed net without wire on a held layer is routed again whole on the
# free layers, since its old wires would shut in the pins that join it or
# those of the spares that leave it, such as a cluster's tie.
set whole [dict create]
set held_level [[[ord::get_db_tech] findLayer $::env(ECO_HELD_LAYER)] getRoutingLevel]
foreach name [lsort -unique [concat [dict keys $added] [dict keys $losing]]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2 || [top_level $net] >= $held_level} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set whole $name 1
  dict set route_pins $name [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
puts "ECO: [dict size $whole] changed nets are routed again whole"

# A net that had pins before is routed from the one of them nearest its
# first new pin. Its old wiring is held as wiring of another net, which the
# router keeps clear of, but for the shapes over that pin, so that the new
# branch can enter it. A new net is routed whole.
set anchor_boxes [dict create]
set clearance 0
dict for {net pins} $added {
  if {[dict exists $whole $net]} {
    continue
  }
  set old {}
  foreach entry [dict get $kept $net] {
    if {$entry ni $pins} {
      lappend old $entry
    }
  }
  set ends $pins
  if {[llength $old] > 0} {
    lassign [lindex $pins 0] inst pin x y
    set anchor ""
    foreach entry $old {
      set distance [expr {hypot([lindex $entry 2] - $x, [lindex $entry 3] - $y)}]
      if {$anchor eq "" || $distance < $best} {
        set anchor $entry
        set best $distance
      }
    }
    lappend ends $anchor
    set box [[[$block findInst [lindex $anchor 0]] findITerm [lindex $anchor 1]] getBBox]
    dict set anchor_boxes $net [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  dict set route_pins $net [lmap entry $ends {lrange $entry 0 1}]
}

#------------------------------------------------------------------------------
# Held wiring
#------------------------------------------------------------------------------

# Every wire becomes special wiring, shape by shape, and every net that
# takes no new branch a special net, which the router leaves alone.
proc overlaps {shape box} {
  expr {[$shape xMax] >= [lindex $box 0] && [$shape xMin] <= [lindex $box 2]
        && [$shape yMax] >= [lindex $box 1] && [$shape yMin] <= [lindex $box 3]}
}

proc hold_wire {net owner free} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $owner ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$free ne "" && [overlaps $shape $free]} {
      continue
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $route_pins $name] || [llength [dict get $route_pins $name]] < 2} {
    hold_wire $net $net ""
    $net setSpecial
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set owner [odb::dbNet_create $block eco_held_$name]
    $owner setSpecial
    hold_wire $net $owner [dict get $anchor_boxes $name]
  }
  set ends [dict get $route_pins $name]
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $ends} {
      $iterm disconnect
    }
  }
  lappend routed $name
}
puts "ECO: [llength $routed] nets take new branches"

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 1] \
  -bridge_antennas -no_timing -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

# Held shapes on pins that left their net in this session count as
# violations here, so only those that touch a new branch are judged. The
# whole layout is checked again once it is spliced.
set violations 0
set handle [open $::env(ECO_ROUTE_DRC)]
foreach {all sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $handle]] {
  foreach source $sources {
    if {[string match net:* $source] && [string range $source 4 end] in $routed} {
      incr violations
      break
    }
  }
}
close $handle
if {$violations > 0} {
  utl::error FLW 990 "$violations violations touch the new branches."
}
puts "ECO: no violation touches the new branches"

set handle [open $::env(ECO_ROUTED_NETS) w]
foreach name [lsort $routed] {
  puts $handle "$name\t[expr {[dict exists $whole $name] ? "whole" : "branch"}]"
}
close $handle
write_def $::env(ECO_ROUTED_DEF)
