#==============================================================================
# tools.mk  Place-and-route tool for the layout flow
#==============================================================================

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

# laypnr takes OpenROAD's command line and Tcl, so the stock flow runs on it
# unchanged. OpenROAD cannot read its .odb files, so every stage also leaves
# a DEF for the open tools.
PNR_EXE     := $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)

# The router's tree builder spends skew on data paths unless -max_skew bounds
# it. 50 ps leaves 30 ps of the 80 ps target for routing. The slew aim is the
# 60 ps clock pin limit of the typical corner, held at the slow one.
PNR_CTS_ARGS := -max_skew 50 -max_slew 60

PNR_FLOW_SETTINGS := CTS_ARGS="$(PNR_CTS_ARGS)"
