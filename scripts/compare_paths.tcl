#==============================================================================
# compare_paths.tcl  One timing path in two layouts, stage by stage
#==============================================================================

# The timer holds one design at a time, so each layout is timed in a session
# of its own, started again from this script, and the sessions' tagged lines
# are compared here.

set script [file normalize [info script]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# ASAP7 names a cell FUNCTIONxDRIVE_ASAP7_75t_VT
proc cell_function {lib_cell} {
  regsub {x[0-9]+[a-z0-9]*_ASAP7_75t_[A-Z]+$} $lib_cell {} function
  return $function
}

proc short_cell {lib_cell} {
  string map {_ASAP7_75t {}} $lib_cell
}

#------------------------------------------------------------------------------
# Session: one layout
#------------------------------------------------------------------------------

# Sign-off times with its own copies of some kit libraries (clock gates
# without their when conditions), so those are read in their place.
proc read_kit_libraries {report corner} {
  set pattern [string map [list "{CORNER}" $corner] [setting KIT_LIBERTY]]
  set files [lsort [glob -nocomplain $pattern]]
  if {![llength $files]} {
    error "no kit library matches $pattern"
  }
  foreach file [concat $files [setting MACRO_LIBERTY]] {
    set copy [file join $report liberty [string trimleft [file normalize $file] /]]
    if {[file exists $copy]} {
      set file $copy
    }
    read_liberty $file
  }
}

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  sta::redirect_string_end
}

# Tagged lines for the driver from a report in -format full
proc emit_path {kind text} {
  set network 0
  set stages 0
  set seen {}
  foreach line [split $text \n] {
    if {![dict exists $seen "data arrival time"] && [regexp {^\s*((?:-?[0-9.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge pin cell]} {
      set numbers [regexp -all -inline {\S+} $numbers]
      set cap [expr {[llength $numbers] == 4 ? [lindex $numbers 0] : "-"}]
      lassign [lrange $numbers end-2 end] slew delay time
      if {[llength $numbers] == 2} {
        lassign [list - {*}$numbers] slew delay time
      }
      puts "STAGE $kind [list $pin] $cell $edge $cap $slew $delay $time"
      incr stages
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(clock network delay|input external delay|clock uncertainty|clock reconvergence pessimism|library setup time)} $line -> delay time name]} {
      if {$name eq "clock network delay"} {
        set name [expr {[incr network] == 1 ? "launch clock" : "capture clock"}]
      }
      puts "SUMMARY $kind [list $name] $delay $time"
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack)} $line -> time name]
              && ![dict exists $seen $name]} {
      dict set seen $name 1
      puts "SUMMARY $kind [list $name] - $time"
    }
  }
  if {!$stages} {
    error "no path for $kind"
  }
}

# Delay cells and hold buffers on a path or among the loads of its nets
proc emit_hold_cells {kind path_end} {
  set found {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set instance [get_cells -of_objects $pin]
    set view [get_lib_cells -of_objects $instance]
    if {[string match [setting HOLD_CELL_NAMES hold*] [get_name $instance]]
        || [string match [setting DELAY_CELLS HB*] [get_name $view]]} {
      dict set found [get_full_name $instance] "on path [get_name $view]"
    }
    if {[sta::pin_direction $pin] ne "output"} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set other [get_cells -of_objects $load]
      set other_view [get_lib_cells -of_objects $other]
      if {[string match [setting HOLD_CELL_NAMES hold*] [get_name $other]]
          || [string match [setting DELAY_CELLS HB*] [get_name $other_view]]} {
        dict set found [get_full_name $other] "load of [get_full_name $pin] [get_name $other_view]"
      }
    }
  }
  puts "HOLD $kind [dict size $found] [list $found]"
}

