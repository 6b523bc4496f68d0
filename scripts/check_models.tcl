#==============================================================================
# check_models.tcl  Hand-off timing models against sign-off port slack
#==============================================================================

# The timer holds one design and one set of constraints, so this script
# starts it again for each side of each mode and corner, and reads back the
# figures that those sessions print as tagged lines.

set script    [file normalize [info script]]
set tolerance 5.0

# ring_rst_n is bounded by a maximum delay rather than a budget, so the ring
# group leaves it out
set groups {
  ingress {core {s_axis_*}}
  egress  {core {m_axis_*}}
  refill  {core {refill_*}}
  ring    {ring {ring_in_* ring_out_* ring_node_id*}}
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
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sign-off times with its own copies of some kit libraries (clock gates
# without their when conditions), so those are read in their place.
proc read_kit_libraries {corner} {
  set files [glob -nocomplain [string map [list "{CORNER}" $corner] [setting KIT_LIBERTY]]]
  if {![llength $files]} {
    error "no kit library matches [setting KIT_LIBERTY] at $corner"
  }
  foreach file [concat $files [setting MACRO_LIBERTY]] {
    set copy [file join [setting SIGNOFF_REPORT] liberty [string trimleft [file normalize $file] /]]
    if {[file exists $copy]} {
      set file $copy
    }
    read_liberty $file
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
# Sign-off side
#------------------------------------------------------------------------------

# Sign-off records the worst path of each endpoint only, which hides the port
# paths into a register that an inner path sets. The block is therefore timed
# flat here, from sign-off's netlist and parasitics with the constraints that
# sign-off reads.
proc signoff_side {mode corner} {
  set run [setting SIGNOFF_REPORT]
  set letters [kit_corner $corner]
  read_kit_libraries $letters
  read_verilog [file join $run layout final.v]
  link_design [setting DESIGN upe]
  read_spef [file join $run parasitics $letters.spef]
  set ::clock_tree_built 1
  read_sdc [file join [setting CONSTRAINTS constraints] upe_$mode.sdc]

  foreach {group spec} $::groups {
    lassign $spec role patterns
    puts "SLACK $group [group_slack $patterns]"
  }

  # The model top counts each budget from the clock at the block's pin, so the
  # reference register's arrival is taken less that at the clock port's loads.
  # Sign-off launches inputs from that register late in setup and early in
  # hold, with a reconvergence credit for clk_core back to the mux output that
  # generates it, and captures outputs there late in setup and early in hold.
  set master [dict get {func_a clk_a func_b clk_b} $mode]
  foreach {role clock port origin} [list \
      core clk_core $master   [get_property [get_clocks clk_core] sources] \
      ring clk_ring clk_ring  {}] {
    set reference [lindex [at_mean_arrival $clock] end]
    lassign [clock_arrival $reference $clock] reference_early reference_late
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    lassign [clock_arrival [lindex $loads 0] $port] port_early port_late
    set credit 0.0
    if {$origin ne ""} {
      lassign [clock_arrival $origin $clock] origin_early origin_late
      set credit [expr {$origin_late - $origin_early}]
    }
    puts [format "INSERTION %s %.3f %.3f %.3f %.3f" $role \
      [expr {$reference_late - $port_early - $credit}] \
      [expr {$reference_early - $port_late + $credit}] \
      [expr {$reference_late - $port_late}] \
      [expr {$reference_early - $port_early}]]
    puts [format "REFERENCE %s %.3f %s" $clock [expr {($reference_early + $reference_late) / 2}] \
      [get_full_name $reference]]
  }
}

#------------------------------------------------------------------------------
# Model side
#------------------------------------------------------------------------------

proc model_side {mode corner} {
  set model [model_file [setting MODEL_LIBERTY] $mode $corner]
  set design [setting DESIGN upe]
  read_kit_libraries [kit_corner $corner]
  read_liberty $model
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    puts "PROBLEM no cell $design in $model"
    return
  }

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
      if {[llength $missing($kind)]} {
        puts "ARCS $group $kind [llength $missing($kind)] [lindex [lsort -dictionary $missing($kind)] 0]"
      }
    }
  }

  # Trial top with the budgets
  read_verilog [setting MODEL_TOP_NETLIST]
  link_design [setting MODEL_TOP upe_model_top]
  set ::upe_mode $mode
  foreach role {core ring} {
    lassign [setting INSERTION_[string toupper $role]] \
      ::insertion($role,input,max) ::insertion($role,input,min) \
      ::insertion($role,output,max) ::insertion($role,output,min)
  }
  read_sdc [setting MODEL_TOP_SDC]
  foreach {group spec} $::groups {
    lassign $spec role patterns
    puts "SLACK $group [group_slack $patterns]"
  }
}

#------------------------------------------------------------------------------
# One side in its own session
#------------------------------------------------------------------------------

if {[info exists env(CHECK_SIDE)]} {
  if {[catch {$env(CHECK_SIDE)_side $env(CHECK_MODE) $env(CHECK_CORNER)} message]} {
    puts "PROBLEM $message"
  }
  exit 0
}

proc run_side {side mode corner {extra {}}} {
  set ::env(CHECK_SIDE)   $side
  set ::env(CHECK_MODE)   $mode
  set ::env(CHECK_CORNER) $corner
  foreach {name value} $extra {
    set ::env($name) $value
  }
  set log [file join [setting CHECK_DIR .] ${side}_${mode}_$corner.log]
  set status [catch {exec [info nameofexecutable] -no_splash -exit -no_init -threads [setting THREADS 4] \
    $::script >& $log}]
  unset ::env(CHECK_SIDE)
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
      }
    }
  }
  close $file
  return $records
}

