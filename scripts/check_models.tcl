#==============================================================================
# check_models.tcl  Hand-off timing models against sign-off port slack
#==============================================================================

# The timer holds one design and one set of constraints, so this script
# starts it again for each side of each mode and corner, and reads back the
# figures that those sessions print as tagged lines.

set script    [file normalize [info script]]
set tolerance 5.0

# Operating points: the drivers and loads of the constraints, and a weaker
# driver with a heavier load, which reads the tables away from the first
# point
set points {
  specification {{}                {}}
  BUFx2_10fF    {BUFx2_ASAP7_75t_L 10.0}
}

# ring_rst_n is bounded by a maximum delay rather than a budget, so the ring
# group leaves it out. Chains 0 to 30 run on clk_core and chain 31 on
# clk_ring, with budgets in the functional modes too.
set core_scan {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set groups [list \
  ingress   {core {s_axis_*}} \
  egress    {core {m_axis_*}} \
  refill    {core {refill_*}} \
  ring      {ring {ring_in_* ring_out_* ring_node_id*}} \
  scan      [list core $core_scan] \
  scan_ring {ring {scan_in[31] scan_out[31]}}]

# Ports without arcs in a functional model: the resets are asynchronous and
# released through synchronizers inside the block, test_mode and scan_en are
# held low, and clk_scan is deselected by test_mode
set untimed {core_rst_n ring_rst_n test_mode scan_en clk_scan}
set reset_ports {core_rst_n ring_rst_n}

# Clock pins whose minimum period and pulse width are compared: the mode's
# source clock and clk_ring. The other source clock clocks only its gate's
# handshake in the mode, and its model carries no such arcs there.
set clock_pins {clk_a clk_b clk_ring}
proc compared_pins {mode} {
  list [dict get {func_a clk_a func_b clk_b} $mode] clk_ring
}
proc checkless_pin {mode} {
  dict get {func_a clk_b func_b clk_a} $mode
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc model_file {pattern mode corner} {
  string map [list "{mode}" $mode "{corner}" $corner] $pattern
}

# Sign-off's and the kit's name of a model corner
proc kit_corner {corner} {
  set names {ss SS slow SS tt TT typ TT ff FF fast FF}
  if {![dict exists $names $corner]} {
    error "unknown corner $corner"
  }
  dict get $names $corner
}

proc in_group {name patterns} {
  foreach pattern $patterns {
    if {$pattern eq $name || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sign-off times the clock gates without the when condition of their clock
# arc, under which OpenSTA passes no edge through a gate whose enable is
# held, so the kit's sequential libraries are read from such copies.
proc read_kit_libraries {corner} {
  set files [glob -nocomplain [string map [list "{CORNER}" $corner] [setting KIT_LIBERTY]]]
  if {![llength $files]} {
    error "no kit library matches [setting KIT_LIBERTY] at $corner"
  }
  set condition {when : "(ENA) + (!ENA * SE)";}
  set copies [file join [setting CHECK_DIR .] liberty $corner]
  file mkdir $copies
  set stripped 0
  suppress_msg 1212
  foreach file [concat [lsort $files] [setting MACRO_LIBERTY]] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set bare [string map [list $condition {}] $text]
      incr stripped [expr {[string length $text] - [string length $bare]}]
      set file [file join $copies [file tail $file]]
      set channel [open $file.[pid] w]
      puts -nonewline $channel $bare
      close $channel
      file rename -force $file.[pid] $file
    }
    read_liberty $file
  }
  if {!$stripped} {
    error "no clock gate of the $corner libraries carries the condition $condition"
  }
}

# Drivers and loads of an operating point, over those of the constraints
proc apply_point {name} {
  lassign [dict get $::points $name] driver load
  if {$driver ne ""} {
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
    set_load $load [all_outputs]
  }
}

# Early and late arrival of a rising clock at a pin, in ps
proc clock_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Worst setup and hold slack of the paths from a group's inputs and to its
# outputs, in ps, empty where no path is timed
proc group_slack {patterns} {
  set inputs  [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set result {}
  foreach check {max min} {
    set worst ""
    foreach {side ports} [list -from $inputs -to $outputs] {
      if {![llength $ports]} continue
      foreach path [find_timing_paths $side $ports -path_delay $check -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend result $worst
  }
  return $result
}

#------------------------------------------------------------------------------
# Block side
#------------------------------------------------------------------------------

# The block is timed flat from the hand-off netlist and parasitics, which
# are sign-off's, with the constraints that sign-off reads. Sign-off records
# the worst path of each endpoint only, which hides the port paths into a
# register that an inner path sets.
proc block_side {mode corner} {
  read_kit_libraries [kit_corner $corner]
  read_verilog [setting MODEL_NETLIST]
  link_design [setting DESIGN]
  read_spef [setting MODEL_SPEF]

  # The drivers of another point are set ahead of the constraints, which
  # then leave theirs out. Set later, they would not reach clk_core, whose
  # latency from its source OpenSTA keeps from the first timing, which the
  # constraints already run.
  set point [setting CHECK_POINT]
  lassign [dict get $::points $point] driver load
  if {$driver ne ""} {
    set ::without_port_drivers 1
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
  }
  set ::clock_tree_built 1
  read_sdc [file join [setting CONSTRAINTS constraints] upe_$mode.sdc]
  if {$load ne ""} {
    set_load $load [all_outputs]
  }

  # The constraints ask for arrivals, after which the timer keeps each net's
  # reduced parasitics, which a later load does not reach. Sign-off reads the
  # parasitics again at this point, and so does this check.
  read_spef [setting MODEL_SPEF]

  foreach {group spec} $::groups {
    lassign $spec role patterns
    puts "SLACK $point $group [group_slack $patterns]"
  }

  # Minimum period from the block's own paths, where clk_core counts at the
  # mode's source clock, and the recovery of the reset pins' paths, which a
  # maximum delay bounds
  if {$point eq [lindex [dict keys $::points] 0]} {
    set master [dict get {func_a clk_a func_b clk_b} $mode]
    sta::redirect_string_begin
    report_clock_min_period
    set text [sta::redirect_string_end]
    set periods [dict create]
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^(\S+) period_min = (\S+) fmax = \S+$} $line -> clock period]
          || ![string is double -strict $period]} {
        error "unread line '$line' of report_clock_min_period"
      }
      set pin [expr {$clock eq "clk_core" ? $master : $clock}]
      if {![dict exists $periods $pin] || $period > [dict get $periods $pin]} {
        dict set periods $pin $period
      }
    }
    foreach pin $::clock_pins {
      if {[dict exists $periods $pin]} {
        puts [format "PERIOD %s %s %.3f" $point $pin [dict get $periods $pin]]
      }
    }
    set worst ""
    foreach path [find_timing_paths -from [get_ports $::reset_ports] -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "RECOVERY $point $worst"
  }

  # Sign-off launches inputs from the reference register late in setup and
  # early in hold, with a reconvergence credit for clk_core back to the mux
  # output that generates it, and captures outputs there late in setup and
  # early in hold. The trial top takes these arrivals, counted from the
  # clock edge at the port as here.
  foreach {role clock origin} [list \
      core clk_core [get_property [get_clocks clk_core] sources] \
      ring clk_ring {}] {
    set reference [lindex [at_mean_arrival $clock] end]
    lassign [clock_arrival $reference $clock] reference_early reference_late
    set credit 0.0
    if {$origin ne ""} {
      lassign [clock_arrival $origin $clock] origin_early origin_late
      set credit [expr {$origin_late - $origin_early}]
    }
    puts [format "INSERTION %s %s %.3f %.3f %.3f %.3f" $point $role \
      [expr {$reference_late - $credit}] [expr {$reference_early + $credit}] \
      $reference_late $reference_early]
    puts [format "REFERENCE %s %s %.3f %s" $point $clock [expr {($reference_early + $reference_late) / 2}] \
      [get_full_name $reference]]

    # Two registers can lie within a hundredth of a ps of the mean, and the
    # timer may then take another one than sign-off did. The difference of
    # their arrivals is what the flat figures may differ by.
    set signoff_pin [setting SIGNOFF_PIN_[string toupper $clock] none]
    if {$signoff_pin ne "none"} {
      lassign [clock_arrival [get_pins $signoff_pin] $clock] early late
      puts [format "OFFSET %s %s %.3f" $point $clock \
        [expr {max(abs($early - $reference_early), abs($late - $reference_late))}]]
    }
  }
}

#------------------------------------------------------------------------------
# Model side
#------------------------------------------------------------------------------

proc model_side {mode corner} {
  set model [model_file [setting MODEL_LIBERTY] $mode $corner]
  set design [setting DESIGN]
  read_kit_libraries [kit_corner $corner]
  read_liberty $model
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    puts "PROBLEM no cell $design in $model"
    return
  }

  # Ports and arcs are judged once, with the first point
  set first [expr {[setting CHECK_POINT] eq [lindex [dict keys $::points] 0]}]

  # Ports against the LEF
  set model_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set model_pins [$member name] [get_property $member direction]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      dict set model_pins [$port name] [get_property $port direction]
    }
  }
  $ports finish

  set lef_pins {}
  set pin ""
  set file [open [setting MODEL_LEF]]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
      set direction [string tolower $direction]
    } elseif {[regexp {^\s*USE\s+(\S+)} $line -> use] && $use ni {POWER GROUND}} {
      dict set lef_pins $pin $direction
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $file
  set differences {}
  if {![dict size $lef_pins]} {
    lappend differences "no signal pin in the LEF"
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $model_pins $name]} {
      lappend differences "pin $name of the LEF is missing in the model"
    } elseif {[dict get $model_pins $name] ne $direction} {
      lappend differences "pin $name is [dict get $model_pins $name] in the model and $direction in the LEF"
    }
  }
  dict for {name direction} $model_pins {
    if {![dict exists $lef_pins $name]} {
      lappend differences "pin $name of the model is missing in the LEF"
    }
  }
  if {!$first} {
    set differences {}
  }
  foreach difference [lrange $differences 0 4] {
    puts "PROBLEM $difference"
  }
  if {[llength $differences] > 5} {
    puts "PROBLEM [expr {[llength $differences] - 5}] more differences between the model and the LEF"
  }

  # Arcs that every port of a group needs
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
      dict set arcs [[$arc_set to] name],[$from name],[$arc_set role] 1
    }
  }
  set clocks [dict create core [dict get {func_a clk_a func_b clk_b} $mode] ring clk_ring]
  foreach {group spec} $::groups {
    lassign $spec role patterns
    set clock [dict get $clocks $role]
    array set missing {setup {} hold {} output {}}
    dict for {name direction} $model_pins {
      if {![in_group $name $patterns]} continue
      if {$direction eq "input"} {
        foreach kind {setup hold} {
          if {![dict exists $arcs $name,$clock,$kind]} {
            lappend missing($kind) $name
          }
        }
      } elseif {![dict exists $arcs "$name,$clock,Reg Clk to Q"]} {
        lappend missing(output) $name
      }
    }
    foreach kind {setup hold output} {
      if {$first && [llength $missing($kind)]} {
        puts "ARCS $group $kind [llength $missing($kind)] [lindex [lsort -dictionary $missing($kind)] 0]"
      }
    }
  }
  if {$first} {
    foreach port $::untimed {
      set count 0
      dict for {key -} $arcs {
        lassign [split $key ,] to from
        if {$to eq $port || $from eq $port} {
          incr count
        }
      }
      puts "UNTIMED $port $count"
    }
    set pin [checkless_pin $mode]
    set count 0
    foreach role {width period} {
      if {[dict exists $arcs $pin,$pin,$role]} {
        incr count
      }
    }
    puts "CHECKLESS $pin $count"
  }

  # Trial top with the budgets, timed as the integration notes say
  set point [setting CHECK_POINT]
  read_verilog [setting MODEL_TOP_NETLIST]
  link_design [setting MODEL_TOP upe_model_top]
  set ::upe_mode $mode
  foreach role {core ring} {
    lassign [setting INSERTION_[string toupper $role]] \
      ::insertion($role,input,max) ::insertion($role,input,min) \
      ::insertion($role,output,max) ::insertion($role,output,min)
  }
  read_sdc [setting MODEL_TOP_SDC]
  apply_point $point
  foreach {group spec} $::groups {
    lassign $spec role patterns
    puts "SLACK $point $group [group_slack $patterns]"
  }

  # The model's minimum period, and the slack of the narrower pulse, at each
  # clock pin
  if {$first} {
    sta::redirect_string_begin
    report_check_types -min_period -min_pulse_width -verbose -max_count 1000
    set text [sta::redirect_string_end]
    set pin ""
    set kind ""
    set widths [dict create]
    foreach line [split $text \n] {
      if {[regexp {^Pin: u_upe/(\S+)$} $line -> pin]} {
        set kind period
      } elseif {[regexp {^Check: sequential_clock_pulse_width} $line]} {
        set kind width
      } elseif {$kind eq "period" && [regexp {^\s*(-?[0-9.]+)\s+min period$} $line -> value]} {
        puts [format "PERIOD %s %s %.3f" $point $pin [expr {-$value}]]
      } elseif {$kind eq "width" && [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
        if {![dict exists $widths $pin] || $value < [dict get $widths $pin]} {
          dict set widths $pin $value
        }
      }
    }
    dict for {pin value} $widths {
      puts [format "WIDTH %s %s %.3f" $point $pin $value]
    }
  }
}