proc session {} {
  set report [setting COMPARE_REPORT]
  set corner [setting CORNER SS]
  set file [file join [setting CHECK_DIR .] [setting COMPARE_LABEL]_path.txt]
  foreach needed [list layout/final.v parasitics/$corner.spef] {
    if {![file exists [file join $report $needed]]} {
      error "no $needed in $report"
    }
  }

  read_kit_libraries $report $corner
  read_verilog [file join $report layout final.v]
  link_design [setting DESIGN]
  read_spef [file join $report parasitics $corner.spef]
  set ::clock_tree_built 1
  read_sdc [file join [setting CONSTRAINTS constraints] upe_[setting MODE func_a].sdc]

  set from [get_ports -quiet [setting PATH_FROM {s_axis_tuser[18]}]]
  set to   [get_pins -quiet [setting PATH_TO {u_ingress.pending$_SDFF_PP0_/D}]]
  if {[llength $from] != 1 || [llength $to] != 1} {
    error "PATH_FROM and PATH_TO must name one port and one pin"
  }
  set options {-path_delay max -fields {input_pin slew cap} -digits 2}

  # Design worst
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  puts [format "WORST %.3f %s %s" [sta::time_sta_ui [$worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]

  # Reference register of the input delay, as the port constraints pick it
  set reference [lindex [at_mean_arrival [setting REFERENCE_CLOCK clk_core]] end]
  set arrival [captured report_arrival -digits 3 $reference]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "no rising clock at [get_full_name $reference]"
  }
  puts "REFERENCE [list [get_full_name $reference]] $early $late"

  # Own worst path. The timer drops its path objects at the next search, so
  # they are read before any report.
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {![llength $ends]} {
    error "no path from [get_full_name $from] to [get_full_name $to]"
  }
  emit_hold_cells worst [lindex $ends 0]

  # Logic cells of the own worst path, for the other layout to time through.
  # Buffers and inverters are left out, because repair places them freely.
  foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set view [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[$view is_buffer] || [$view is_inverter]} continue
    puts "ROUTE [list [get_full_name $pin]] [get_name $view]"
  }

  set expanded [captured report_checks -from $from -to $to -format full_clock_expanded {*}$options]
  set worst_text [captured report_checks -from $from -to $to -format full {*}$options]
  emit_path worst $worst_text

  # The other layout's worst path, through those of its logic cells that this
  # layout holds with the same function. Repair reuses its own cell names for
  # other logic, so a cell is kept only where a path still passes it.
  set route_text ""
  set through {}
  set skipped 0
  foreach {name lib_cell} [setting COMPARE_ROUTE "-"] {
    if {$name eq "-"} break
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set view [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[cell_function $view] ne [cell_function $lib_cell]} continue
    if {![llength [find_timing_paths -from $from {*}$through -through $pin -to $to -path_delay max]]} {
      incr skipped
      continue
    }
    lappend through -through $pin
  }
  if {[llength $through]} {
    set route_ends [find_timing_paths -from $from {*}$through -to $to -path_delay max]
    emit_hold_cells route [lindex $route_ends 0]
    set route_text [captured report_checks -from $from {*}$through -to $to -format full {*}$options]
    emit_path route $route_text
    puts "THROUGH [expr {[llength $through] / 2}] $skipped"
  }

  # Launch clock of the reference register
  set launch [captured report_checks -from $reference -format full_clock_expanded {*}$options]

  set channel [open $file w]
  puts $channel "[setting COMPARE_LABEL]: [setting MODE func_a] at $corner, layout and parasitics of $report"
  puts $channel "reference register [get_full_name $reference], clock arrival $early (early) $late (late)"
  puts $channel ""
  puts $channel "report_checks -from [get_full_name $from] -to [get_full_name $to] -format full_clock_expanded $options"
  puts $channel $expanded
  puts $channel "report_checks -from [get_full_name $from] -to [get_full_name $to] -format full $options"
  puts $channel $worst_text
  if {$route_text ne ""} {
    puts $channel "The other layout's worst path, through [expr {[llength $through] / 2}] of its logic cells ($skipped not on one path with them)"
    puts $channel $route_text
  }
  puts $channel "Launch clock of the reference register"
  puts $channel $launch
  close $channel
}

if {[info exists env(COMPARE_REPORT)]} {
  if {[catch session message]} {
    puts "PROBLEM $message"
    exit 1
  }
  exit 0
}

#------------------------------------------------------------------------------
# Driver
#------------------------------------------------------------------------------

