#==============================================================================
# clock_tree.tcl  clk_core skew and insertion in one mode
#==============================================================================

# Limits of the specification, in ps
set max_skew      80.0
set max_insertion 350.0

set mode   $::env(CLOCK_MODE)
set design $::env(CLOCK_DESIGN)
set root   u_clock_mux.u_select/Y

#------------------------------------------------------------------------------
# Design and constraints
#------------------------------------------------------------------------------

# Only the slow corner is loaded, as the targets are set at SS.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# A routed design is extracted with the platform's rules. A placed one gets
# the placement estimate, and its figures only show that the script runs.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CLOCK_SPEF)
  file delete $::env(DESIGN_NAME).totCap
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

#------------------------------------------------------------------------------
# Sinks
#------------------------------------------------------------------------------

# Register clock pins and SRAM clock pins. A clock gate is a branch of the
# tree, not a sink, so its CLK pin is left out.
set sinks {}
set clock [get_clocks -quiet clk_core]
if {[llength $clock] > 0} {
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend sinks $pin
    }
  }
}
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] > 0 && [llength [get_property $pin clocks]] > 0} {
      lappend sinks $pin
      incr sram_pins
    }
  }
}

#------------------------------------------------------------------------------
# Skew and insertion
#------------------------------------------------------------------------------

set faults {}
set root_pin [get_pins -quiet $root]
set root_arrival ""
if {[llength $root_pin] > 0} {
  set root_arrival [get_property $root_pin arrival_max_rise]
}
if {![string is double -strict $root_arrival]} {
  lappend faults "no clk_core arrival at $root"
  set root_arrival 0.0
}
if {[llength $sinks] == 0} {
  lappend faults "clk_core reaches no register or SRAM clock pin"
}

# Skew and insertion are taken from the late rising arrival of every sink.
set earliest ""
set latest   ""
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1.0e6} {
    incr unclocked
    if {$unclocked <= 10} {
      lappend faults "[get_full_name $pin] has no clk_core arrival"
    }
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}

set skew      ""
set insertion ""
if {$earliest ne ""} {
  set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [expr {[lindex $latest 0] - $root_arrival}]
  if {$skew > $max_skew} {
    lappend faults [format "skew %.1f ps, from %s to %s" $skew [lindex $earliest 1] [lindex $latest 1]]
  }
  if {$insertion > $max_insertion} {
    lappend faults [format "insertion %.1f ps to %s" $insertion [lindex $latest 1]]
  }
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

puts "Mode $mode, slow corner, $parasitics, propagated clocks"
puts [format "FIGURE clock_sinks_%s %d" $mode [llength $sinks]]
puts [format "FIGURE clock_sram_pins_%s %d" $mode $sram_pins]
if {$skew ne ""} {
  puts [format "FIGURE clock_skew_ps_%s %.1f" $mode $skew]
  puts [format "FIGURE clock_insertion_ps_%s %.1f" $mode $insertion]
}
if {!$routed} {
  lappend faults "the design is not routed"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  exit 1
}
puts [format "PASS  clk_core skew %.1f ps, insertion %.1f ps over %d sinks" $skew $insertion [llength $sinks]]
exit 0
