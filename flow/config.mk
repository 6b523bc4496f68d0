#==============================================================================
# config.mk  Layout flow settings of a level
#==============================================================================

# LEVEL comes from the top-level Makefile and names the design, LEVEL_TOP
# its top module where the two differ. Settings that differ between designs
# (outline, bump phase, spare cells) stand in levels/LEVEL.mk.
ifeq ($(strip $(LEVEL)),)
$(error LEVEL is not set)
endif

export DESIGN_NAME     = $(or $(LEVEL_TOP),$(LEVEL))
export DESIGN_NICKNAME = $(DESIGN_NAME)
export PLATFORM        = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

# The synthesized netlist and the flow constraints are named by the top-level
# Makefile, which runs a stage again when their contents change.
export SYNTH_NETLIST_FILES = $(BLOCK_NETLIST)
export SDC_FILE            = $(BLOCK_SDC)

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------

# LVT first: flip-flops, clock buffers and ties come from it, and repair may
# swap critical cells to SLVT.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The platform sets this list after the design, so it is overridden here.
# DFFHQx4 has Q rather than QN and no scan twin. The delay cells HB1xp67 to
# HB4xp67 are freed for hold repair alone (flow/hold_cells.tcl).
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Cells and macros over the core, in percent. The aspect ratio is height over
# width, so the core is 1.2 times as wide as tall.
export FLOORPLAN_UTILIZATION = 52
export CORE_ASPECT_RATIO     = 0.8333
export CORE_MARGIN           = 1.08

# The outline (DIE_AREA, CORE_AREA) and the bump phase (BUMP_PHASE) are set
# for each level.
include $(FLOW_DIR)/levels/$(LEVEL).mk

export MACRO_CHANNEL         = 8
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export TAP_DISTANCE          = 25
export BUMP_PITCH            = 40

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS        = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/taps.tcl
export POST_TAPCELL_TCL      = $(FLOW_DIR)/clock_mux.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/bumps.tcl

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export SCAN_CHAINS           = 32

# A design with spare cells places them ahead of the stitch, which then
# takes the spare flip-flops into the chains.
ifeq ($(SPARE_CELLS),1)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
else
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
endif

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The timing repair of the stage runs in the hook, after the constraints are
# read again with the tree in place. Times are in ps.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS    = 1

# Repair reads setup and hold at both corners. No hold margin is added,
# because every scan hop is a short path and a margin of 15 ps took 12,600
# hold buffers. The 8 ps of hold uncertainty stand in the constraints.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 0

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl

# Signals stay on M1 to M7, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

#------------------------------------------------------------------------------
# Final
#------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
