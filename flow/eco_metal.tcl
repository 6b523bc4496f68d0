#==============================================================================
# eco_metal.tcl  Spare cell mapping of a metal-only change
#==============================================================================

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Mapping
#------------------------------------------------------------------------------

# Revision B1 (OUTER_TTL bit 8, SOURCE_SPREAD, and REVISION 3). Each row is
# one spare: its role, kind and the instance whose place it is taken near.
# Flip-flops have only QN, so every register net below carries the inverted
# value and SOURCE_SPREAD stores the true one:
#   spread        SDFHx1   D = load & data[8] | hold & q, cleared with the TTL
#   spread_q      INVx1    q from the flip-flop's QN
#   spread_next_n AOI22x1  ~(load & data[8] | hold & q)
#   spread_next   INVx1    D of the flip-flop
#   spread_drive  BUFx2    SOURCE_SPREAD's QN, driven towards the NOR2s
#   spread_fanout BUFx2    the same, among the NOR2s
#   and_<i>       NOR2x1   SOURCE_SPREAD & slot[i], from the two QN nets
#   and_drive_<i> BUFx2    and_<i>, driven to the XOR2
#   port_<i>      XOR2x2   udp_source[i] ^ and_<i>, to the merge's byte 21
# The buffers keep the long new nets within the slew limit: unbuffered, the
# flip-flop's QN reached the NOR2s at 620 ps and a NOR2 its XOR2 at up to
# 390 ps, against 320 ps, at SS.
set mapping {
  {spread        SDFHx1  {u_ring.u_core.config_ttl[0]$_*}}
  {spread_q      INVx1   spread}
  {spread_next_n AOI22x1 spread}
  {spread_next   INVx1   spread}
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend mapping [list and_$bit NOR2x1 "u_header.hdr7_slot\[$bit\]\$_*"]
  lappend mapping [list and_drive_$bit BUFx2 and_$bit]
  lappend mapping [list port_$bit XOR2x2 "merge_$bit"]
}
lappend mapping {spread_drive BUFx2 spread}
lappend mapping {spread_fanout BUFx2 roles:and_?}
set revision_bit 0

#------------------------------------------------------------------------------
# Netlist queries
#------------------------------------------------------------------------------

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Brackets in a pattern are bus indices, not character sets
proc find_inst {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $glob [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "[llength $found] instances match $pattern."
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "No pin $pin on [plain_name $inst]."
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Output net of each inverter that the net feeds
proc inverted_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_inverter $inst]} {
      set output [pin_net $inst Y]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

#------------------------------------------------------------------------------
# Unused spares
#------------------------------------------------------------------------------

# A spare is unused while every input but a flip-flop's clock, scan enable
# and scan input is on a spare tie and its output drives nothing but the
# scan chain.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  expr {$driver ne "NULL" && [string match spare_*_tie [plain_name $driver]]}
}

proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[fg][0-9]+_} [plain_name $inst]] && ![string match *_tie [plain_name $inst]]
      && [unused_spare $inst]} {
    regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {} kind
    dict lappend spares $kind $inst
  }
}
foreach kind [lsort [dict keys $spares]] {
  puts "ECO: [llength [dict get $spares $kind]] unused spares of $kind"
}

proc take_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $kind] {
    lassign [center $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "No unused spare of $kind left."
  }
  set rest [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  dict set ::spares $kind $rest
  return $best
}

#------------------------------------------------------------------------------
# Nets of the change
#------------------------------------------------------------------------------

# Port bit i: the register's QN feeds inverters, and the one whose output
# reaches the merge carries the byte-21 branch. Only the merge's pins on
# that branch move, so the register's hold gate and scan input stay.
set merge_pins [dict create]
set port_branch [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set register [find_inst "u_ring.u_core.config_udp_source\[$bit\]\$_*"]
  set branches {}
  foreach net [inverted_nets [pin_net $register QN]] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match u_merge.* [plain_name [$iterm getInst]]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] > 0} {
      lappend branches $net
      dict set merge_pins $bit $pins
    }
  }
  if {[llength $branches] != 1} {
    utl::error FLW 983 "Port bit $bit reaches the merge on [llength $branches] branches."
  }
  dict set port_branch $bit [lindex $branches 0]
}

