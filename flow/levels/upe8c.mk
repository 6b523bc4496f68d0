#==============================================================================
# upe8c.mk  Outline, bumps and spare cells of revision C of upe8
#==============================================================================

# Revision C is a drop-in for upe8: the outline and the bump phase are
# upe8's (levels/upe8.mk), so pins, macros, straps and bumps land where
# they do in upe8.
include $(FLOW_DIR)/levels/upe8.mk

# Spare cells are placed after global placement and before the scan stitch
# (flow/spares.tcl), on the grid that the specification derives from the
# reach bounds.
export SPARE_CELLS = 1
