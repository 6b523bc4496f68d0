#==============================================================================
# drop_ingress_hold.tcl  Fault: a timing model without ingress hold arcs
#==============================================================================

# Deliberate test fault. It removes every hold_rising and hold_falling group
# of the s_axis_* pins and buses from the model named as its argument, in
# place.

if {$argc != 1} {
  error "usage: tclsh drop_ingress_hold.tcl MODEL.lib"
}
set model [lindex $argv 0]
set file [open $model]
set lines [split [read $file] \n]
close $file

set kept {}
set held {}
set owners {}
set depth 0
set removed 0
foreach line $lines {
  set opens  [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]

  # A timing group of an ingress pin is held back until it closes
  if {![llength $held] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]
      && [lsearch -regexp $owners {^"?s_axis_}] >= 0} {
    set held [list $line]
    set start $depth
  } elseif {[llength $held]} {
    lappend held $line
  } else {
    lappend kept $line
  }

  if {[regexp {^\s*(pin|bus)\s*\(\s*([^)]*)\)\s*\{} $line -> kind name]} {
    lappend owners [string trim $name]
  } elseif {$opens > $closes} {
    lappend owners ""
  }
  incr depth [expr {$opens - $closes}]
  for {set close [expr {$closes - $opens}]} {$close > 0} {incr close -1} {
    set owners [lrange $owners 0 end-1]
  }

  if {[llength $held] && $depth == $start} {
    if {[regexp {timing_type\s*:\s*"?hold_(rising|falling)} [join $held \n]]} {
      incr removed
    } else {
      lappend kept {*}$held
    }
    set held {}
  }
}

if {!$removed} {
  puts stderr "drop_ingress_hold: no hold arc of an s_axis_* pin in $model"
  exit 1
}
set file [open $model w]
puts -nonewline $file [join $kept \n]
close $file
puts "drop_ingress_hold: $removed hold groups removed from $model"