# Load and hold terms of config_ttl: the AO32 at bit 0 takes the loaded
# data bit with the load term and the register's own value with the hold
# term.
set ttl_register [find_inst {u_ring.u_core.config_ttl[0]$_*}]
set ttl_gate [net_driver [pin_net $ttl_register D]]
if {[[$ttl_gate getMaster] getName] ne "AO32x1_ASAP7_75t_L"} {
  utl::error FLW 984 "config_ttl\[0\] is loaded by [[$ttl_gate getMaster] getName], not AO32x1."
}
set data_register [find_inst {u_ring.transfer_data_q[0]$_*}]
set data_nets [concat [pin_net $data_register QN] [inverted_nets [pin_net $data_register QN]]]
set own_nets [concat [pin_net $ttl_register QN] [inverted_nets [pin_net $ttl_register QN]]]
proc without {nets drop} {
  lmap net $nets {
    if {$net in $drop} continue
    set net
  }
}
set load_term [lsort -unique [lmap pin {A1 A2 A3} {pin_net $ttl_gate $pin}]]
set hold_term [lsort -unique [lmap pin {B1 B2} {pin_net $ttl_gate $pin}]]
if {[llength [without $load_term $data_nets]] == [llength $load_term]} {
  lassign [list $hold_term $load_term] load_term hold_term
}
set load_net [without $load_term $data_nets]
set hold_net [without $hold_term $own_nets]
if {[llength $load_net] != 1 || [llength $hold_net] != 1} {
  utl::error FLW 985 "No single load and hold net at config_ttl\[0\]."
}

# Data bit 8 in true form: the inverter of transfer_data_q[8]'s QN
set data8_register [find_inst {u_ring.transfer_data_q[8]$_*}]
set data8_true [inverted_nets [pin_net $data8_register QN]]
if {[llength $data8_true] != 1} {
  utl::error FLW 986 "transfer_data_q\[8\] has [llength $data8_true] inverted nets."
}
puts "ECO: load [plain_name $load_net], hold [plain_name $hold_net], data8 [plain_name $data8_true]"

#------------------------------------------------------------------------------
# Spares
#------------------------------------------------------------------------------

