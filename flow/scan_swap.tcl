#==============================================================================
# scan_swap.tcl  Plain flip-flops replaced by scan flip-flops
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 941 "Port scan_en is missing or drives nothing."
}
set scan_enable [$scan_enable_port getNet]

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

# The kit's scan flip-flop has only QN, as the plain one that it replaces, so
# the chains invert from stage to stage. Until the chains are stitched, each
# scan input takes its own flip-flop's output, so that no input floats.
# Flip-flops with an asynchronous reset (synchronizers, reset synchronizers
# and the clock mux) have no scan twin and stay out of the chains.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+)} $master_name {SDF\1\2} twin_name]} {
    if {[regexp {^DFF[HL]Qx} $master_name]} {
      utl::error FLW 942 "[$inst getName] is a $master_name, which has no scan twin."
    }
    if {[$master isSequential] && ![$master isBlock]} {
      dict incr kept $master_name
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 943 "No scan flip-flop $twin_name for [$inst getName]."
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "Scan: $swapped flip-flops swapped to scan flip-flops"
dict for {master_name count} $kept {
  puts "Scan: $count $master_name left out"
}