#------------------------------------------------------------------------------
# One side in its own session
#------------------------------------------------------------------------------

# Sessions start in batches of THREADS / 2 and run two threads each. A
# session's figures are read from its log.
proc start_side {side mode corner log {extra {}}} {
  set environment [list CHECK_SIDE $side CHECK_MODE $mode CHECK_CORNER $corner {*}$extra]
  foreach {name value} $environment {
    set ::env($name) $value
  }
  set channel [open "|[list [info nameofexecutable] -no_splash -exit -no_init -threads 2 $::script] >& [list $log]" w]
  foreach {name value} $environment {
    unset ::env($name)
  }
  return $channel
}

proc finish_side {channel side log} {
  set status [catch {close $channel}]
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  if {[llength [lsearch -all -regexp $lines {^Error}]]} {
    lappend lines "PROBLEM the $side session reports an error, see $log"
  } elseif {$status} {
    lappend lines "PROBLEM the $side session stopped, see $log"
  }
  return $lines
}

proc run_batches {jobs} {
  set width [expr {max(1, [setting THREADS 4] / 2)}]
  set results {}
  for {set start 0} {$start < [llength $jobs]} {incr start $width} {
    set running {}
    foreach job [lrange $jobs $start [expr {$start + $width - 1}]] {
      lassign $job key side mode corner log extra
      lappend running $key $side $log [start_side $side $mode $corner $log $extra]
    }
    foreach {key side log channel} $running {
      dict set results $key [finish_side $channel $side $log]
    }
  }
  return $results
}

