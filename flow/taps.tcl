#==============================================================================
# taps.tcl  Row cutting around macros, taps and end caps
#==============================================================================

# The halo cuts the rows 2 um clear of every SRAM, which keeps cells out of it.
# The tap cell also serves as end cap, so every row piece, the short ones in
# the bank channels too, has a tap at each end.
tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)

#------------------------------------------------------------------------------
# Rows left without a tap
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare > 0} {
  utl::error FLW 921 "$bare row pieces have no tap cell."
}
puts "Taps: [llength [$block getRows]] row pieces, each with a tap"
