# ==============================================================================
# upe_flow.sdc: place and route constraints, function A with free scan_en
# ==============================================================================

# Function A, with scan_en left free so that the shift paths get hold repair
# and scan_en gets a buffer tree. The sign-off modes hold it by case analysis.
# After the clock tree is built, the flow sets ::clock_tree_built to 1 and
# sources this file again, which then propagates the clocks and moves the
# port budgets to the mean clock arrival.
set upe_mode     func_a
set scan_en_free 1

# The flow reads a copy of this file from its results folder, where the
# common files are not, so UPE_CONSTRAINTS names their folder there
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir upe_clocks.tcl]]} {
    set sdc_dir $::env(UPE_CONSTRAINTS)
}

source [file join $sdc_dir upe_clocks.tcl]
source [file join $sdc_dir upe_derates.sdc]
source [file join $sdc_dir upe_ports.sdc]
source [file join $sdc_dir upe_crossings.sdc]
