#==============================================================================
# eco_metal_paths.tcl  Paths of a metal ECO's changed pins, before and after
#==============================================================================

# The same mode and corner setup as eco_timing.tcl, then the worst path
# through each pin that the change moved, the worst setup path and the worst
# hold end of the whole block.
source [file join [file dirname [info script]] eco_timing.tcl]

set pins {}
set handle [open $::env(ECO_CHANGES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] action net inst pin
  if {$action eq "remove" && [string match u_merge.* $inst]} {
    lappend pins "$inst/$pin"
  }
}
close $handle

set report $::env(ECO_PATHS)
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -format end -digits 2 >> $report
foreach pin [lsort -unique $pins] {
  set handle [open $report a]
  puts $handle "\nThrough $pin"
  close $handle
  report_checks -path_delay max -through [get_pins $pin] -format full -digits 1 >> $report
}
