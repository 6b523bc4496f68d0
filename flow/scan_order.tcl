#==============================================================================
# scan_order.tcl  Scan chains ordered along the built clock tree
#==============================================================================

# The chains were stitched by location before the tree existed, so most hops
# crossed from one leaf net or clock gate to another and needed hold buffers.
# Here each chain is ordered again so that consecutive flip-flops share a
# leaf net wherever possible. The core chains keep their stripes of the die
# and their lengths, and the ring chain keeps its flip-flops.

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Chains as stitched
#------------------------------------------------------------------------------

# A scan input may reach its flip-flop through buffers that repair put in.
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && \
              ![string match scan_out_buffer_* [$inst getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

set chains $::env(SCAN_CHAINS)
set ring_chain [expr {$chains - 1}]
set core_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tail_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$head_net eq "NULL" || $tail_buffer eq "NULL"} {
    utl::error FLW 961 "Scan chain $chain has no scan_in net or no scan_out buffer."
  }

  # The head may be the output of the port's input buffer
  set net $head_net
  foreach iterm [$head_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  set chain_head($chain) $net

  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      utl::error FLW 962 "Scan chain $chain forks at net [$net getName]."
    }
    set flop [lindex $loads 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 5000} {
      utl::error FLW 963 "Scan chain $chain does not end."
    }
  }
  if {[scan_source [[$tail_buffer findITerm A] getNet]] ne $net} {
    utl::error FLW 964 "Scan chain $chain does not end at its scan_out buffer."
  }
  set chain_flops($chain) $flops
  if {$chain != $ring_chain} {
    lappend core_flops {*}$flops
  }
}

#------------------------------------------------------------------------------
# Leaf nets
#------------------------------------------------------------------------------

proc flop_record {inst} {
  set box [$inst getBBox]
  set net [[$inst findITerm CLK] getNet]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]
}

# Leaf groups with their centroid, in flip-flop records
proc leaf_groups {records} {
  set groups [dict create]
  foreach record $records {
    dict lappend groups [lindex $record 3] $record
  }
  set result {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach record $members {
      set x [expr {$x + [lindex $record 1]}]
      set y [expr {$y + [lindex $record 2]}]
    }
    set count [llength $members]
    lappend result [list $leaf [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return $result
}

# Nearest neighbour walk through one group from a given point
proc walk_group {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach record $members {
      set distance [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set record [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $record
    set x [lindex $record 1]
    set y [lindex $record 2]
  }
  return $order
}

# The chain runs down the west half of its stripe and back up the east half,
# so that both ends lie near the scan ports on the north edge.
proc chain_order {records} {
  set groups [leaf_groups $records]
  set by_x [lsort -real -index 1 $groups]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  set order {}
  set x [lindex [lindex $down 0] 1]
  set y 1e12
  foreach group [concat $down $up] {
    set walked [walk_group [lindex $group 3] $x $y]
    lappend order {*}$walked
    set x [lindex [lindex $walked end] 1]
    set y [lindex [lindex $walked end] 2]
  }
  return [lmap record $order {lindex $record 0}]
}

#------------------------------------------------------------------------------
# New order
#------------------------------------------------------------------------------

# Core chains take whole leaf groups in order of their centroid across the
# die, and a group is split only where a chain is full.
set core_records [lmap inst $core_flops {flop_record $inst}]
set per_chain [expr {int(ceil(double([llength $core_records]) / $ring_chain))}]
set queue {}
foreach group [lsort -real -index 1 [leaf_groups $core_records]] {
  lappend queue {*}[lsort -integer -index 2 [lindex $group 3]]
}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  set members [lrange $queue [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set new_order($chain) [chain_order $members]
}
set new_order($ring_chain) [chain_order [lmap inst $chain_flops($ring_chain) {flop_record $inst}]]

#------------------------------------------------------------------------------
# Stitch again
#------------------------------------------------------------------------------

# Buffers that fed only scan inputs are left without loads and removed.
set old_nets {}
foreach inst [concat $core_flops $chain_flops($ring_chain)] {
  lappend old_nets [[$inst findITerm SI] getNet]
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set same_leaf 0
set hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $new_order($chain)
  if {[llength $flops] == 0} {
    utl::error FLW 965 "Scan chain $chain has no flip-flops."
  }
  if {[string match *sync_stage1_q* [[lindex $flops end] getName]]} {
    utl::error FLW 966 "Scan chain $chain would end on a synchronizer's first stage."
  }
  set previous $chain_head($chain)
  set previous_leaf ""
  set position 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$position > 0} {
      incr hops
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      }
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
  set tail_buffer [$block findInst "scan_out_buffer_$chain"]
  $tail_buffer setDoNotTouch 0
  [$tail_buffer findITerm A] disconnect
  [$tail_buffer findITerm A] connect $previous
  $tail_buffer setDoNotTouch 1
  puts [format "Scan: chain %2d, %5d flip-flops after ordering" $chain [llength $flops]]
}
close $listing

set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || \
        [$driver isDoNotTouch]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}
puts [format "Scan: %d of %d hops within one leaf net, %d scan buffers removed" $same_leaf $hops $removed]
