# ==============================================================================
# upe_func_a.sdc: mode function A, clk_core from clk_a at 1.0 GHz
# ==============================================================================

set upe_mode func_a
set sdc_dir  [file dirname [file normalize [info script]]]

source [file join $sdc_dir upe_clocks.tcl]
source [file join $sdc_dir upe_derates.sdc]
source [file join $sdc_dir upe_ports.sdc]
source [file join $sdc_dir upe_crossings.sdc]
