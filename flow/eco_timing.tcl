#==============================================================================
# eco_timing.tcl  Slack of one mode and corner on extracted parasitics
#==============================================================================

# One corner is loaded, and the constraints of one sign-off mode are read
# behind the tree, so that the figures compare with sign-off's.
# The kit's clock gates carry a when condition on their clock arc, under
# which the timer passes no edge where ENA or SE is held at 1. Sign-off reads
# them without it, and so does this copy.
set corner_libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $::env(ECO_CORNER)]
file mkdir $::env(ECO_LIBERTY)
foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set copy [file join $::env(ECO_LIBERTY) [file tail $lib]]
    set file [open $copy.[pid] w]
    puts -nonewline $file [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $file
    file rename -force $copy.[pid] $copy
    set lib $copy
  }
  read_liberty $lib
}
read_db $::env(ECO_TIMING_DB)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set out [open $::env(ECO_REPORT) w]
puts $out [format "worst\t%s\t%s\tsetup\t%.2f" $::env(ECO_MODE) $::env(ECO_CORNER) [expr {$setup * 1e12}]]
puts $out [format "worst\t%s\t%s\thold\t%.2f" $::env(ECO_MODE) $::env(ECO_CORNER) [expr {$hold * 1e12}]]

# Each end under the margins, with its slack, for the repair. Hold gets a
# margin of a few picoseconds, so that no end is left at exactly zero.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
foreach side {max min} kind {setup hold} bound [list 0.0 $margin] {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $bound]
  foreach path_end $ends {
    puts $out [format "end\t%s\t%s\t%s\t%.2f\t%s" $::env(ECO_MODE) $::env(ECO_CORNER) $kind \
                 [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
}

# Slew and capacitance limits
report_check_types -max_slew -max_capacitance -violators > [file rootname $::env(ECO_REPORT)].limits
set file [open [file rootname $::env(ECO_REPORT)].limits]
set limits [regexp -all {\(VIOLATED\)} [read $file]]
close $file
puts $out [format "limits\t%s\t%s\tviolations\t%d" $::env(ECO_MODE) $::env(ECO_CORNER) $limits]
close $out
puts [exec grep -v "^end" $::env(ECO_REPORT)]
