#==============================================================================
# eco.tcl  Repair of the routed database on sign-off's parasitics
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

#------------------------------------------------------------------------------
# Ends that sign-off's timing fails
#------------------------------------------------------------------------------

# The list holds the worst slack of each failing end over the modes and
# corners, as the open timer reads it with sign-off's settings.
set hold_ends [dict create]
set setup_ends 0
set limits 0
set file [open $::env(ECO_ENDS)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    end {
      lassign $fields - mode corner kind slack pin
      if {$kind eq "hold"} {
        if {![dict exists $hold_ends $pin] || $slack < [dict get $hold_ends $pin]} {
          dict set hold_ends $pin $slack
        }
      } else {
        incr setup_ends
      }
    }
    limits {
      incr limits [lindex $fields 4]
    }
  }
}
close $file
puts [format "ECO: %d hold ends, %d setup ends, %d slew or capacitance violations" \
        [dict size $hold_ends] $setup_ends $limits]

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# A hold miss gets one delay cell in front of its pin, sized by the miss.
# The steps are the delays of the cells at the fast corner into a data pin,
# with a few picoseconds in hand. The net that fed the pin loses its wire.
set block [ord::get_db_block]
set index 0
dict for {pin slack} $hold_ends {
  set needed [expr {-$slack + 2.0}]
  if {$needed <= 10.0} {
    set cell HB1xp67_ASAP7_75t_L
  } elseif {$needed <= 16.0} {
    set cell HB2xp67_ASAP7_75t_L
  } elseif {$needed <= 22.0} {
    set cell HB3xp67_ASAP7_75t_L
  } else {
    set cell HB4xp67_ASAP7_75t_L
  }
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr index
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0

# Setup and limits are repaired on the router's own extraction, which
# reroutes what it changes.
if {$limits > 0 || $setup_ends > 0} {
  repair_routed_timing -skip_hold -rounds 2 -extract_args "-ext_model_file $::env(RCX_RULES)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT_ODB)
