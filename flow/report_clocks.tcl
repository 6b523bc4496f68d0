#==============================================================================
# report_clocks.tcl  Insertion and skew of the built clock trees
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires are timed from a SPEF, as at sign-off.
set spef [file rootname $::env(CLOCK_REPORT)].spef
switch $::env(TIMING_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

#------------------------------------------------------------------------------
# Arrivals at the clock pins
#------------------------------------------------------------------------------

# Insertion counts from the root of each tree: the mux output for clk_core and
# the port for the others. Skew is the spread of arrivals over all of a
# clock's register and SRAM clock pins, as sign-off takes it. The generated
# clk_core is the only clock at its pins, so they are not counted under its
# source as well.
set mode [file rootname [file tail $::env(CLOCK_SDC)]]
set roots [list clk_core [get_pins u_clock_mux.u_select/Y] clk_ring [get_ports clk_ring] \
             clk_a [get_ports clk_a] clk_b [get_ports clk_b]]

set file [open $::env(CLOCK_REPORT) a]
foreach {clock root} $roots {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set start [get_property $root arrival_max_rise]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lmap each [get_property $pin clocks] {get_name $each}] ne [list $clock]} {
      continue
    }
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts $file [format "%-10s %-8s %6d pins  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
                $mode $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
                [expr {$sum / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $file
puts [exec cat $::env(CLOCK_REPORT)]
