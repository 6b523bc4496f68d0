#==============================================================================
# global_route.tcl  Hold repair on global routes with delay cells
#==============================================================================

source [file join [file dirname [info script]] hold_cells.tcl]

# The stage calls the repair once for setup and hold. Setup is repaired as
# before, and hold with the delay cells.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[llength $args] > 0} {
      ::stock_repair_timing_helper {*}$args
      return
    }
    ::stock_repair_timing_helper -setup
    ::repair_hold_with_delay_cells
  }
}
