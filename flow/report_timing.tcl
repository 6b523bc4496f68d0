#==============================================================================
# report_timing.tcl  Setup or hold timing of a saved stage
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner is loaded, as at sign-off, so that a generated clock takes no
# latency from the other. Derates and uncertainty come from the constraints.
# Setup is read at the slow corner and hold at the fast one.
set corner [expr {[env_var_exists_and_non_empty TIMING_CORNER] ? $::env(TIMING_CORNER) : "slow"}]
set check  [expr {$corner eq "fast" ? "min" : "max"}]
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(TIMING_DATABASE)

source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires are timed from a SPEF, as at sign-off.
set spef [file rootname $::env(TIMING_REPORT)].spef
set parasitics [expr {[env_var_exists_and_non_empty TIMING_PARASITICS] ? $::env(TIMING_PARASITICS) : "placement"}]
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}

# The constraints are read once the wires are known, because the port budgets
# count from the register whose clock arrives nearest the mean, and behind a
# tree that depends on the wires.
if {[env_var_equals TIMING_CLOCK_TREE 1]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set cells  0
set slvt   0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set wns [sta::worst_slack_cmd $check]
set tns [sta::total_negative_slack_cmd $check]
set kind [expr {$check eq "max" ? "Setup" : "Hold "}]

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file "Stage        [file rootname [file tail $::env(TIMING_DATABASE)]]"
puts $file "Corner       $corner, $parasitics parasitics"
puts $file [format "$kind WNS    %.1f ps" [expr {min(0.0, $wns) * 1e12}]]
puts $file [format "$kind TNS    %.1f ps" [expr {$tns * 1e12}]]
puts $file [format "Worst slack  %.1f ps" [expr {$wns * 1e12}]]
puts $file [format "Cells        %d (%.1f um2, no taps or fill), macros %.1f um2" $cells $cell_area $macro_area]
puts $file [format "SLVT         %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $file [format "Core         %.3f x %.3f um" $core_width $core_height]
puts $file [format "Utilization  %.1f %%" $utilization]
puts $file ""
close $file

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------

report_checks -path_delay $check -group_path_count 20 -format end >> $report
report_checks -path_delay $check -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report

puts [exec head -10 $report]