# Worst recorded slack of each group and the reference registers' mean
# arrival, in ps, from sign-off's own table of the mode and corner
proc signoff_records {mode corner} {
  set table [file join [setting SIGNOFF_REPORT] timing $mode [kit_corner $corner] sta.tsv]
  set records {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      slack {
        lassign $fields - - kind - slack endpoint startpoint
        if {![string is double -strict $slack]} {
          close $file
          error "unread line '$line' in $table"
        }
        switch $kind {
          setup          { set check setup; set port $startpoint }
          hold           { set check hold;  set port $startpoint }
          "output setup" { set check setup; set port $endpoint }
          "output hold"  { set check hold;  set port $endpoint }
          default        { continue }
        }
        if {[string first / $port] >= 0} continue
        foreach {group spec} $::groups {
          if {[in_group $port [lindex $spec 1]]} {
            set slack [expr {1000.0 * $slack}]
            if {![dict exists $records $group,$check] || $slack < [dict get $records $group,$check]} {
              dict set records $group,$check $slack
            }
          }
        }
      }
      reference {
        if {![string is double -strict [lindex $fields 3]]} {
          close $file
          error "unread line '$line' in $table"
        }
        dict set records reference,[lindex $fields 1] [expr {1000.0 * [lindex $fields 3]}]
        dict set records pin,[lindex $fields 1] [lindex $fields 2]
      }
      sink {
        set sink_clock([lindex $fields 2]) [lindex $fields 1]
      }
      width {
        lassign $fields - slack pin
        if {![string is double -strict $slack]} {
          close $file
          error "unread line '$line' in $table"
        }
        set slack [expr {1000.0 * $slack}]
        if {![info exists width($pin)] || $slack < $width($pin)} {
          set width($pin) $slack
        }
      }
    }
  }
  close $file

  # Pulse width slack at the registers of each clock pin, clk_core counted
  # at the mode's source clock
  set master [dict get {func_a clk_a func_b clk_b} $mode]
  foreach pin [array names width] {
    if {![info exists sink_clock($pin)]} continue
    set clock $sink_clock($pin)
    set port [expr {$clock eq "clk_core" ? $master : $clock}]
    if {![dict exists $records width,$port] || $width($pin) < [dict get $records width,$port]} {
      dict set records width,$port $width($pin)
    }
  }
  return $records
}

