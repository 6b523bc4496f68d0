#==============================================================================
# handoff_timing.tcl  Timing model of one mode at one corner
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner alone is loaded, because with several the fast model would take
# the slow corner's clock-to-output, which hides hold misses at the top.
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set libraries [dict create \
  ss $::env(SLOW_LIB_FILES) \
  tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  ff $::env(FAST_LIB_FILES)]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port drivers are left out, because the top counts its own driver and
# one in the model would be counted into every arc a second time.
set ::clock_tree_built 1
set ::without_port_drivers 1
read_sdc [file join $::env(UPE_CONSTRAINTS) upe_$mode.sdc]
if {[info exists ::env(HANDOFF_DERATES)] && $::env(HANDOFF_DERATES) eq "off"} {
  source [file join [file dirname [info script]] no_derates.tcl]
}

puts [format "Mode %s, %s corner, without port drivers: setup %.1f ps, hold %.1f ps" $mode $corner \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set level $::env(DESIGN_NAME)
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $::env(HANDOFF_MODEL)