set chosen [dict create]
foreach row $mapping {
  lassign $row role kind near
  if {[dict exists $chosen $near]} {
    lassign [center [dict get $chosen $near]] x y
  } elseif {[string match roles:* $near]} {
    set xs {}
    set ys {}
    dict for {other inst} $chosen {
      if {[string match [string range $near 6 end] $other]} {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  } elseif {[string match merge_* $near]} {
    set xs {}
    set ys {}
    foreach iterm [dict get $merge_pins [string range $near 6 end]] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  } else {
    lassign [center [find_inst $near]] x y
  }
  set spare [take_spare $kind $x $y]
  dict set chosen $role $spare
  puts [format "ECO: %-14s %-24s %-8s at %7.2f %7.2f, %5.1f um from its reference" $role [plain_name $spare] $kind \
    [expr {[lindex [center $spare] 0] / 1000.0}] [expr {[lindex [center $spare] 1] / 1000.0}] \
    [expr {hypot([lindex [center $spare] 0] - $x, [lindex [center $spare] 1] - $y) / 1000.0}]]
}

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------

# Every pin that leaves or joins a net is recorded with the pin's box, for
# the wire prune and the route of the new branches.
set changes {}
set changed_nets [dict create]

proc pin_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc record {action net iterm} {
  lappend ::changes [list $action [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[pin_box $iterm]]
  dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 987 "Net $name exists already."
  }
  odb::dbNet_create $::block $name
}

# Spares, their tie nets and the revision ties are dont_touch. The mark is
# lifted for the edit and set again, so that later steps keep them as well.
proc with_touch {objects script} {
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects state $kept {
    $object setDoNotTouch $state
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  with_touch $objects {
    if {$old ne "NULL"} {
      record remove $old $iterm
      $iterm disconnect
    }
    $iterm connect $net
    record add $net $iterm
  }
}

# SOURCE_SPREAD. Its QN net is the scan chain's next input, and keeps it.
set spread [dict get $chosen spread]
set spread_n [pin_net $spread QN]
if {$spread_n eq "NULL"} {
  set spread_n [new_net eco_spread_n]
}
set spread_q [new_net eco_spread_q]
set spread_next_n [new_net eco_spread_next_n]
set spread_next [new_net eco_spread_next]
move_pin [dict get $chosen spread_q] A $spread_n
move_pin [dict get $chosen spread_q] Y $spread_q
move_pin [dict get $chosen spread_next_n] A1 $load_net
move_pin [dict get $chosen spread_next_n] A2 $data8_true
move_pin [dict get $chosen spread_next_n] B1 $hold_net
move_pin [dict get $chosen spread_next_n] B2 $spread_q
move_pin [dict get $chosen spread_next_n] Y $spread_next_n
move_pin [dict get $chosen spread_next] A $spread_next_n
move_pin [dict get $chosen spread_next] Y $spread_next
move_pin $spread D $spread_next

# SOURCE_SPREAD's QN to the NOR2s, through two buffers
set spread_near [new_net eco_spread_n_near]
set spread_far [new_net eco_spread_n_far]
move_pin [dict get $chosen spread_drive] A $spread_n
move_pin [dict get $chosen spread_drive] Y $spread_near
move_pin [dict get $chosen spread_fanout] A $spread_near
move_pin [dict get $chosen spread_fanout] Y $spread_far

# Byte 21
for {set bit 0} {$bit < 8} {incr bit} {
  set slot [find_inst "u_header.hdr7_slot\[$bit\]\$_*"]
  set nor_net [new_net eco_spread_nor_$bit]
  set and_net [new_net eco_spread_and_$bit]
  set port_net [new_net eco_udp_source_$bit]
  move_pin [dict get $chosen and_$bit] A [pin_net $slot QN]
  move_pin [dict get $chosen and_$bit] B $spread_far
  move_pin [dict get $chosen and_$bit] Y $nor_net
  move_pin [dict get $chosen and_drive_$bit] A $nor_net
  move_pin [dict get $chosen and_drive_$bit] Y $and_net
  move_pin [dict get $chosen port_$bit] A [dict get $port_branch $bit]
  move_pin [dict get $chosen port_$bit] B $and_net
  move_pin [dict get $chosen port_$bit] Y $port_net
  foreach iterm [dict get $merge_pins $bit] {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $port_net
  }
}

# REVISION: the bit's net moves from its low tie to its high tie, and the
# low tie takes the high tie's unloaded net, so that each tie of the pair
# still drives a net, as in revision B
set low [find_inst "u_ring.u_revision.u_tie_lo_$revision_bit"]
set high [find_inst "u_ring.u_revision.u_tie_hi_$revision_bit"]
set revision_net [pin_net $low L]
set spare_net [pin_net $high H]
if {$revision_net eq "NULL" || $spare_net eq "NULL" || [llength [$spare_net getITerms]] > 1} {
  utl::error FLW 988 "REVISION bit $revision_bit is not on its low tie."
}
move_pin $low L $spare_net
move_pin $high H $revision_net

#------------------------------------------------------------------------------
# Records
#------------------------------------------------------------------------------

# The pins that stay on a changed net bound the prune of its wires.
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  foreach iterm [$net getITerms] {
    lappend changes [list keep $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[pin_box $iterm]]
  }
}
set handle [open $::env(ECO_CHANGES) w]
puts $handle [join {action net instance pin x_min y_min x_max y_max} "\t"]
foreach row $changes {
  puts $handle [join $row "\t"]
}
close $handle

set handle [open $::env(ECO_MAPPING) w]
puts $handle [join {role instance master pin net} "\t"]
foreach row $mapping {
  set role [lindex $row 0]
  set inst [dict get $chosen $role]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    puts $handle [join [list $role [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
  }
}
foreach {role inst pin} [list revision_low $low L revision_high $high H] {
  set net [pin_net $inst $pin]
  puts $handle [join [list $role [$inst getName] [[$inst getMaster] getName] $pin \
    [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}
close $handle

puts "ECO: [dict size $chosen] spares used, [dict size $changed_nets] nets change"
write_def $::env(ECO_OUTPUT_DEF)
