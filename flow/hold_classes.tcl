#==============================================================================
# hold_classes.tcl  Hold endpoints of a stage by kind of path
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# HOLD_CORNERS is "fast" for the fast corner alone, or "slow fast" for the
# two-corner session of the flow's repair.
set corners $::env(HOLD_CORNERS)
if {[llength $corners] == 1} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
  set corner_args {}
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  set corner_args {-corner fast}
}
read_db $::env(HOLD_DATABASE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# HOLD_AIM, where given, holds the options of set_signoff_aim
if {[info exists ::env(HOLD_AIM)]} {
  set_signoff_aim {*}$::env(HOLD_AIM)
}

#------------------------------------------------------------------------------
# Clock branch of a register
#------------------------------------------------------------------------------

# The leaf net drives the clock pin. The branch is the first clock gate or
# the mux found walking back through buffers and inverters.
set block [ord::get_db_block]

proc clock_branch {net} {
  global branch_of
  if {[info exists branch_of($net)]} {
    return $branch_of($net)
  }
  set start $net
  set branch ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set branch [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set branch [$driver getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set branch_of($start) $branch
  return $branch
}

proc clock_net {pin_name} {
  global block
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

set classes {scan_same_leaf scan_other_leaf scan_other_branch functional port_ingress port_egress
             port_refill port_ring port_scan port_other}
foreach class $classes {
  set count($class) 0
  set worst($class) 0.0
  set skew_sum($class) 0.0
  set skew_max($class) -1e9
}

set detail [open [file rootname $::env(HOLD_REPORT)].endpoints w]
set ends [find_timing_paths -path_delay min {*}$corner_args -group_path_count 200000 \
            -endpoint_path_count 1 -slack_max 0.0]
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [$path_end startpoint]
  set end   [$path_end endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set points [$path_end points]
  set launch [expr {[[lindex $points 0] arrival] * 1e12}]
  set skew [expr {[$path_end target_clk_arrival] * 1e12 - $launch}]

  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set port_name [expr {[$start is_top_level_port] ? $start_name : $end_name}]
    switch -glob $port_name {
      s_axis_*  { set class port_ingress }
      m_axis_*  { set class port_egress }
      refill_*  { set class port_refill }
      ring_*    { set class port_ring }
      scan_*    { set class port_scan }
      default   { set class port_other }
    }
    set skew 0.0
  } elseif {[string match */SI $end_name]} {
    set launch_net  [clock_net $start_name]
    set capture_net [clock_net $end_name]
    if {$launch_net ne "" && $launch_net eq $capture_net} {
      set class scan_same_leaf
    } elseif {$launch_net ne "" && $capture_net ne "" && \
              [clock_branch $launch_net] eq [clock_branch $capture_net]} {
      set class scan_other_leaf
    } else {
      set class scan_other_branch
    }
  } else {
    set class functional
  }
  incr count($class)
  puts $detail [format "%-18s %8.1f %8.1f %s %s" $class $slack $skew $start_name $end_name]
  set worst($class) [expr {min($worst($class), $slack)}]
  set skew_sum($class) [expr {$skew_sum($class) + $skew}]
  set skew_max($class) [expr {max($skew_max($class), $skew)}]
}

close $detail

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report [open $::env(HOLD_REPORT) w]
puts $report "Database  [file tail $::env(HOLD_DATABASE)]"
puts $report "Corners   $corners, hold read at fast[expr {[info exists ::env(HOLD_AIM)] ? ", aimed at sign-off ($::env(HOLD_AIM))" : ""}]"
puts $report ""
puts $report [format "%-18s %9s %12s %14s %14s" class endpoints "worst (ps)" "mean skew (ps)" "max skew (ps)"]
set total 0
foreach class $classes {
  set mean [expr {$count($class) ? $skew_sum($class) / $count($class) : 0.0}]
  set top  [expr {$count($class) ? $skew_max($class) : 0.0}]
  puts $report [format "%-18s %9d %12.1f %14.1f %14.1f" $class $count($class) $worst($class) $mean $top]
  incr total $count($class)
}
puts $report [format "%-18s %9d" total $total]
close $report
puts [exec cat $::env(HOLD_REPORT)]
