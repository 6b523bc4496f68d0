#==============================================================================
# handoff_ports.tcl  Port slack of the block or of its model
#==============================================================================

# Every port budget is zero, counted from the clock edge at the clock ports,
# so that the block and its model in the trial top are timed alike. The
# difference between the two is the correction of the model's arcs.
source [file join [file dirname [info script]] handoff_liberty.tcl]

set mode $::env(HANDOFF_MODE)
set master [dict get {func_a clk_a func_b clk_b} $mode]
set groups [list $master {s_axis_* m_axis_* refill_*} clk_ring {ring_in_* ring_out_* ring_node_id*}]

# Block as signed off
if {$::env(HANDOFF_SIDE) eq "block"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_spef $::env(HANDOFF_SPEF)

  # The port budgets of the project's constraints name reference registers,
  # which OpenSTA can neither replace nor unset, so the budget file is left
  # out and only its drivers and loads are taken.
  set ::clock_tree_built 1
  set upe_mode $mode
  set sdc_dir $::env(UPE_CONSTRAINTS)
  source [file join $sdc_dir upe_clocks.tcl]
  source [file join $sdc_dir upe_derates.sdc]
  set file [open [file join $sdc_dir upe_ports.sdc]]
  set loads 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      eval [string trim $line]
      incr loads
    }
  }
  close $file
  if {$loads != 2} {
    error "upe_ports.sdc holds $loads driver and load lines, 2 expected"
  }
  source [file join $sdc_dir upe_crossings.sdc]
  if {[info exists ::env(HANDOFF_DERATES)] && $::env(HANDOFF_DERATES) eq "off"} {
    source [file join [file dirname [info script]] no_derates.tcl]
  }

# Model in the trial top
} else {
  read_liberty $::env(HANDOFF_RAW_MODEL)
  read_verilog $::env(MODEL_TOP_NETLIST)
  link_design upe_model_top
  set upe_mode $mode
  set port_frame 1
  source $::env(MODEL_TOP_SDC)
}

# Zero budgets
set ports {}
foreach {clock patterns} $groups {
  set inputs  [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {$::env(HANDOFF_SIDE) eq "block"} {
    set_input_delay  -clock $clock 0.0 $inputs
    set_output_delay -clock $clock 0.0 $outputs
  }
  lappend ports {*}$inputs {*}$outputs
}

# Slack by check and edge of each port, in ps
set file [open $::env(HANDOFF_PORT_SLACK).new w]
puts $file "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
set timed 0
foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
  set row [list $port]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property [get_ports $port] $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend row [format %.3f $slack]
      incr timed
    } else {
      lappend row -
    }
  }
  puts $file [join $row \t]
}
close $file
file rename -force $::env(HANDOFF_PORT_SLACK).new $::env(HANDOFF_PORT_SLACK)
puts [format "Port slack of the %s, %s at the %s corner: %d ports, %d figures" \
  $::env(HANDOFF_SIDE) $mode $::env(HANDOFF_CORNER) [llength $ports] $timed]
