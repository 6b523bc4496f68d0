#==============================================================================
# eco_metal_load.tcl  Database of a metal ECO from its spliced DEF
#==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The layout is read back for opens and rule violations before it is kept
check_wiring
detailed_route -check_only -output_drc $::env(ECO_DRC) -verbose 1

# Wire on a held layer that led to a pin which left its net stays as a dead
# end, and a new branch may lie over its own net's old wire. Every other
# violation stops the ECO.
set counts [dict create]
set handle [open $::env(ECO_DRC)]
foreach {all kind} [regexp -all -inline -line {^violation type: (.*)$} [read $handle]] {
  dict incr counts $kind
}
close $handle
dict for {kind count} $counts {
  puts "ECO: $count $kind"
}
set faults [dict filter $counts script {kind count} {expr {$kind ni {DeadEnd Overlap}}}]
if {[dict size $faults] > 0} {
  utl::error FLW 991 "The spliced layout has violations: $faults."
}

write_db $::env(ECO_OUTPUT_ODB)
