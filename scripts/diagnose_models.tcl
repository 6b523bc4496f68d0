#==============================================================================
# diagnose_models.tcl  Port paths of the block beside the router's model
#==============================================================================

# One port of each group and check is timed three times at each corner: the
# block flat with sign-off's derates, the block without them, and the
# router's model in the trial top. Each path is split into its launch
# arrival, data delay, capture clock, library check and reconvergence credit.

set models_procs_only 1
source [file join [file dirname [file normalize [info script]]] check_models.tcl]
set script [file normalize [info script]]

set cases {
  ingress setup s_axis_tuser[18]
  ingress hold  s_axis_tdata[2]
  egress  setup m_axis_tvalid
  egress  hold  m_axis_tdata[677]
  refill  setup refill_slot[11]
  refill  hold  refill_op
  ring    setup ring_out_data[6]
  ring    hold  ring_node_id[1]
}

proc ps {value} {
  if {![string is double -strict $value]} {
    error "no time in '$value'"
  }
  format %.2f [expr {$value * 1e12}]
}

# Components of the worst path through a port, in ps. The path end is read
# out ahead of the JSON report, which starts a new search.
proc path_line {group check port {other ""}} {
  set options [list -path_delay [dict get {setup max hold min} $check]]
  set pin [get_ports $port]
  set from [expr {[get_property $pin direction] eq "input"}]
  lappend options [expr {$from ? "-from" : "-to"}] $pin
  if {$other ne ""} {
    lappend options [expr {$from ? "-to" : "-through"}] [get_pins $other]
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    error "no $check path through $port"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  set data [expr {[ps [$path data_arrival_time]] - $launch}]
  set figures [list [format %.2f $launch] [format %.2f $data] [ps [$path target_clk_delay]] \
                 [ps [$path margin]]]
  set slack [ps [$path slack]]
  sta::redirect_string_begin
  report_checks {*}$options -format json
  set json [sta::redirect_string_end]
  set credit 0.0
  regexp {"crpr": ([-0-9.e+]+)} $json -> credit
  puts "PATH $group $check $port $start $end [join $figures] [ps $credit] $slack"
}

#------------------------------------------------------------------------------
# Sides
#------------------------------------------------------------------------------

proc block_derates_side {mode corner} {
  diagnose_block $mode $corner 1
}

proc block_bare_side {mode corner} {
  diagnose_block $mode $corner 0
}

proc diagnose_block {mode corner derated} {
  read_kit_libraries [kit_corner $corner]
  read_verilog [setting MODEL_NETLIST]
  link_design [setting DESIGN]
  read_spef [setting MODEL_SPEF]
  set ::clock_tree_built 1
  read_sdc [file join [setting CONSTRAINTS constraints] upe_$mode.sdc]
  if {!$derated} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate -early 1.0 $kind
      set_timing_derate -late  1.0 $kind
    }
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
  }
  read_spef [setting MODEL_SPEF]

  set ends [setting DIAGNOSIS_ENDS none]
  foreach {group check port} $::cases {
    set other ""
    if {$ends ne "none"} {
      set other [dict get $ends $port,$check]
    }
    path_line $group $check $port $other
  }

  foreach {role clock origin} [list \
      core clk_core [get_property [get_clocks clk_core] sources] \
      ring clk_ring {}] {
    set reference [lindex [at_mean_arrival $clock] end]
    lassign [clock_arrival $reference $clock] early late
    set credit 0.0
    if {$origin ne ""} {
      lassign [clock_arrival $origin $clock] origin_early origin_late
      set credit [expr {$origin_late - $origin_early}]
    }
    puts [format "INSERTION %s %.3f %.3f %.3f %.3f" $role \
      [expr {$late - $credit}] [expr {$early + $credit}] $late $early]
  }
}

proc model_side {mode corner} {
  read_kit_libraries [kit_corner $corner]
  read_liberty [model_file [setting RAW_MODEL] $mode $corner]
  read_verilog [setting MODEL_TOP_NETLIST]
  link_design [setting MODEL_TOP upe_model_top]
  set ::upe_mode $mode
  foreach role {core ring} {
    lassign [setting INSERTION_[string toupper $role]] \
      ::insertion($role,input,max) ::insertion($role,input,min) \
      ::insertion($role,output,max) ::insertion($role,output,min)
  }
  read_sdc [setting MODEL_TOP_SDC]
  foreach {group check port} $::cases {
    path_line $group $check $port
  }
}

