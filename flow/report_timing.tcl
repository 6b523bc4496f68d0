#==============================================================================
# report_timing.tcl  Slow-corner timing of a placed stage
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Only the slow corner is loaded, as at sign-off, so that a generated clock
# takes no latency from the fast one. Derates and uncertainty come from the
# constraints themselves.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set cells  0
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
  }
}
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file "Stage        [file rootname [file tail $::env(TIMING_DATABASE)]]"
puts $file "Corner       slow, estimated placement parasitics"
puts $file [format "Setup WNS    %.1f ps" [expr {min(0.0, $wns) * 1e12}]]
puts $file [format "Setup TNS    %.1f ps" [expr {$tns * 1e12}]]
puts $file [format "Cells        %d (%.1f um2, no taps), macros %.1f um2" $cells $cell_area $macro_area]
puts $file [format "Core         %.3f x %.3f um" $core_width $core_height]
puts $file [format "Utilization  %.1f %%" $utilization]
puts $file ""
close $file

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report

puts [exec head -8 $report]
