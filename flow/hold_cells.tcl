#==============================================================================
# hold_cells.tcl  Hold repair with the kit's delay cells
#==============================================================================

# The delay cells HB1xp67 to HB4xp67 stay barred, so that no other repair
# takes them for buffers, and are freed for hold repair alone. Ends that
# meet hold get no padding, because the router's timer gives port paths no
# credit for the clock path they share and so reads them pessimistic.
proc ::repair_hold_with_delay_cells {} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  if {[info commands ::stock_repair_timing_helper] ne ""} {
    ::stock_repair_timing_helper -hold -hold_missed_only
  } else {
    repair_timing_helper -hold -hold_missed_only
  }
  set_dont_use $delay_cells
}
