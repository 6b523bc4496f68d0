# ==============================================================================
# upe_func_b.sdc: mode function B, clk_core from clk_b at 625 MHz
# ==============================================================================

set upe_mode func_b
set sdc_dir  [file dirname [file normalize [info script]]]

source [file join $sdc_dir upe_clocks.tcl]
source [file join $sdc_dir upe_derates.sdc]
source [file join $sdc_dir upe_ports.sdc]
source [file join $sdc_dir upe_crossings.sdc]
