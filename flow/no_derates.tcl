#==============================================================================
# no_derates.tcl  Derates of the constraints set back to one
#==============================================================================

# For the diagnosis of the timing models only
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
