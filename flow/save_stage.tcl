#==============================================================================
# save_stage.tcl  DEF and netlist of a saved stage
#==============================================================================

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Taps carry no logic and no timing view, so the netlist leaves them out.
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_NETLIST)
