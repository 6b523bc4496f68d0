#==============================================================================
# handoff_readback.tcl  Written constraints timed against the project's
#==============================================================================

source [file join [file dirname [info script]] handoff_liberty.tcl]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(READBACK_SDC)

set name   [file tail $::env(READBACK_SDC)]
set result [format "setup %.2f hold %.2f" \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "Slack of $name read back: $result ps"

# Same worst slacks as the project's constraints
set file [open $::env(READBACK_EXPECTED)]
set expected [string trim [read $file]]
close $file
if {$result ne $expected} {
  puts "FAIL  $name gives $result ps, the project's constraints $expected ps"
  exit 1
}
puts "PASS  $name gives the worst slacks of the project's constraints"
