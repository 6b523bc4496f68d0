#==============================================================================
# handoff_constraints.tcl  Stand-alone constraints of one mode
#==============================================================================

# Runs in OpenSTA on the written netlist and SPEF at the slow corner. In the
# router's own session the port budgets took another reference register
# than in sign-off's timer, and the worst setup slack moved by 0.3 ps.
source [file join [file dirname [info script]] handoff_liberty.tcl]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc [file join $::env(UPE_CONSTRAINTS) upe_$::env(HANDOFF_MODE).sdc]

# The written file holds the port budgets as numbers and their reference
# registers by name, so it needs none of the files that compute them.
write_sdc -digits 4 -no_timestamp $::env(HANDOFF_CONSTRAINTS)

# Worst slacks for the read-back
set result [format "setup %.2f hold %.2f" \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "Slack of upe_$::env(HANDOFF_MODE).sdc at the slow corner: $result ps"
set file [open $::env(READBACK_EXPECTED) w]
puts $file $result
close $file