# The diagnosis of the models reads the procedures above and goes its own way
if {[info exists models_procs_only]} {
  return
}

if {[info exists env(CHECK_SIDE)]} {
  if {[catch {$env(CHECK_SIDE)_side $env(CHECK_MODE) $env(CHECK_CORNER)} message]} {
    puts "PROBLEM $message"
  }
  exit 0
}

#------------------------------------------------------------------------------
# Modes and corners
#------------------------------------------------------------------------------

# Sign-off's tables are compared only where a report is named. The model
# check inside a sign-off run has none yet, and says so.
set report [setting SIGNOFF_REPORT]
set compare [expr {$report ne "none"}]
if {!$compare} {
  puts "NOTE  no sign-off report named: flat timing is not compared with sign-off's tables"
}

set failures {}
set combinations {}
foreach mode [setting MODEL_MODES "func_a func_b"] {
  foreach corner [setting MODEL_CORNERS "ss tt ff"] {
    set label "$mode $corner"
    set model [model_file [setting MODEL_LIBERTY] $mode $corner]
    if {[catch {kit_corner $corner} message]} {
      lappend failures "$label: $message"
      continue
    }
    set needed [list model $model LEF [setting MODEL_LEF] netlist [setting MODEL_NETLIST] \
                  parasitics [setting MODEL_SPEF]]
    if {$compare} {
      lappend needed "sign-off table" [file join $report timing $mode [kit_corner $corner] sta.tsv]
    }
    set missing ""
    foreach {what file} $needed {
      if {![file exists $file] && $missing eq ""} {
        set missing "$label: no $what at $file"
      }
    }
    if {$missing ne ""} {
      lappend failures $missing
      continue
    }
    lappend combinations $mode $corner
  }
}

