# ==============================================================================
# upe_shift.sdc: mode scan shift, clk_core from clk_scan
# ==============================================================================

set upe_mode shift
set sdc_dir  [file dirname [file normalize [info script]]]

source [file join $sdc_dir upe_clocks.tcl]
source [file join $sdc_dir upe_derates.sdc]
source [file join $sdc_dir upe_ports.sdc]
source [file join $sdc_dir upe_crossings.sdc]