proc run_session {side route} {
  set label [setting [string toupper $side]_LABEL $side]
  set ::env(COMPARE_REPORT) [setting [string toupper $side]_REPORT]
  set ::env(COMPARE_LABEL)  $label
  set ::env(COMPARE_ROUTE)  $route
  set log [file join [setting CHECK_DIR .] ${label}_session.log]
  puts "timing $label ..."
  set status [catch {exec [info nameofexecutable] -no_splash -exit -no_init -threads [setting THREADS 4] \
    $::script >& $log}]
  unset ::env(COMPARE_REPORT)
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  set problems [lsearch -all -inline -regexp $lines {^(PROBLEM|Error)}]
  if {[llength $problems]} {
    error "$label: [lindex $problems 0] (see $log)"
  }
  if {$status} {
    error "$label: the session stopped, see $log"
  }

  set result [dict create route {}]
  foreach line $lines {
    switch -regexp -- $line {
      {^STAGE }     { dict lappend result stage,[lindex $line 1] [lrange $line 2 end] }
      {^SUMMARY }   { dict set result summary,[lindex $line 1],[lindex $line 2] [lrange $line 3 end] }
      {^ROUTE }     { dict lappend result route {*}[lrange $line 1 end] }
      {^REFERENCE } { dict set result reference [lrange $line 1 end] }
      {^WORST }     { dict set result worst [lrange $line 1 end] }
      {^HOLD }      { dict set result hold,[lindex $line 1] [lrange $line 2 end] }
      {^THROUGH }   { dict set result through [lrange $line 1 end] }
    }
  }
  foreach key {reference worst stage,worst} {
    if {![dict exists $result $key]} {
      error "$label: no $key line in $log"
    }
  }
  return $result
}

proc value {result kind name {field 1}} {
  if {![dict exists $result summary,$kind,$name]} {
    error "no '$name' in the $kind path"
  }
  lindex [dict get $result summary,$kind,$name] $field
}

proc change {before after} {
  if {![string is double -strict $before] || ![string is double -strict $after]} {
    return ""
  }
  format %+.2f [expr {$after - $before}]
}

# Launch, data and capture side of two paths to the same end
proc summary_table {title left left_kind right right_kind} {
  global labels
  lassign [dict get $left stage,$left_kind] port
  lassign [dict get $right stage,$right_kind] right_port
  set rows {}
  lappend rows [list "reference register" [lindex [dict get $left reference] 0] [lindex [dict get $right reference] 0] ""]
  foreach {name field} {"launch clock" 0 "input external delay" 0} {
    lappend rows [list $name [value $left $left_kind $name $field] [value $right $right_kind $name $field]]
  }
  lappend rows [list "port net and driver" [lindex $port 5] [lindex $right_port 5]]
  foreach side {left right} kind [list $left_kind $right_kind] {
    set result [set $side]
    set first [lindex [dict get $result stage,$kind] 0 6]
    set last  [lindex [dict get $result stage,$kind] end 6]
    set data($side) [format %.2f [expr {$last - $first}]]
  }
  lappend rows [list "data path, port to end" $data(left) $data(right)]
  lappend rows [list "data arrival" [value $left $left_kind "data arrival time"] [value $right $right_kind "data arrival time"]]
  foreach {name field} {"capture clock" 0 "clock uncertainty" 0 "clock reconvergence pessimism" 0
                        "library setup time" 0 "data required time" 1 "slack" 1} {
    lappend rows [list $name [value $left $left_kind $name $field] [value $right $right_kind $name $field]]
  }

  set text "$title (ps)\n\n"
  append text [format "%-30s %14s %14s %9s\n" "" [lindex $labels 0] [lindex $labels 1] change]
  foreach row $rows {
    lassign $row name before after
    if {$name eq "reference register"} {
      append text [format "%-30s %s\n%-30s %s\n" "reference register" $before "" $after]
      continue
    }
    append text [format "%-30s %14s %14s %9s\n" $name $before $after [change $before $after]]
  }
  return $text
}