# Sign-off's own tables
array unset records
foreach {mode corner} $combinations {
  if {$compare} {
    if {[catch {signoff_records $mode $corner} found]} {
      lappend failures "$mode $corner: $found"
      set found {}
    }
    set records($mode,$corner) $found
  }
}

# The block, every mode, corner and point
set jobs {}
foreach {mode corner} $combinations {
  foreach point [dict keys $points] {
    set extra [list CHECK_POINT $point]
    if {$compare && $point eq [lindex [dict keys $points] 0]} {
      foreach clock {clk_core clk_ring} {
        if {[dict exists $records($mode,$corner) pin,$clock]} {
          lappend extra SIGNOFF_PIN_[string toupper $clock] [dict get $records($mode,$corner) pin,$clock]
        }
      }
    }
    lappend jobs [list $mode,$corner,$point block $mode $corner \
      [file join [setting CHECK_DIR .] block_${mode}_${corner}_$point.log] $extra]
  }
}
set block_logs [run_batches $jobs]

array unset reference
array unset insertion
set jobs {}
foreach {mode corner} $combinations {
  set label "$mode $corner"
  set lines {}
  foreach point [dict keys $points] {
    lappend lines {*}[dict get $block_logs $mode,$corner,$point]
  }
  foreach line $lines {
    if {[regexp {^SLACK (\S+) (\S+) (\S*) (\S*)$} $line -> point group setup hold]} {
      set reference($mode,$corner,$point,$group,setup) $setup
      set reference($mode,$corner,$point,$group,hold)  $hold
    } elseif {[regexp {^INSERTION (\S+) (core|ring)((?: \S+){4})$} $line -> point role values]} {
      set insertion($mode,$corner,$point,$role) [string trim $values]
    } elseif {[regexp {^REFERENCE (\S+) (\S+) (\S+) (\S+)$} $line -> point clock mean pin]} {
      set mean_arrival($mode,$corner,$point,$clock) $mean
    } elseif {[regexp {^OFFSET (\S+) (\S+) (\S+)$} $line -> point clock offset]} {
      set reference_offset($mode,$corner,$clock) $offset
    } elseif {[regexp {^PERIOD (\S+) (\S+) (\S+)$} $line -> point pin period]} {
      set block_period($mode,$corner,$pin) $period
    } elseif {[regexp {^RECOVERY (\S+) (\S*)$} $line -> point slack]} {
      if {$slack eq ""} {
        lappend failures "$label block: no path from the reset pins"
      } else {
        set recovery($mode,$corner) [expr {$slack}]
      }
    } elseif {[regexp {^PROBLEM (.*)$} $line -> message]} {
      lappend failures "$label block: $message"
    } elseif {[regexp {^(SLACK|INSERTION|REFERENCE|OFFSET|PERIOD|RECOVERY) } $line]} {
      lappend failures "$label block: unread line '$line'"
    }
  }

  # Sign-off's own tables: the same reference registers, and no port path
  # that reads better flat than sign-off recorded it
  if {$compare} {
    set point [lindex [dict keys $points] 0]
    set recorded $records($mode,$corner)
    if {[dict size $recorded]} {
      set allowed 0.5
      foreach clock {clk_core clk_ring} {
        if {![info exists reference_offset($mode,$corner,$clock)]} {
          lappend failures "$label: no arrival of sign-off's reference register of $clock from the block side"
        } else {
          set allowed [expr {max($allowed, 0.5 + $reference_offset($mode,$corner,$clock))}]
        }
      }
      foreach clock {clk_core clk_ring} {
        if {![info exists mean_arrival($mode,$corner,$point,$clock)]} {
          lappend failures "$label: no reference arrival of $clock from the block side"
        } elseif {![dict exists $recorded reference,$clock]} {
          lappend failures "$label: sign-off records no reference register of $clock"
        } elseif {abs($mean_arrival($mode,$corner,$point,$clock) - [dict get $recorded reference,$clock]) > 0.5} {
          lappend failures [format "%s: %s reaches the reference register at %.1f ps, %.1f ps in sign-off's record" \
            $label $clock $mean_arrival($mode,$corner,$point,$clock) [dict get $recorded reference,$clock]]
        }
      }
      foreach {group spec} $groups {
        foreach check {setup hold} {
          set key $mode,$corner,$point,$group,$check
          if {[info exists reference($key)] && $reference($key) ne ""
              && [dict exists $recorded $group,$check]
              && $reference($key) > [dict get $recorded $group,$check] + $allowed} {
            lappend failures [format "%s %s %s: flat timing %.1f ps, above sign-off's record of %.1f ps by more than %.1f ps" \
              $label $group $check $reference($key) [dict get $recorded $group,$check] $allowed]
          }
        }
      }
    }
  }

  foreach point [dict keys $points] {
    if {![info exists insertion($mode,$corner,$point,core)] || ![info exists insertion($mode,$corner,$point,ring)]} {
      lappend failures "$label $point: no reference arrival from the block side"
      continue
    }
    lappend jobs [list $mode,$corner,$point model $mode $corner \
      [file join [setting CHECK_DIR .] model_${mode}_${corner}_$point.log] \
      [list CHECK_POINT $point INSERTION_CORE $insertion($mode,$corner,$point,core) \
            INSERTION_RING $insertion($mode,$corner,$point,ring)]]
  }
}

