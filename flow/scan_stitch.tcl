#==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
#==============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

#------------------------------------------------------------------------------
# Clock domains
#------------------------------------------------------------------------------

# A flip-flop's domain is the root of its clock net, found by walking back
# through clock gates, buffers and inverters to a port or another driver.
proc clock_root {net} {
  global clock_roots
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set root ""
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set box  [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$root eq "clk_ring"} {
    lappend ring_flops $flop
  } elseif {[string match {*u_clock_mux*} $root]} {
    lappend core_flops $flop
  } else {
    utl::error FLW 951 "Scan flip-flop [$inst getName] is clocked from $root."
  }
}

#------------------------------------------------------------------------------
# Order
#------------------------------------------------------------------------------

# The scan ports sit on the north edge. Each chain takes a vertical stripe of
# the die, runs down its west half and back up its east half, and so starts
# and ends near the north edge.
proc stripe_order {flops} {
  set by_x  [lsort -integer -index 1 $flops]
  set half  [expr {[llength $by_x] / 2}]
  set down  [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up    [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $down $up] {lindex $flop 0}]
}

set core_chains [expr {$chains - 1}]
set order {}
set by_x [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend order [stripe_order $stripe]
}
lappend order [stripe_order $ring_flops]

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The listing gives chain, position from scan_in and instance, one a line.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  if {[llength $flops] == 0} {
    utl::error FLW 953 "Scan chain $chain has no flip-flops."
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output was tied low in the netlist. Its tie cell is removed and
  # the port joins the last flip-flop's output through a buffer, because the
  # port buffers were put in while the port was still tied.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied  [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  set position 0
  foreach inst $flops {
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
  puts [format "Scan: chain %2d, %5d flip-flops" $chain [llength $flops]]
}
close $listing

global_connect
