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