# Arrival at each pin that both paths pass, with the cells that only one of
# them passes in between
proc stage_table {title left left_kind right right_kind} {
  global labels
  set left_stages  [dict get $left stage,$left_kind]
  set right_stages [dict get $right stage,$right_kind]
  set right_pins [lmap stage $right_stages { lindex $stage 0 }]
  set text "$title (ps)\n\n"
  append text [format "%-36s %-14s %9s %-14s %9s %9s %9s\n" pin [lindex $labels 0] arrival [lindex $labels 1] arrival change step]
  set previous ""
  set right_at 0
  set left_only {}
  set last [lindex $left_stages end 0]
  foreach stage $left_stages {
    lassign $stage pin cell edge cap slew delay time
    set at [lsearch -exact -start $right_at $right_pins $pin]
    if {$at < 0} {
      if {$cap ne "-"} { lappend left_only "[lindex [split $pin /] 0] ([short_cell $cell])" }
      continue
    }
    set right_only {}
    foreach skipped [lrange $right_stages $right_at [expr {$at - 1}]] {
      if {[lindex $skipped 3] ne "-"} { lappend right_only "[lindex [split [lindex $skipped 0] /] 0] ([short_cell [lindex $skipped 1]])" }
    }
    set right_at [expr {$at + 1}]
    lassign [lindex $right_stages $at] - right_cell - right_cap - - right_time
    if {$cap eq "-" && $pin ne $last && ![llength $left_only] && ![llength $right_only]} continue
    foreach {label cells} [list [lindex $labels 0] $left_only [lindex $labels 1] $right_only] {
      if {[llength $cells]} { append text "    only in $label: [join $cells {, }]\n" }
    }
    set difference [expr {$right_time - $time}]
    set step ""
    if {$previous ne ""} {
      set step [format %+.2f [expr {$difference - $previous}]]
    }
    append text [format "%-36s %-14s %9.2f %-14s %9.2f %+9.2f %9s\n" $pin [short_cell $cell] $time \
      [short_cell $right_cell] $right_time $difference $step]
    set previous $difference
    set left_only {}
  }
  return $text
}

proc hold_note {label result kind} {
  if {![dict exists $result hold,$kind]} {
    return ""
  }
  lassign [dict get $result hold,$kind] count found
  if {!$count} {
    return "$label: no delay cell or hold buffer on the path or among the loads of its nets\n"
  }
  set text "$label: $count delay cells or hold buffers on the path or its nets\n"
  dict for {instance where} $found { append text "    $instance, $where\n" }
  return $text
}

if {[catch {
  set labels [list [setting BEFORE_LABEL before] [setting AFTER_LABEL after]]
  file mkdir [setting CHECK_DIR .]

  set after  [run_session after -]
  set before [run_session before [dict get $after route]]
  set after  [run_session after [dict get $before route]]
  foreach side {before after} {
    if {![dict exists [set $side] stage,route] || ![dict exists [set $side] through]} {
      error "[setting [string toupper $side]_LABEL $side]: the other layout's path shares no logic cell with it"
    }
  }

  set path "[setting PATH_FROM {s_axis_tuser[18]}] to [setting PATH_TO {u_ingress.pending$_SDFF_PP0_/D}]"
  set text ""
  foreach side {before after} label $labels {
    lassign [dict get [set $side] worst] slack start end
    append text [format "%-14s design worst setup %.3f ps, %s to %s\n" $label $slack $start $end]
  }
  append text "\n"
  append text [summary_table "Worst path $path" $before worst $after worst]
  append text "\n"
  lassign [dict get $before through] kept skipped
  append text [summary_table "Path of [lindex $labels 1], timed on both layouts through $kept of its logic cells" \
    $before route $after worst]
  append text "\n"
  append text [stage_table "Path of [lindex $labels 1], arrival at shared pins" $before route $after worst]
  append text "\n"
  append text [stage_table "Path of [lindex $labels 0], arrival at shared pins" $before worst $after route]
  append text "\n"
  append text [hold_note [lindex $labels 0] $before worst]
  append text [hold_note [lindex $labels 1] $after worst]
  puts ""
  puts $text
  set channel [open [file join [setting CHECK_DIR .] compare_paths.txt] w]
  puts $channel $text
  close $channel
} message]} {
  puts "FAIL  $message"
  exit 1
}
