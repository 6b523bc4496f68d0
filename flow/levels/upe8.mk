#==============================================================================
# upe8.mk  Outline and bumps of the 8-bank derivative
#==============================================================================

# The outline is the one that flow/floorplan.tcl derived from the 8-bank
# netlist by the specification's rule (run upe8-synth-01): core
# 231.174 x 192.780 um, die 233.334 x 194.940 um (45,486.1 um2).
export DIE_AREA   = 0 0 233.334 194.940
export CORE_AREA  = 1.080 1.080 232.254 193.860

# The bump pattern and the M7 straps start from the west core edge exactly
# as in upe: the VDD bump column lies 5.13 um west of the die's centre line.
# The straps that bumps feed then pass 16.1 um (VDD) and 2.1 um (VSS) from
# the centres of the west corner SRAMs, as in upe, and 1.6 and 6.4 um from
# the east ones. A VDD and a VSS M7 strap cross every corner SRAM.
export BUMP_PHASE = -5.13
