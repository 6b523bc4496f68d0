#==============================================================================
# Makefile  Build and check targets of the upe block
#==============================================================================

DESIGN    := upe
BUILD     := build
RESULTS   := $(BUILD)/$(DESIGN)
STAMPS    := $(RESULTS)/stamps
REPORTS   := $(RESULTS)/reports
NUM_CORES ?= 8

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
export FLOW_HOME

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/synth.mk
include model/murphi/model.mk

BLOCK_NETLIST ?= $(RESULTS)/synth/upe.v
BLOCK_SDC     ?= constraints/upe_flow.sdc
SDC_SOURCES   := $(sort $(BLOCK_SDC) $(wildcard constraints/*.sdc constraints/*.tcl))

#------------------------------------------------------------------------------
# Stock flow
#------------------------------------------------------------------------------

FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(FLOW_WORK) \
                NUM_CORES=$(NUM_CORES) \
                OPENROAD_EXE=$(PNR_EXE) \
                BLOCK_NETLIST=$(abspath $(BLOCK_NETLIST)) \
                BLOCK_SDC=$(abspath $(BLOCK_SDC)) \
                UPE_CONSTRAINTS=$(CURDIR)/constraints

# The router's databases are read back only by the router, so every stage
# also leaves a DEF for the open tools and sign-off, and a netlist for the
# equivalence check.
define save_stage
	@mkdir -p $(RESULTS)
	cp $(FLOW_RESULTS)/$(1).odb $(RESULTS)/$(2).odb
	cp $(FLOW_RESULTS)/$(1).sdc $(RESULTS)/$(2).sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=save_$(2) \
	  STAGE_ODB=$(CURDIR)/$(RESULTS)/$(2).odb STAGE_DEF=$(CURDIR)/$(RESULTS)/$(2).def \
	  STAGE_NETLIST=$(CURDIR)/$(RESULTS)/$(2).v > /dev/null
endef

define restore_stage
	@mkdir -p $(FLOW_RESULTS)
	cp $(RESULTS)/$(1).odb $(FLOW_RESULTS)/$(2).odb
	cp $(RESULTS)/$(1).sdc $(FLOW_RESULTS)/$(2).sdc
endef

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# A stage runs again when the contents of its inputs change, not their dates.
# Each stamp holds the checksums of the inputs, the stamp of the stage before
# and the tool version, and is rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(PNR_VERSION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FLOORPLAN_INPUTS := $(BLOCK_NETLIST) $(SDC_SOURCES) tools/tools.mk flow/config.mk \
                    flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
                    flow/taps.tcl flow/clock_mux.tcl flow/pdn.tcl flow/bumps.tcl flow/save_stage.tcl
GLOBAL_PLACE_INPUTS := $(STAMPS)/floorplan.sum flow/scan_stitch.tcl flow/check_place.tcl
PLACE_INPUTS := $(STAMPS)/global_place.sum

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/global_place.sum: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

.PHONY: FORCE
FORCE:

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

.PHONY: synth floorplan global_place place

synth: $(BLOCK_NETLIST)

floorplan: $(RESULTS)/floorplan.odb

global_place: $(RESULTS)/global_place.odb

place: $(RESULTS)/place.odb $(REPORTS)/place_timing.rpt $(RESULTS)/place.png $(REPORTS)/check_place.log

$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK)
	$(FLOW) do-yosys do-1_synth do-floorplan
	cp $(FLOW_RESULTS)/power_sources.toml $(RESULTS)/power_sources.toml
	$(call save_stage,2_floorplan,floorplan)

# The check stage fails on an unconstrained endpoint, a constraint that
# matches nothing, a misplaced macro or a supply pin off the grid.
$(RESULTS)/global_place.odb: $(STAMPS)/global_place.sum $(RESULTS)/floorplan.odb
	$(call restore_stage,floorplan,2_floorplan)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_3_place_gp.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_check
	@mkdir -p $(REPORTS)
	cp $(FLOW_REPORTS)/3_3_check.rpt $(REPORTS)/global_place_check.rpt
	cp $(FLOW_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(call save_stage,3_3_place_gp,global_place)

$(RESULTS)/place.odb: $(STAMPS)/place.sum $(RESULTS)/global_place.odb
	$(call restore_stage,floorplan,2_floorplan)
	$(call restore_stage,global_place,3_3_place_gp)
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_stage,3_place,place)

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

$(REPORTS)/place_timing.rpt: $(RESULTS)/place.odb flow/report_timing.tcl
	@mkdir -p $(REPORTS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_report \
	  TIMING_DATABASE=$(CURDIR)/$(RESULTS)/place.odb TIMING_REPORT=$(CURDIR)/$@

$(RESULTS)/place.png: $(RESULTS)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture OPENROAD_EXE=$(OPENROAD) \
	  PICTURE_DEF=$(CURDIR)/$(RESULTS)/place.def PICTURE_FILE=$(CURDIR)/$@

#------------------------------------------------------------------------------
# Floorplan and scan targets
#------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-test

CHECK_FLOORPLAN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan: $(REPORTS)/check_floorplan.log $(REPORTS)/check_global_place.log

$(REPORTS)/check_%.log: $(RESULTS)/%.odb scripts/check_floorplan.tcl
	@mkdir -p $(REPORTS)
	$(CHECK_FLOORPLAN) CHECK_STAGE=$* CHECK_DEF=$(CURDIR)/$(RESULTS)/$*.def > $@.new 2>&1 \
	  || { grep -E '^(PASS|FAIL|N/A|  )' $@.new; exit 1; }
	grep -E '^(PASS|FAIL|N/A|  )' $@.new
	mv $@.new $@

# The check must fail on a layout in which one SRAM of a facing pair is
# turned the wrong way.
check-floorplan-test: $(RESULTS)/global_place.odb
	@mkdir -p $(RESULTS)/tests
	awk '!done && /u_static\.u_macro fakeram_256x64/ { done = sub(/ FN ;/, " N ;") } { print }' \
	  $(RESULTS)/global_place.def > $(RESULTS)/tests/turned_macro.def
	! $(CHECK_FLOORPLAN) CHECK_STAGE=global_place CHECK_DEF=$(CURDIR)/$(RESULTS)/tests/turned_macro.def \
	  > $(RESULTS)/tests/turned_macro.log 2>&1
	grep "^FAIL  macro orientation" $(RESULTS)/tests/turned_macro.log

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

SIGNOFF     := signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

# Each sign-off run gets its own folder, because a run empties the one it
# writes to.
.PHONY: ci ci-function ci-flow ci-equivalence ci-early
ci: ci-function ci-flow ci-equivalence ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

ci-flow:
	$(MAKE) global_place check-floorplan check-floorplan-test

ci-equivalence: ci-flow
	$(MAKE) eqcheck EQ_NETLIST=$(RESULTS)/global_place.v

ci-early: ci-flow
	$(SIGNOFF) --early $(RESULTS)/global_place.def --out $(SIGNOFF_OUT)/early

#------------------------------------------------------------------------------
# Housekeeping
#------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK) $(RESULTS)