if {[info exists env(CHECK_SIDE)]} {
  if {[catch {$env(CHECK_SIDE)_side $env(CHECK_MODE) $env(CHECK_CORNER)} message]} {
    puts "PROBLEM $message"
  }
  exit 0
}

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

set mode [setting DIAGNOSIS_MODE func_a]
set failures {}
set directory [setting CHECK_DIR .]

proc read_paths {lines label} {
  set paths {}
  foreach line $lines {
    if {[regexp {^PATH (\S+) (\S+) (\S+) (\S+) (\S+)((?: \S+){6})$} $line -> group check port start end figures]} {
      dict set paths $port,$check [list $start $end {*}$figures]
    } elseif {[regexp {^PROBLEM (.*)$} $line -> message]} {
      lappend ::failures "$label: $message"
    }
  }
  if {[dict size $paths] != [llength $::cases] / 3} {
    lappend ::failures "$label: [dict size $paths] paths of [expr {[llength $::cases] / 3}]"
  }
  return $paths
}

set corners [setting MODEL_CORNERS "ss ff"]
set jobs {}
foreach corner $corners {
  lappend jobs [list $corner block_derates $mode $corner [file join $directory derates_$corner.log] {}]
}
set derated_logs [run_batches $jobs]

set jobs {}
foreach corner $corners {
  set lines [dict get $derated_logs $corner]
  set derated($corner) [read_paths $lines "$corner with derates"]
  set ends {}
  dict for {key path} $derated($corner) {
    lassign $path start end
    dict set ends $key [expr {[string first / $start] >= 0 ? $start : $end}]
  }
  set extra [list DIAGNOSIS_ENDS $ends]
  foreach line $lines {
    if {[regexp {^INSERTION (core|ring) (.*)$} $line -> role values]} {
      lappend extra INSERTION_[string toupper $role] $values
    }
  }
  lappend jobs [list $corner,bare block_bare $mode $corner [file join $directory bare_$corner.log] $extra]
  lappend jobs [list $corner,model model $mode $corner [file join $directory model_$corner.log] $extra]
}
set logs [run_batches $jobs]

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set format "%-22s %8s %8s %8s %8s %7s %8s"
foreach corner $corners {
  set bare [read_paths [dict get $logs $corner,bare] "$corner without derates"]
  set model [read_paths [dict get $logs $corner,model] "$corner model"]
  foreach {group check port} $cases {
    set key $port,$check
    if {![dict exists $derated($corner) $key] || ![dict exists $bare $key] || ![dict exists $model $key]} {
      continue
    }
    lassign [dict get $derated($corner) $key] start end
    puts "$mode $corner $group $check, $start to $end"
    puts [format $format "" launch data capture library CRPR slack]
    foreach name {"block, derates" "block, no derates" "model in the top"} \
            path [list [dict get $derated($corner) $key] [dict get $bare $key] [dict get $model $key]] {
      puts [format $format "  $name" {*}[lrange $path 2 end]]
    }

    # What the derates move on the block's path, and 5 % of the late and
    # early parts without them
    lassign [lrange [dict get $derated($corner) $key] 2 end] launch data capture library credit slack
    lassign [lrange [dict get $bare $key] 2 end] launch0 data0 capture0 library0 credit0 slack0
    set model_slack [lindex [dict get $model $key] end]
    # The parts inside the model: data and capture clock of an input, launch
    # clock and data of an output. The rest comes from the reference register.
    set inside [expr {[string first / $start] >= 0 ? abs($launch0) + abs($data0) : abs($data0) + abs($capture0)}]
    puts [format "  derates cost %.1f ps: launch %+.1f, data %+.1f, capture %+.1f, CRPR %+.1f; 5 %% of the parts inside the model %.1f ps" \
      [expr {$slack0 - $slack}] [expr {$launch - $launch0}] [expr {$data - $data0}] \
      [expr {$capture0 - $capture}] [expr {$credit - $credit0}] [expr {0.05 * $inside}]]
    puts [format "  model minus block: %+.1f ps with derates, %+.1f ps without" \
      [expr {$model_slack - $slack}] [expr {$model_slack - $slack0}]]
    puts ""
  }
}
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  exit 1
}
