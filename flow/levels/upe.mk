#==============================================================================
# upe.mk  Outline and bumps of the 7-bank block
#==============================================================================

# The outline is frozen with the RTL, at the size that flow/floorplan.tcl
# derived from the frozen netlist by the specification's rule (run
# signoff-01): core 220.914 x 184.140 um, die 223.074 x 186.300 um
# (41,558.7 um2). The hook keeps a given outline as it is.
export DIE_AREA   = 0 0 223.074 186.300
export CORE_AREA  = 1.080 1.080 221.994 185.220

# The VDD bump column lies on the die's vertical centre line.
export BUMP_PHASE = 0
