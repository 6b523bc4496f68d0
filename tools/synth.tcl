# ==============================================================================
# synth.tcl: gatesyn synthesis of a level at the slow corner
# ==============================================================================

# Run from the project root: gatesyn tools/synth.tcl [FILE ...]
# LEVEL names the level (its top module), LEVEL_DESCRIPTION its design
# description and LEVEL_BUILD its build folder. Without files the sources,
# include folders and defines come from the description.

foreach name {LEVEL LEVEL_DESCRIPTION LEVEL_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top        $::env(LEVEL)
set synth_dir  $::env(LEVEL_BUILD)/synth
set sdc_file   constraints/upe_func_a.sdc

file mkdir $synth_dir

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

source tools/synth_inputs.tcl

read_liberty {*}$libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $platform/lef/fakeram_256x64.lef

# Barred cells
#   *xp* drive strengths   the platform bars them to ease routing
#   SDF*                   scan flip-flops are swapped in after the floorplan
#   ICG*                   clock gates come only from the RTL wrappers
#   DFFHQx4, DFFLQx4       no scan twin (SDFH and SDFL have QN only)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ------------------------------------------------------------------------------
# Design settings
# ------------------------------------------------------------------------------

# Registers keep their names and are never joined, so sign-off and the
# equivalence check pair them with the RTL, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# Units stay apart in the netlist names, which gives cell counts by unit
set units {upe_ingress upe_delay_line upe_context_banks upe_bearer_update
           upe_header_build upe_merge upe_ring_node upe_refill}
set_keep_hierarchy -in_place $units

read_rtl -top $top {*}$includes {*}$defines $sources

# The netlist is the same at any thread count, so SYNTH_THREADS may lower it
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so a port
# path gets no credit for the depth of the clock tree
set_layout_estimate -figures {latency 0}

# The mux cells keep their names, which the constraints give, and the
# instantiated clock gates stay even where an enable is constant
set_dont_touch [get_cells u_clock_mux]
set_dont_touch [get_cells *u_icg]

# The revision tie cells stay under their names, loaded or not, so that a
# metal-only change finds both cells of each pair. Only revision B of upe8
# has them, and the pattern matches no cell in upe or upe8.
set revision_ties [get_cells -quiet -hierarchical *u_tie_*]
if {[llength $revision_ties] > 0} {
    set_dont_touch $revision_ties
}
puts "synth.tcl: [llength $revision_ties] revision tie cells kept"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages $synth_dir/stages

write_netlist -flat -paths $synth_dir/$top.v
write_register_record -flat $synth_dir/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results           > $synth_dir/results.txt
report_estimate          > $synth_dir/estimate.txt
report_checks -path_count 20 > $synth_dir/paths.txt
report_cell_usage        > $synth_dir/cells_by_module.txt
report_self_check        > $synth_dir/self_check.txt

# Cells by unit and threshold
set counts [dict create]
set slvt   0
set total  0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "fakeram_256x64"} continue
    set name [get_full_name $cell]
    set unit [expr {[regexp {^(u_[a-z_]+)[./]} $name -> prefix] ? $prefix : "top"}]
    dict incr counts $unit
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set report [open $synth_dir/cells_by_unit.txt w]
puts $report [format "%-20s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-20s %8d" $unit [dict get $counts $unit]]
}
puts $report [format "%-20s %8d" total $total]
puts $report [format "%-20s %8.1f %%" slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
close $report