#------------------------------------------------------------------------------
# Modes and corners
#------------------------------------------------------------------------------

set failures {}
set rows {}
set models 0
foreach mode [setting MODEL_MODES "func_a func_b"] {
  foreach corner [setting MODEL_CORNERS "ss ff"] {
    set label "$mode $corner"
    set model [model_file [setting MODEL_LIBERTY] $mode $corner]
    if {[catch {kit_corner $corner} message]} {
      lappend failures "$label: $message"
      continue
    }
    set table [file join [setting SIGNOFF_REPORT] timing $mode [kit_corner $corner] sta.tsv]
    set missing ""
    foreach {what file} [list model $model LEF [setting MODEL_LEF] "sign-off table" $table] {
      if {![file exists $file] && $missing eq ""} {
        set missing "$label: no $what at $file"
      }
    }
    if {$missing ne ""} {
      lappend failures $missing
      continue
    }
    incr models

    # Sign-off's figures
    if {[catch {signoff_records $mode $corner} records]} {
      lappend failures "$label: $records"
      continue
    }
    array unset reference
    array unset insertion
    foreach line [run_side signoff $mode $corner] {
      if {[regexp {^SLACK (\S+) (\S*) (\S*)$} $line -> group setup hold]} {
        set reference($group,setup) $setup
        set reference($group,hold)  $hold
      } elseif {[regexp {^INSERTION (core|ring)( \S+){4}$} $line -> role]} {
        set insertion($role) [lrange $line 2 end]
      } elseif {[regexp {^REFERENCE (\S+) (\S+) (\S+)$} $line -> clock mean pin]} {
        if {![dict exists $records reference,$clock]} {
          lappend failures "$label: sign-off records no reference register of $clock"
        } elseif {abs($mean - [dict get $records reference,$clock]) > 0.5} {
          lappend failures [format "%s: %s reaches the reference register at %.1f ps, %.1f ps in sign-off's record" \
            $label $clock $mean [dict get $records reference,$clock]]
        }
      } elseif {[regexp {^PROBLEM (.*)$} $line -> message]} {
        lappend failures "$label sign-off side: $message"
      } elseif {[regexp {^(SLACK|INSERTION|REFERENCE) } $line]} {
        lappend failures "$label sign-off side: unread line '$line'"
      }
    }
    if {![info exists insertion(core)] || ![info exists insertion(ring)]} {
      lappend failures "$label: no reference insertion from the sign-off side"
      continue
    }

    # The flat timing sees every port path, so it never reads better than a
    # path that sign-off recorded
    foreach {group spec} $groups {
      foreach check {setup hold} {
        if {[info exists reference($group,$check)] && $reference($group,$check) ne ""
            && [dict exists $records $group,$check]
            && $reference($group,$check) > [dict get $records $group,$check] + 0.5} {
          lappend failures [format "%s %s %s: flat timing %.1f ps, above sign-off's record of %.1f ps" \
            $label $group $check $reference($group,$check) [dict get $records $group,$check]]
        }
      }
    }

    # The model at the top
    array unset measured
    foreach line [run_side model $mode $corner \
        [list INSERTION_CORE $insertion(core) INSERTION_RING $insertion(ring)]] {
      if {[regexp {^SLACK (\S+) (\S*) (\S*)$} $line -> group setup hold]} {
        set measured($group,setup) $setup
        set measured($group,hold)  $hold
      } elseif {[regexp {^ARCS (\S+) (setup|hold|output) (\d+) (\S+)$} $line -> group kind count first]} {
        set arc [dict get {setup "setup arc" hold "hold arc" output "clock-to-output arc"} $kind]
        set ports [expr {$kind eq "output" ? "outputs" : "inputs"}]
        lappend failures "$label $group: no $arc at $count $ports, first $first"
      } elseif {[regexp {^PROBLEM (.*)$} $line -> message]} {
        lappend failures "$label model: $message"
      } elseif {[regexp {^(SLACK|ARCS) } $line]} {
        lappend failures "$label model: unread line '$line'"
      }
    }

    # Comparison
    foreach {group spec} $groups {
      set row [list $mode $corner $group]
      foreach check {setup hold} {
        foreach side {measured reference} name {model sign-off} {
          if {![info exists ${side}($group,$check)] || [set ${side}($group,$check)] eq ""} {
            set ${side}($group,$check) ""
            lappend failures "$label $group $check: no figure from the $name side"
          }
        }
        set model_slack $measured($group,$check)
        set signoff_slack $reference($group,$check)
        if {$model_slack eq "" || $signoff_slack eq ""} {
          lappend row - - -
          continue
        }
        set gap [expr {$model_slack - $signoff_slack}]
        if {abs($gap) > $tolerance} {
          lappend failures [format "%s %s %s: model %.1f ps, sign-off %.1f ps, %.1f ps apart" \
            $label $group $check $model_slack $signoff_slack [expr {abs($gap)}]]
        }
        lappend row [format %.1f $model_slack] [format %.1f $signoff_slack] [format %+.1f $gap]
      }
      lappend rows $row
    }
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set format "%-7s %-6s %-8s %11s %9s %6s %11s %9s %6s"
puts [format $format Mode Corner Group "Setup model" sign-off Gap "Hold model" sign-off Gap]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] || !$models} {
  exit 1
}
puts [format "PASS  timing models: %d models, setup and hold of %d port groups within %.1f ps of sign-off" \
  $models [expr {[llength $groups] / 2}] $tolerance]
