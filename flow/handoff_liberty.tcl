#==============================================================================
# handoff_liberty.tcl  Liberty of one corner as sign-off reads it
#==============================================================================

# The kit's clock gates carry a when condition on their clock arc, and under
# it OpenSTA passes no edge through a gate whose SE is held at 1, as in
# shift. Sign-off reads the gates without the condition, and so do these
# copies. Otherwise the shift constraints would take their reference
# register from the ungated registers alone.
set condition {when : "(ENA) + (!ENA * SE)";}
set stripped  0

set corner ss
if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
  set corner $::env(HANDOFF_CORNER)
}
set libraries [dict create \
  ss $::env(SLOW_LIB_FILES) \
  tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  ff $::env(FAST_LIB_FILES)]

# Known timing groups on output pins, silenced as in the platform
suppress_msg 1212
set copies [file join $::env(HANDOFF_LIBERTY) $corner]
file mkdir $copies
foreach lib [dict get $libraries $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set bare [string map [list $condition {}] $text]
    incr stripped [expr {([string length $text] - [string length $bare]) / [string length $condition]}]
    set copy [file join $copies [file tail $lib]]
    set file [open $copy.[pid] w]
    puts -nonewline $file $bare
    close $file
    file rename -force $copy.[pid] $copy
    set lib $copy
  }
  read_liberty $lib
}

if {$stripped == 0} {
  error "No clock gate of the $corner corner carries the condition $condition"
}
