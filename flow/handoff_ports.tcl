#==============================================================================
# handoff_ports.tcl  Port slack of the block or of its model
#==============================================================================

# Every port budget is zero, counted from the clock edge at the clock ports,
# so that the block and its model in the trial top are timed alike. The
# difference between the two is the correction of the model's arcs.
source [file join [file dirname [info script]] handoff_liberty.tcl]

set mode $::env(HANDOFF_MODE)
set master [dict get {func_a clk_a func_b clk_b} $mode]

# Chains 0 to 30 run on clk_core and chain 31 on clk_ring. Their ports carry
# budgets in the functional modes too, where scan_en is held low.
set core_scan {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set groups [list \
  $master  [concat {s_axis_* m_axis_* refill_*} $core_scan] \
  clk_ring {ring_in_* ring_out_* ring_node_id* scan_in[31] scan_out[31]}]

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

# Minimum period of each clock port from the block's own paths. clk_core is
# generated from the mode's source clock, so its paths count at that port.
if {$::env(HANDOFF_SIDE) eq "block"} {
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
    set port [expr {$clock eq "clk_core" ? $master : $clock}]
    if {![dict exists $periods $port] || $period > [dict get $periods $port]} {
      dict set periods $port $period
    }
  }
  set file [open $::env(HANDOFF_PERIODS).new w]
  puts $file "clock\tminimum_period"
  foreach port {clk_a clk_b clk_ring} {
    if {![dict exists $periods $port]} {
      error "report_clock_min_period gives no figure for $port"
    }
    puts $file [format "%s\t%.3f" $port [dict get $periods $port]]
  }
  close $file
  file rename -force $::env(HANDOFF_PERIODS).new $::env(HANDOFF_PERIODS)
  puts [format "Minimum period of the block, %s at the %s corner: %s" $mode $::env(HANDOFF_CORNER) \
    [join [lmap port {clk_a clk_b clk_ring} {format "%s %.1f ps" $port [dict get $periods $port]}] ", "]]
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
