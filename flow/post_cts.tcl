#==============================================================================
# post_cts.tcl  SRAM clocks, short clock nets and timing repair
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Clock ports without a tree
#------------------------------------------------------------------------------

# The tree builder leaves a clock of a few registers as it is, so the port
# drives them all. Each such port gets one buffer.
foreach port {clk_a clk_b clk_scan clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 1} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $port \
      -buffer_name ${port}_buffer -net_name ${port}_tree
    puts "Clock: $port drove $sinks registers and got a buffer"
  }
}

#------------------------------------------------------------------------------
# Constraints with propagated clocks
#------------------------------------------------------------------------------

# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Ungated nets of the register tree
#------------------------------------------------------------------------------

# The nets reached from the mux output through buffers and inverters alone
# carry the ungated clock, and each SRAM may be hung on any of them.
set core_root [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]
set tree_nets [list $core_root]
set drivers   [list [$block findInst u_clock_mux.u_select]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach load [[lindex $tree_nets $index] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
      lappend drivers $inst
    }
  }
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# SRAMs are aimed at the mean arrival of the flip-flops.
set sum 0.0
set flops 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr flops
}
set target [expr {$sum / $flops}]
puts [format "Clock: %d nets on the ungated tree, flip-flops at %.1f ps on average" \
        [llength $tree_nets] $target]

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------

# Each SRAM takes a chain of buffers in the channel in front of its clock
# pin, fed from the latest tree net within reach that is still early enough
# for one buffer and its wire. Buffers are added while the pin is early.
set sram_buffer BUFx8_ASAP7_75t_L
set lead  35.0
set step  12.0
set reach [expr {60 * $dbu}]

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set pin_box   [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set chosen ""
  set nearest ""
  foreach net $tree_nets driver $drivers {
    set start [arrival [$driver getName]/Y]
    if {$start > $target - $lead} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$distance <= $reach && ($chosen eq "" || $start > $latest)} {
      set chosen $net
      set latest $start
    }
  }
  if {$chosen eq ""} {
    set chosen $nearest
  }

  $pin connect $chosen
  set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 3.0 : -3.0}]
  set location [list [expr {double($pin_x) / $dbu + $side}] [expr {double($pin_y) / $dbu}]]
  set buffers 0
  while {$buffers < 6} {
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins "$name/clk"] -location $location \
      -buffer_name clkbuf_sram_${index}_$buffers -net_name clknet_sram_${index}_$buffers
    incr buffers
    estimate_parasitics -placement
    set late [expr {[arrival $name/clk] - $target}]
    if {$late > -$step} {
      break
    }
  }
  puts [format "Clock: %s on %s through %d buffers, %+.1f ps from the mean" \
          $name [$chosen getName] $buffers $late]
  incr index
}

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# The tree is kept before and after the chains are ordered along it, for
# the hold diagnosis.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
source [file join [file dirname [info script]] scan_order.tcl]
write_db $::env(RESULTS_DIR)/4_1_cts_ordered.odb

estimate_parasitics -placement
report_clock_latency -digits 1

source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper -setup
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
