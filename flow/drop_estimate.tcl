#==============================================================================
# drop_estimate.tcl  Static drop of a placed level before routing
#==============================================================================

# Sign-off's drop needs the routed netlist and its workload, so the outline
# is judged earlier by this estimate. Cells take the timer's power at the
# slow corner with its default activity and wires estimated from placement,
# every SRAM the specification's 4 mW, and each rail is fed at the bump
# points of the level's sign-off configuration.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance. The values are those of the
# kit's extraction rules, as in the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(DROP_SRAM_WATTS) -corner slow
    incr macros
  }
}

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

# One source point on each M9 strap under a bump, 2 um square
proc read_sources {path net} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set points {}
  set inside 0
  foreach line $lines {
    if {$line eq "sources.$net = \["} {
      set inside 1
    } elseif {$inside && $line eq "\]"} {
      break
    } elseif {$inside} {
      if {![regexp {^  \["M9", ([0-9.]+), ([0-9.]+)\],$} $line -> x y]} {
        error "line not read in $path: $line"
      }
      lappend points $x $y
    }
  }
  if {[llength $points] == 0} {
    error "no source points of $net in $path"
  }
  return $points
}

set volts [dict create VDD $::env(DROP_VOLTS) VSS 0.0]
set results {}
foreach net {VDD VSS} {
  set vsrc [file join $::env(DROP_DIR) $net.vsrc]
  set file [open $vsrc w]
  set count 0
  foreach {x y} [read_sources $::env(DROP_SOURCES) $net] {
    puts $file "$x, $y, 2.0, [dict get $volts $net]"
    incr count
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $vsrc \
    -voltage_file [file join $::env(DROP_DIR) $net.voltage.csv]
  puts "Sources: $count points on $net"
}

report_power -corner slow
puts "Macros: $macros at [expr {$::env(DROP_SRAM_WATTS) * 1000}] mW"