# The model in the trial top, every mode, corner and point
set model_logs [run_batches $jobs]
set rows {}
set clock_rows {}
set recovery_rows {}
foreach job $jobs {
  lassign [split [lindex $job 0] ,] mode corner point
  set label "$mode $corner"
  array unset measured
  foreach line [dict get $model_logs $mode,$corner,$point] {
    if {[regexp {^SLACK (\S+) (\S+) (\S*) (\S*)$} $line -> - group setup hold]} {
      set measured($group,setup) $setup
      set measured($group,hold)  $hold
    } elseif {[regexp {^ARCS (\S+) (setup|hold|output) (\d+) (\S+)$} $line -> group kind count first]} {
      set arc [dict get {setup "setup arc" hold "hold arc" output "clock-to-output arc"} $kind]
      set ports [expr {$kind eq "output" ? "outputs" : "inputs"}]
      lappend failures "$label $group: no $arc at $count $ports, first $first"
    } elseif {[regexp {^UNTIMED (\S+) (\d+)$} $line -> port count]} {
      set untimed_seen($mode,$corner,$port) 1
      if {$count} {
        lappend failures "$label: $count arcs at $port, which a functional model leaves untimed"
      }
    } elseif {[regexp {^CHECKLESS (\S+) (\d+)$} $line -> pin count]} {
      set checkless_seen($mode,$corner) 1
      if {$count} {
        lappend failures "$label: $count pulse width or period arcs at $pin, which clocks only its handshake in $mode"
      }
    } elseif {[regexp {^PERIOD (\S+) (\S+) (\S+)$} $line -> - pin period]} {
      set model_period($mode,$corner,$pin) $period
    } elseif {[regexp {^WIDTH (\S+) (\S+) (\S+)$} $line -> - pin slack]} {
      set model_width($mode,$corner,$pin) $slack
    } elseif {[regexp {^PROBLEM (.*)$} $line -> message]} {
      lappend failures "$label $point model: $message"
    } elseif {[regexp {^(SLACK|ARCS|UNTIMED|CHECKLESS|PERIOD|WIDTH) } $line]} {
      lappend failures "$label $point model: unread line '$line'"
    }
  }

  # Ports left untimed, minimum period and pulse width, judged once
  if {$point eq [lindex [dict keys $points] 0]} {
    foreach port $untimed {
      if {![info exists untimed_seen($mode,$corner,$port)]} {
        lappend failures "$label: no count of the arcs at $port"
      }
    }
    if {![info exists checkless_seen($mode,$corner)]} {
      lappend failures "$label: no count of the clock checks at [checkless_pin $mode]"
    }
    foreach pin [compared_pins $mode] {
      set row [list $mode $corner $pin]
      if {![info exists model_period($mode,$corner,$pin)] || ![info exists block_period($mode,$corner,$pin)]} {
        lappend failures "$label: no minimum period of $pin from the [expr {[info exists model_period($mode,$corner,$pin)] ? "block" : "model"}] side"
        lappend row - - -
      } else {
        set gap [expr {$model_period($mode,$corner,$pin) - $block_period($mode,$corner,$pin)}]
        if {abs($gap) > $tolerance} {
          lappend failures [format "%s %s: minimum period %.1f ps in the model, %.1f ps in the block" \
            $label $pin $model_period($mode,$corner,$pin) $block_period($mode,$corner,$pin)]
        }
        lappend row [format %.1f $model_period($mode,$corner,$pin)] [format %.1f $block_period($mode,$corner,$pin)] [format %+.1f $gap]
      }

      # Sign-off's records give the pulse width at the registers. A model
      # that reads wider than they do fails, and a narrower one is shown.
      if {![info exists model_width($mode,$corner,$pin)]} {
        lappend failures "$label: no pulse width check at $pin in the model"
        lappend row - - -
      } elseif {!$compare} {
        lappend row [format %.1f $model_width($mode,$corner,$pin)] - -
      } elseif {![dict exists $records($mode,$corner) width,$pin]} {
        lappend failures "$label: sign-off records no pulse width at the registers of $pin"
        lappend row [format %.1f $model_width($mode,$corner,$pin)] - -
      } else {
        set flat [dict get $records($mode,$corner) width,$pin]
        set gap [expr {$model_width($mode,$corner,$pin) - $flat}]
        if {$gap > $tolerance} {
          lappend failures [format "%s %s: pulse width slack %.1f ps in the model, %.1f ps in sign-off's records" \
            $label $pin $model_width($mode,$corner,$pin) $flat]
        }
        lappend row [format %.1f $model_width($mode,$corner,$pin)] [format %.1f $flat] [format %+.1f $gap]
      }
      lappend clock_rows $row
    }
    if {[info exists recovery($mode,$corner)]} {
      lappend recovery_rows [list $mode $corner [format %.1f $recovery($mode,$corner)]]
    }
  }

  foreach {group spec} $groups {
    set row [list $mode $corner $point $group]
    foreach check {setup hold} {
      set key $mode,$corner,$point,$group,$check
      set model_slack [expr {[info exists measured($group,$check)] ? $measured($group,$check) : ""}]
      set block_slack [expr {[info exists reference($key)] ? $reference($key) : ""}]
      foreach figure [list $model_slack $block_slack] name {model block} {
        if {$figure eq ""} {
          lappend failures "$label $point $group $check: no figure from the $name side"
        }
      }
      if {$model_slack eq "" || $block_slack eq ""} {
        lappend row - - -
        continue
      }
      set gap [expr {$model_slack - $block_slack}]
      if {abs($gap) > $tolerance} {
        lappend failures [format "%s %s %s %s: model %.1f ps, block %.1f ps, %.1f ps apart" \
          $label $point $group $check $model_slack $block_slack [expr {abs($gap)}]]
      }
      lappend row [format %.1f $model_slack] [format %.1f $block_slack] [format %+.1f $gap]
    }
    lappend rows $row
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set format "%-7s %-6s %-13s %-8s %11s %9s %6s %11s %9s %6s"
puts [format $format Mode Corner Point Group "Setup model" block Gap "Hold model" block Gap]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
puts "Clock pins: minimum period and the slack of the narrower pulse (ps)"
set format "%-7s %-6s %-9s %12s %9s %6s %12s %9s %6s"
puts [format $format Mode Corner Pin "Period model" block Gap "Width model" sign-off Gap]
foreach row $clock_rows {
  puts [format $format {*}$row]
}
puts ""
puts "Reset pins: no arcs in the models; worst recovery slack in flat timing, within the 1 ns maximum delay"
foreach row $recovery_rows {
  puts [format "%-7s %-6s %9s ps" {*}$row]
}
puts ""
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] || ![llength $rows]} {
  exit 1
}
puts [format "PASS  timing models: %d models at %d operating points, setup and hold of %d port groups and the minimum period of the source clock and clk_ring within %.1f ps of the block, pulse widths no wider than sign-off's, no arcs at %s" \
  [expr {[llength $combinations] / 2}] [dict size $points] [expr {[llength $groups] / 2}] $tolerance [join $untimed ", "]]
