#==============================================================================
# Makefile  Build and check targets of the upe block and its derivatives
#==============================================================================

# A level is the block (upe, release 1.x) or a derivative of it (upe8, the
# same RTL at 8 banks). Each has its own design description, sign-off
# configuration and build folder, with the router's work folder inside it,
# so that levels build side by side: make LEVEL=upe8 place. A design may
# keep another level's top (LEVEL_TOP): revision C of upe8 (upe8c) is cell
# upe8. LEVEL names the design, its settings and its build folder, and
# LEVEL_TOP the cell. Every design is built in full by the flow.
LEVEL     ?= upe
DESCRIPTION.upe   := design.json
DESCRIPTION.upe8  := designs/upe8.json
DESCRIPTION.upe8c := designs/upe8c.json
DESCRIPTION := $(or $(DESCRIPTION.$(LEVEL)),$(error unknown level $(LEVEL)))
LEVEL_TOP.upe8c := upe8
LEVEL_TOP   := $(or $(LEVEL_TOP.$(LEVEL)),$(LEVEL))

# The firmware revision of a design, where it has a REVISION register, is
# the UPE_REVISION define of its bench in the design description.
LEVEL_REVISION := $(shell python3 -c 'import json; d = json.load(open("$(DESCRIPTION)")); \
                    print(" ".join(x.split("=")[1] for x in d["bench"]["defines"] if x.startswith("UPE_REVISION=")))')
BUILD     := build

RESULTS   := $(BUILD)/$(LEVEL)
STAMPS    := $(RESULTS)/stamps
REPORTS   := $(RESULTS)/reports
NUM_CORES ?= 8

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
export FLOW_HOME

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk
include eco/sources.mk
include tools/synth.mk
include model/murphi/model.mk

BLOCK_NETLIST ?= $(RESULTS)/synth/$(LEVEL_TOP).v
BLOCK_SDC     ?= constraints/upe_flow.sdc
SDC_SOURCES   := $(sort $(BLOCK_SDC) $(wildcard constraints/*.sdc constraints/*.tcl))

#------------------------------------------------------------------------------
# Stock flow
#------------------------------------------------------------------------------

FLOW_LEVEL   := $(LEVEL)
FLOW_WORK    := $(CURDIR)/$(RESULTS)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(LEVEL_TOP)/base
FLOW         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk LEVEL=$(FLOW_LEVEL) LEVEL_TOP=$(LEVEL_TOP) \
                WORK_HOME=$(FLOW_WORK) \
                NUM_CORES=$(NUM_CORES) \
                OPENROAD_EXE=$(PNR_EXE) $(PNR_FLOW_SETTINGS) \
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

FLOORPLAN_INPUTS := $(BLOCK_NETLIST) $(SDC_SOURCES) tools/tools.mk flow/config.mk flow/levels/$(LEVEL).mk \
                    flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
                    flow/taps.tcl flow/clock_mux.tcl flow/pdn.tcl flow/bumps.tcl flow/save_stage.tcl
GLOBAL_PLACE_INPUTS := $(STAMPS)/floorplan.sum flow/scan_stitch.tcl flow/check_place.tcl
GLOBAL_PLACE_INPUTS += $(if $(filter 1,$(shell sed -n 's/^export SPARE_CELLS *= *//p' flow/levels/$(LEVEL).mk 2>/dev/null)),flow/spares.tcl)
PLACE_INPUTS := $(STAMPS)/global_place.sum
CTS_INPUTS := $(STAMPS)/place.sum flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/hold_cells.tcl
GLOBAL_ROUTE_INPUTS := $(STAMPS)/cts.sum flow/global_route.tcl
ROUTE_INPUTS := $(STAMPS)/global_route.sum
FINAL_INPUTS := $(STAMPS)/route.sum flow/final.tcl

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/global_place.sum: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/global_route.sum: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))

$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/final.sum: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

.PHONY: FORCE
FORCE:

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

.PHONY: synth floorplan global_place place cts global_route route final

synth: $(BLOCK_NETLIST)

floorplan: $(RESULTS)/floorplan.odb

global_place: $(RESULTS)/global_place.odb

place: $(RESULTS)/place.odb $(REPORTS)/place_timing.rpt $(RESULTS)/place.png $(REPORTS)/check_place.log

cts: $(RESULTS)/cts.odb $(REPORTS)/cts_timing.rpt $(REPORTS)/cts_hold.rpt $(REPORTS)/cts_clocks.rpt

global_route: $(RESULTS)/global_route.odb $(REPORTS)/global_route_timing.rpt $(REPORTS)/global_route_hold.rpt \
              $(REPORTS)/global_route_clocks.rpt

route: $(RESULTS)/route.odb $(REPORTS)/route_timing.rpt $(REPORTS)/route_hold.rpt $(RESULTS)/route.png

final: $(RESULTS)/final.odb $(REPORTS)/final_timing.rpt $(REPORTS)/final_hold.rpt $(REPORTS)/final_clocks.rpt \
       $(RESULTS)/final.png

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

$(RESULTS)/cts.odb: $(STAMPS)/cts.sum $(RESULTS)/place.odb
	$(call restore_stage,place,3_place)
	$(FLOW) do-4_1_cts do-4_cts
	@mkdir -p $(REPORTS)
	cp $(FLOW_REPORTS)/4_cts_tree.rpt $(REPORTS)/cts_tree.rpt
	cp $(FLOW_RESULTS)/4_1_cts_tree.odb $(RESULTS)/cts_tree.odb
	cp $(FLOW_RESULTS)/4_1_cts_ordered.odb $(RESULTS)/cts_ordered.odb
	cp $(FLOW_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(call save_stage,4_cts,cts)

# Global routing repairs timing on its own wires, and its overflow decides
# whether detailed routing is started at all.
$(RESULTS)/global_route.odb: $(STAMPS)/global_route.sum $(RESULTS)/cts.odb
	$(call restore_stage,cts,4_cts)
	$(FLOW) do-5_1_grt
	@mkdir -p $(REPORTS)
	grep -A14 "Final congestion report" $(FLOW_WORK)/logs/asap7/$(LEVEL_TOP)/base/5_1_grt.log \
	  > $(REPORTS)/global_route_congestion.rpt
	$(call save_stage,5_1_grt,global_route)

$(RESULTS)/route.odb: $(STAMPS)/route.sum $(RESULTS)/global_route.odb
	$(call restore_stage,global_route,5_1_grt)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(REPORTS)
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(REPORTS)/route_drc.rpt
	$(call save_stage,5_route,route)

# The DEF is written ahead of extraction, which drops the router's patches.
$(RESULTS)/final.odb: $(STAMPS)/final.sum $(RESULTS)/route.odb
	$(call restore_stage,route,5_route)
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(RESULTS)/final.gds
	$(call save_stage,6_final,final)

#------------------------------------------------------------------------------
# ECO
#------------------------------------------------------------------------------

# The routed layout is extracted and timed as at sign-off, in each mode and
# corner with the open timer. Ends that fail are repaired on the routed
# database, which is routed again where it changed. With nothing to repair
# the layout is kept as it is. ECO_INPUT may name a copy of a frozen
# database to which a patch from eco/ has been applied.
ECO_DIR     := $(RESULTS)/eco
ECO_INPUT   ?= $(RESULTS)/final
ECO_HOLD_MARGIN ?= 2.0
ECO_MODES   := func_a func_b shift
ECO_CORNERS := slow typ fast
ECO_FLOW     = $(FLOW) run OPENROAD_EXE=$(OPENROAD) ECO_LIBERTY=$(CURDIR)/$(ECO_DIR)/liberty

# $(1): DEF to time, $(2): name of the reading, $(3): hold margin in ps
define eco_time
	$(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$(2) \
	  ECO_DEF=$(abspath $(1)) ECO_SPEF=$(CURDIR)/$(ECO_DIR)/$(2).spef \
	  ECO_TIMING_DB=$(CURDIR)/$(ECO_DIR)/$(2)_timing.odb > $(ECO_DIR)/$(2)_extract.log 2>&1
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  { $(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(2)_$${mode}_$$corner \
	      ECO_TIMING_DB=$(CURDIR)/$(ECO_DIR)/$(2)_timing.odb ECO_SPEF=$(CURDIR)/$(ECO_DIR)/$(2).spef \
	      ECO_SDC=$(CURDIR)/constraints/upe_$$mode.sdc ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_HOLD_MARGIN=$(3) ECO_REPORT=$(CURDIR)/$(ECO_DIR)/$(2)_$${mode}_$$corner.tsv \
	      > $(ECO_DIR)/$(2)_$${mode}_$$corner.log 2>&1; \
	    echo $$? > $(ECO_DIR)/$(2)_$${mode}_$$corner.status; } & \
	done; done; wait
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  grep -qx 0 $(ECO_DIR)/$(2)_$${mode}_$$corner.status && test -s $(ECO_DIR)/$(2)_$${mode}_$$corner.tsv \
	    || { echo "no timing of $$mode at $$corner" >&2; tail -5 $(ECO_DIR)/$(2)_$${mode}_$$corner.log >&2; exit 1; }; \
	  cat $(ECO_DIR)/$(2)_$${mode}_$$corner.tsv; \
	done; done > $(ECO_DIR)/$(2).tsv
endef

.PHONY: eco
eco: $(RESULTS)/eco.odb $(REPORTS)/eco_timing.rpt

$(RESULTS)/eco.odb: $(ECO_INPUT).odb flow/eco_extract.tcl flow/eco_timing.tcl flow/eco.tcl \
                    $(SDC_SOURCES)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR) $(REPORTS)
	$(call eco_time,$(ECO_INPUT).def,input,$(ECO_HOLD_MARGIN))
	if ! grep -q -P '^end\t|^limits\t.*\t[1-9][0-9]*$$' $(ECO_DIR)/input.tsv; then \
	  echo "ECO: nothing to repair, the routed layout is kept as it is"; \
	  for kind in odb def gds v sdc; do cp $(ECO_INPUT).$$kind $(RESULTS)/eco.$$kind.new; done; \
	else \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_INPUT_ODB=$(abspath $(ECO_INPUT).odb) ECO_ENDS=$(CURDIR)/$(ECO_DIR)/input.tsv \
	    ECO_SPEF=$(CURDIR)/$(ECO_DIR)/input.spef ECO_OUTPUT_ODB=$(CURDIR)/$(ECO_DIR)/repaired.odb \
	    > $(ECO_DIR)/repair.log 2>&1 || { tail -20 $(ECO_DIR)/repair.log; exit 1; }; \
	  grep "^ECO:" $(ECO_DIR)/repair.log; \
	  mkdir -p $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco; \
	  cp $(ECO_DIR)/repaired.odb $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/6_1_fill.odb; \
	  for name in 5_route 6_1_fill; do cp $(ECO_INPUT).sdc $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/$$name.sdc; done; \
	  $(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final.log; exit 1; }; \
	  for kind in odb gds sdc; do \
	    cp $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/6_final.$$kind $(RESULTS)/eco.$$kind.new; \
	  done; \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=save_eco \
	    STAGE_ODB=$(CURDIR)/$(RESULTS)/eco.odb.new STAGE_DEF=$(CURDIR)/$(RESULTS)/eco.def.new \
	    STAGE_NETLIST=$(CURDIR)/$(RESULTS)/eco.v.new > /dev/null; \
	fi
	for kind in gds v sdc def odb; do mv $(RESULTS)/eco.$$kind.new $(RESULTS)/eco.$$kind; done

# The table compares the layout before and after the ECO in each mode and
# corner, and the ECO fails if the repaired layout still misses.
$(REPORTS)/eco_timing.rpt: $(RESULTS)/eco.odb
	$(call eco_time,$(RESULTS)/eco.def,output,0.0)
	{ printf '%-8s %-6s %12s %12s %12s %12s\n' mode corner "setup in" "hold in" "setup out" "hold out"; \
	  for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    printf '%-8s %-6s' $$mode $$corner; \
	    for side in input output; do for kind in setup hold; do \
	      awk -F'\t' -v kind=$$kind '$$1 == "worst" && $$4 == kind { printf " %+12.2f", $$5 }' \
	        $(ECO_DIR)/$${side}_$${mode}_$$corner.tsv; \
	    done; done; echo; \
	  done; done; \
	  awk -F'\t' '$$1 == "end" { ends++ } $$1 == "limits" { limits += $$5 } \
	    END { printf "after the ECO: %d failing ends, %d slew or capacitance violations\n", ends, limits }' \
	    $(ECO_DIR)/output.tsv; } > $@.new
	cat $@.new
	grep -q "after the ECO: 0 failing ends, 0 slew or capacitance violations" $@.new
	mv $@.new $@

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# Before the tree the clocks are ideal. Wires are estimated from placement
# or global routes, and extracted once routed.
PARASITICS_place        := placement
PARASITICS_cts          := placement
PARASITICS_global_route := global_routing
PARASITICS_route        := extracted
PARASITICS_final        := extracted
CLOCK_TREE_place        := 0

REPORT = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=report_$(2)_$(1) \
	  TIMING_DATABASE=$(CURDIR)/$(RESULTS)/$(2).odb TIMING_PARASITICS=$(PARASITICS_$(2)) \
	  TIMING_CLOCK_TREE=$(if $(CLOCK_TREE_$(2)),$(CLOCK_TREE_$(2)),1)

$(REPORTS)/%_timing.rpt: $(RESULTS)/%.odb flow/report_timing.tcl
	@mkdir -p $(REPORTS)
	$(call REPORT,report_timing,$*) TIMING_CORNER=slow TIMING_REPORT=$(CURDIR)/$@

$(REPORTS)/%_hold.rpt: $(RESULTS)/%.odb flow/report_timing.tcl
	@mkdir -p $(REPORTS)
	$(call REPORT,report_timing,$*) TIMING_CORNER=fast TIMING_REPORT=$(CURDIR)/$@

$(REPORTS)/%_clocks.rpt: $(RESULTS)/%.odb flow/report_clocks.tcl
	@mkdir -p $(REPORTS)
	rm -f $@
	for mode in func_a func_b; do \
	  $(call REPORT,report_clocks,$*) CLOCK_SDC=$(CURDIR)/constraints/upe_$$mode.sdc \
	    CLOCK_REPORT=$(CURDIR)/$@ > /dev/null || exit 1; \
	done
	cat $@

$(RESULTS)/%.png: $(RESULTS)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_$* OPENROAD_EXE=$(OPENROAD) \
	  PICTURE_DEF=$(CURDIR)/$(RESULTS)/$*.def PICTURE_FILE=$(CURDIR)/$@

# The layout after the ECO stage with the spare clusters (full ones in one
# colour, gate-only ones in another) and the revision ties marked
$(RESULTS)/spares.png: $(RESULTS)/eco.odb flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_picture.tcl \
	  RUN_LOG_NAME_STEM=spare_picture OPENROAD_EXE=$(OPENROAD) \
	  PICTURE_DEF=$(CURDIR)/$(RESULTS)/eco.def PICTURE_FILE=$(CURDIR)/$@

.PHONY: spare-picture
spare-picture: $(RESULTS)/spares.png

#------------------------------------------------------------------------------
# Floorplan and scan targets
#------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-test

# The bank count is read from the default of NUM_BANKS in the level's top.
LEVEL_BANKS := $(shell sed -n 's/^  parameter int NUM_BANKS = \([0-9][0-9]*\)$$/\1/p' \
                 $$(grep -l '^module $(LEVEL_TOP) ' $(SYNTH_SOURCES) /dev/null))
CHECK_FLOORPLAN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
                  CHECK_BANKS=$(or $(LEVEL_BANKS),$(error no NUM_BANKS default in the top of $(LEVEL)))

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
# Levels, bumps and drop
#------------------------------------------------------------------------------

.PHONY: level-rtl level-rtl-check power-sources power-sources-check power-sources-test \
        netlist-checksum netlist-checksum-test layout-checksum layout-checksum-test drop-estimate

# The derivative's top is written from the block's by scripts/derive_level.py
# and committed. The check fails when the committed copy differs.
LEVEL_TOPS := upe8:8

level-rtl:
	for top in $(LEVEL_TOPS); do \
	  python3 scripts/derive_level.py rtl/upe.sv $${top%:*} $${top#*:} rtl/$${top%:*}.sv || exit 1; \
	done

level-rtl-check:
	for top in $(LEVEL_TOPS); do \
	  python3 scripts/derive_level.py rtl/upe.sv $${top%:*} $${top#*:} rtl/$${top%:*}.sv --check || exit 1; \
	done

# The drop sources of the level's sign-off configuration are written from
# the bump places of its floorplan (flow/bumps.tcl). The check fails when the
# committed file differs, and must fail on a file with one point moved.
# The file is the top's (upe8c shares upe8's outline, bumps and file).
POWER_SOURCES := signoff/$(LEVEL_TOP).power.toml

power-sources: $(RESULTS)/floorplan.odb
	python3 scripts/power_sources.py $(LEVEL_TOP) $(RESULTS)/power_sources.toml $(POWER_SOURCES)

power-sources-check: $(RESULTS)/floorplan.odb
	python3 scripts/power_sources.py $(LEVEL_TOP) $(RESULTS)/power_sources.toml $(POWER_SOURCES) --check

power-sources-test: $(RESULTS)/floorplan.odb
	@mkdir -p $(RESULTS)/tests
	awk '!done && /^  \["M9"/ { sub(/, [0-9.]+\]/, ", 0.000]"); done = 1 } { print }' \
	  $(POWER_SOURCES) > $(RESULTS)/tests/moved_source.toml
	! python3 scripts/power_sources.py $(LEVEL_TOP) $(RESULTS)/power_sources.toml \
	  $(RESULTS)/tests/moved_source.toml --check > $(RESULTS)/tests/moved_source.log 2>&1
	grep "differs from the bump places" $(RESULTS)/tests/moved_source.log

# The synthesized netlist of upe stays byte for byte that of its recorded run
# (runs/netlists.sha256). The check must fail on a changed copy.
NETLIST_RECORD := runs/netlists.sha256

netlist-checksum: $(SYNTH_NETLIST)
	grep -q " $(SYNTH_NETLIST)$$" $(NETLIST_RECORD)
	grep " $(SYNTH_NETLIST)$$" $(NETLIST_RECORD) | sha256sum -c -

netlist-checksum-test: $(SYNTH_NETLIST)
	@mkdir -p $(RESULTS)/tests/netlist/$(SYNTH_DIR)
	sed '$$s/$$/ /' $(SYNTH_NETLIST) > $(RESULTS)/tests/netlist/$(SYNTH_NETLIST)
	! (cd $(RESULTS)/tests/netlist && grep " $(SYNTH_NETLIST)$$" $(CURDIR)/$(NETLIST_RECORD) | sha256sum -c -) \
	  > $(RESULTS)/tests/netlist_checksum.log 2>&1
	grep "FAILED" $(RESULTS)/tests/netlist_checksum.log

# The layout of each design after the ECO stage stays that of its recorded
# run (runs/layout*.sha256), the GDS without its dates. The check must fail
# on a GDS with one changed byte.
LAYOUT_RECORD.upe   := runs/layout.sha256
LAYOUT_RECORD.upe8  := runs/layout-upe8.sha256
LAYOUT_RECORD.upe8c := runs/layout-upe8c.sha256
LAYOUT_RECORD      := $(LAYOUT_RECORD.$(LEVEL))

layout-checksum: $(RESULTS)/eco.odb
	python3 scripts/layout_digest.py --check $(LAYOUT_RECORD)

layout-checksum-test: $(RESULTS)/eco.odb
	@mkdir -p $(RESULTS)/tests/layout/$(RESULTS)
	for kind in odb def v; do cp $(RESULTS)/eco.$$kind $(RESULTS)/tests/layout/$(RESULTS)/; done
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[-40] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(RESULTS)/eco.gds $(RESULTS)/tests/layout/$(RESULTS)/eco.gds
	! (cd $(RESULTS)/tests/layout && python3 $(CURDIR)/scripts/layout_digest.py --check $(CURDIR)/$(LAYOUT_RECORD)) \
	  > $(RESULTS)/tests/layout_checksum.log 2>&1
	grep "eco.gds: FAILED" $(RESULTS)/tests/layout_checksum.log

# Static drop of the detailed placement, with every SRAM at the
# specification's 4 mW, before the outline is fixed
DROP_DIR := $(RESULTS)/drop

drop-estimate: $(RESULTS)/place.odb $(POWER_SOURCES) flow/drop_estimate.tcl
	@mkdir -p $(DROP_DIR)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/drop_estimate.tcl RUN_LOG_NAME_STEM=drop_estimate \
	  DROP_DB=$(CURDIR)/$(RESULTS)/place.odb DROP_SDC=$(CURDIR)/$(RESULTS)/place.sdc \
	  DROP_SOURCES=$(CURDIR)/$(POWER_SOURCES) DROP_DIR=$(CURDIR)/$(DROP_DIR) \
	  DROP_SRAM_WATTS=0.004 DROP_VOLTS=0.63 > $(DROP_DIR)/drop.log 2>&1 \
	  || { tail -20 $(DROP_DIR)/drop.log; exit 1; }
	grep -E "^(Sources|Macros)" $(DROP_DIR)/drop.log
	python3 scripts/drop_summary.py 0.63 $(DROP_DIR) | tee $(DROP_DIR)/summary.txt

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------

.PHONY: own-checks own-checks-test clock-tree clock-tree-test slvt slvt-test

# The checks run on the last netlist and layout of the flow. Each writes its
# figures to $(CHECKS)/NAME.txt, and fails unless it prints a PASS line.
CHECKS        := $(RESULTS)/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(RESULTS)/eco.v $(RESULTS)/final.v) $(RESULTS)/place.v)
CHECK_DEF     ?= $(firstword $(wildcard $(RESULTS)/eco.def $(RESULTS)/final.def) $(RESULTS)/place.def)
CLOCK_DESIGN  ?= $(CHECK_DEF)
CELL_LIBERTY   = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_LVT_SS_*.lib* \
                            $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SLVT_SS_*.lib*)
CLOCK_MODES   := func_a func_b shift

include tools/checks.mk
include tb/level.mk
include flow/spare_check.mk

define judge
grep -E '^(Mode|FIGURE|PASS|FAIL)' $(1).log > $(1).txt; cat $(1).txt; grep -q '^PASS' $(1).txt
endef

# Revision C adds the spare check (flow/spare_check.mk).
OWN_CHECKS.upe8c       := spare-check
OWN_CHECKS_TEST.upe8c  := spare-check-test

own-checks: scan-shift reset-4state clock-switch clock-tree slvt $(OWN_CHECKS.$(LEVEL))

# Each check must fail once on a bad input of its own.
own-checks-test: scan-shift-test reset-4state-test clock-switch-test clock-tree-test slvt-test \
                 $(OWN_CHECKS_TEST.$(LEVEL))

# Zero-delay models of the cells that the netlist uses
$(CHECKS)/cells.v: $(CHECK_NETLIST) scripts/cell_models.tcl
	@mkdir -p $(CHECKS)
	tclsh scripts/cell_models.tcl $@ $(CHECK_NETLIST) -- $(CELL_LIBERTY)

# Chain lengths in chain order, as the scan shift testbench reads them
$(CHECKS)/scan_lengths.hex: $(RESULTS)/scan_chains.txt
	@mkdir -p $(CHECKS)
	awk '{ count[$$1]++ } END { for (chain = 0; chain < 32; chain++) printf "%x\n", count[chain] }' $< > $@

CLOCK_TREE = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl

clock-tree: $(CLOCK_DESIGN)
	@mkdir -p $(CHECKS)
	@status=0; for mode in $(CLOCK_MODES); do \
	  $(CLOCK_TREE) RUN_LOG_NAME_STEM=clock_tree_$$mode CLOCK_MODE=$$mode \
	    CLOCK_SDC=$(CURDIR)/constraints/upe_$$mode.sdc CLOCK_DESIGN=$(abspath $(CLOCK_DESIGN)) \
	    CLOCK_SPEF=$(CURDIR)/$(CHECKS)/clock_tree.spef > $(CHECKS)/clock_tree_$$mode.log 2>&1 || status=1; \
	  $(call judge,$(CHECKS)/clock_tree_$$mode) || status=1; \
	done; exit $$status

# The check must fail on a layout whose clk_core root drives nothing.
clock-tree-test: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/tests
	awk -f tests/cases/clock_unhooked.awk $(CHECK_DEF) > $(CHECKS)/tests/clock_unhooked.def
	! $(CLOCK_TREE) RUN_LOG_NAME_STEM=clock_tree_test CLOCK_MODE=func_a \
	  CLOCK_SDC=$(CURDIR)/constraints/upe_func_a.sdc CLOCK_DESIGN=$(CURDIR)/$(CHECKS)/tests/clock_unhooked.def \
	  CLOCK_SPEF=$(CURDIR)/$(CHECKS)/tests/clock_unhooked.spef > $(CHECKS)/tests/clock_unhooked.log 2>&1
	grep "^FAIL  clk_core reaches no register or SRAM clock pin" $(CHECKS)/tests/clock_unhooked.log

CELL_SHARE = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_share.tcl

slvt: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	$(CELL_SHARE) RUN_LOG_NAME_STEM=cell_share SHARE_DEF=$(abspath $(CHECK_DEF)) \
	  > $(CHECKS)/slvt.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/slvt) && exit $$status; exit 1

# The check must fail on a layout copy in which half the LVT cells are SLVT.
slvt-test: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/tests
	awk -f tests/cases/slvt_swap.awk $(CHECK_DEF) > $(CHECKS)/tests/slvt_swap.def
	! $(CELL_SHARE) RUN_LOG_NAME_STEM=cell_share_test SHARE_DEF=$(CURDIR)/$(CHECKS)/tests/slvt_swap.def \
	  > $(CHECKS)/tests/slvt_swap.log 2>&1
	grep "^FAIL  SLVT is" $(CHECKS)/tests/slvt_swap.log

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------

SIGNOFF     := signoff run -j $(NUM_CORES) signoff/$(LEVEL).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)

# Both levels run side by side, each with its own build folder. The block
# runs the whole function group. The derivative's bench runs too, while its
# coverage and mutants are left to its whole sign-off, to keep CI near 20
# minutes. Each sign-off run gets its own folder, because a run empties the
# one it writes to.
CI_LEVELS          := upe upe8
CI_FUNCTION.upe    := lock,design,bench,coverage,mutants
CI_FUNCTION.upe8   := lock,design,bench
CI_EXTRA.upe       := netlist-checksum netlist-checksum-test

# Revision C runs its function group on its patched sources, and its flow
# to global placement with the spare cells, their equivalence and the early
# sign-off.
CI_FUNCTION.upe8c := lock,design,bench

.PHONY: ci ci-common ci-level ci-function ci-flow ci-equivalence ci-early ci-upe8c ci-upe8c-level \
        $(addprefix ci-,$(CI_LEVELS))
ci: ci-common ci-upe8c $(addprefix ci-,$(CI_LEVELS))

ci-upe8c:
	$(MAKE) -j1 --no-print-directory LEVEL=upe8c ci-upe8c-level > $(BUILD)/ci-upe8c.log 2>&1; \
	status=$$?; cat $(BUILD)/ci-upe8c.log; exit $$status

ci-upe8c-level:
	$(MAKE) upe8c-sources
	$(MAKE) ci-function ci-flow ci-equivalence ci-early power-sources-check

ci-common: switch-tables level-rtl-check bench-level-test bench-stalls bench-stalls-test

$(addprefix ci-,$(CI_LEVELS)): ci-%:
	$(MAKE) -j1 --no-print-directory LEVEL=$* ci-level $(CI_EXTRA.$*) > $(BUILD)/ci-$*.log 2>&1; \
	status=$$?; cat $(BUILD)/ci-$*.log; exit $$status

ci-level: ci-function ci-flow ci-equivalence ci-early power-sources-check

ci-function:
	$(SIGNOFF) --only $(CI_FUNCTION.$(LEVEL)) --out $(SIGNOFF_OUT)/function

ci-flow:
	$(MAKE) global_place check-floorplan check-floorplan-test

ci-equivalence: ci-flow
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS)/global_place.v

ci-early: ci-flow
	$(SIGNOFF) --early $(RESULTS)/global_place.def --out $(SIGNOFF_OUT)/early

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# The whole sign-off of the final layout, then the project's own checks. Both
# always run, and the target fails if either did.
.PHONY: signoff
signoff: eco
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/whole || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

#------------------------------------------------------------------------------
# Hand-off
#------------------------------------------------------------------------------

# The views are written from the layout after the ECO stage, and the
# firmware header joins them in the folder.
HANDOFF_STAGE := eco

include flow/handoff.mk
include flow/firmware.mk
include flow/check_models.mk
include flow/docs.mk

$(HANDOFF_MANIFEST): $(HANDOFF_DIR)/upe_clock_switch.h

# Revision C is a drop-in for upe8: the pins of its LEF must be those of
# upe8's. The check must fail on a copy with one pin shape moved.
LEF_PINS_FROM.upe8c := upe8
LEF_PINS_FROM       := $(LEF_PINS_FROM.$(LEVEL))
LEF_PINS_WORK       := $(RESULTS)/lef_pins
# Each line of a pin's statement is keyed by the pin and its place in the
# statement, and the pins are sorted by name: a layout read back from its
# DEF writes the supply pins first, and the order of the statements carries
# nothing.
lef_pins = awk '/^  PIN / { pin = $$2; line = 0 } pin != "" { printf "%s\t%06d\t%s\n", pin, line++, $$0 } \
             pin != "" && $$1 == "END" && $$2 == pin { pin = "" }' $(1) | LC_ALL=C sort > $(2)

ifneq ($(LEF_PINS_FROM),)
$(BUILD)/$(LEF_PINS_FROM)/handoff/$(LEVEL_TOP).lef:
	$(MAKE) --no-print-directory LEVEL=$(LEF_PINS_FROM) NUM_CORES=$(NUM_CORES) $@

.PHONY: handoff-lef-pins handoff-lef-pins-test
handoff-lef-pins: $(HANDOFF_DIR)/$(LEVEL_TOP).lef $(BUILD)/$(LEF_PINS_FROM)/handoff/$(LEVEL_TOP).lef
	@mkdir -p $(LEF_PINS_WORK)
	$(call lef_pins,$(BUILD)/$(LEF_PINS_FROM)/handoff/$(LEVEL_TOP).lef,$(LEF_PINS_WORK)/$(LEF_PINS_FROM).pins)
	$(call lef_pins,$(HANDOFF_DIR)/$(LEVEL_TOP).lef,$(LEF_PINS_WORK)/$(LEVEL).pins)
	test $$(grep -c -P '\t  PIN ' $(LEF_PINS_WORK)/$(LEVEL).pins) -gt 0
	cmp $(LEF_PINS_WORK)/$(LEF_PINS_FROM).pins $(LEF_PINS_WORK)/$(LEVEL).pins
	@echo "PASS  $$(grep -c -P '\t  PIN ' $(LEF_PINS_WORK)/$(LEVEL).pins) pins of $(LEVEL) equal those of $(LEF_PINS_FROM)"

handoff-lef-pins-test: handoff-lef-pins
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$3 ~ /^ *RECT / { split($$3, word, " "); \
	  sub(word[2], word[2] + 0.054, $$3); done = 1 } { print }' $(LEF_PINS_WORK)/$(LEVEL).pins \
	  > $(LEF_PINS_WORK)/moved.pins
	! cmp $(LEF_PINS_WORK)/$(LEF_PINS_FROM).pins $(LEF_PINS_WORK)/moved.pins
endif

# The integration notes' figures of one layout, read from the layout held
# to its recorded digests, its hand-off views and the outputs of its whole
# sign-off, own checks and timing model check, which must have run. The
# reading must fail on a model check log without its verdict.
NOTES_FIGURES := $(RESULTS)/notes_figures.txt
NOTES_READ     = python3 scripts/notes_figures.py $(if $(filter spare-check,$(OWN_CHECKS.$(LEVEL))),--spares) \
	$(RESULTS) $(SIGNOFF_OUT)/whole $(LEVEL_TOP) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

.PHONY: notes-figures notes-figures-test
notes-figures: layout-checksum
	$(NOTES_READ) > $(NOTES_FIGURES).new
	mv $(NOTES_FIGURES).new $(NOTES_FIGURES)
	cat $(NOTES_FIGURES)

notes-figures-test:
	rm -rf $(RESULTS)/tests/notes
	mkdir -p $(RESULTS)/tests/notes/checks/models $(RESULTS)/tests/notes/handoff $(RESULTS)/tests/notes/handoff_work/models
	cp $(RESULTS)/eco.def $(RESULTS)/scan_chains.txt $(RESULTS)/tests/notes/
	cp $(HANDOFF_DIR)/*.lib $(RESULTS)/tests/notes/handoff/
	cp $(HANDOFF_WORK)/models/*.lib $(HANDOFF_WORK)/models/*.tsv $(RESULTS)/tests/notes/handoff_work/models/
	cp $(RESULTS)/checks/*.txt $(RESULTS)/tests/notes/checks/
	grep -v '^PASS  timing models' $(RESULTS)/checks/models/check_models.log \
	  > $(RESULTS)/tests/notes/checks/models/check_models.log
	! $(subst $(RESULTS) ,$(RESULTS)/tests/notes ,$(NOTES_READ)) > $(RESULTS)/tests/notes/read.log 2>&1
	grep "no passing model check" $(RESULTS)/tests/notes/read.log
ifneq ($(LEVEL_REVISION),)
$(HANDOFF_MANIFEST): $(HANDOFF_DIR)/upe_revision.h
endif

#------------------------------------------------------------------------------
# Release
#------------------------------------------------------------------------------

# The record leaves out the constraint checks, whose audit of the port paths
# takes over an hour, so their figures (timed endpoints, exceptions) stay as
# recorded. A release compares its figures with runs/signoff.csv, which a
# run of its own writes first (make record) and which is committed.
RECORD_CHECKS := design,bench,size,placement,routing,power,slack,electrical,corners,goals

.PHONY: record release release-views release-signoff release-checks
record: eco
	$(SIGNOFF) --only $(RECORD_CHECKS) --record --out $(SIGNOFF_OUT)/record

# One level's share of a release: its layout through the ECO stage, checked
# against the recorded digests, and the hand-off views; the whole sign-off
# under the release bars; then the own checks and the timing models against
# that sign-off run. The own checks and the model check both always run.
# A design with a LEF to match (upe8c) checks its pins there too.
RELEASE_VIEW_CHECKS := layout-checksum handoff-views $(if $(LEF_PINS_FROM),handoff-lef-pins)

release-views: eco
	$(MAKE) --no-print-directory $(RELEASE_VIEW_CHECKS)

release-signoff:
	$(SIGNOFF) --release --out $(SIGNOFF_OUT)/release

release-checks:
	status=0; \
	$(MAKE) -k --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-models SIGNOFF_REPORT=$(SIGNOFF_OUT)/release || status=1; \
	exit $$status

# Every level from one make release. Each builds at the pinned thread count,
# so that it comes out equal to its recorded layout. Each step keeps its log and exit status in
# build/release, and the release fails if any step did. The two levels
# build side by side. At most two whole sign-offs run side by side: upe and
# then upe8, beside revision C.
RELEASE_LEVELS := upe upe8 upe8c
RELEASE_STEPS  := views signoff checks
RELEASE_LOGS   := $(BUILD)/release
RELEASE_TARGETS := $(foreach level,$(RELEASE_LEVELS),$(foreach step,$(RELEASE_STEPS),release-$(step)-$(level)))

# The block's model check runs beside another sign-off, so it takes fewer
# sessions at a time to keep within memory.
RELEASE_MODEL_THREADS.upe       := 4
RELEASE_MODEL_THREADS.upe8      := 8
RELEASE_MODEL_THREADS.upe8c     := 8

.PHONY: release-levels $(RELEASE_TARGETS)
release:
	@rm -rf $(RELEASE_LOGS)
	@mkdir -p $(RELEASE_LOGS)
	$(MAKE) -j4 --no-print-directory release-levels
	@status=0; \
	for target in $(RELEASE_TARGETS); do \
	  if [ "$$(cat $(RELEASE_LOGS)/$$target.status 2>/dev/null)" = 0 ]; then \
	    echo "PASS  $$target"; \
	  else \
	    echo "FAIL  $$target (build/release/$$target.log)"; status=1; \
	  fi; \
	done; \
	grep -h "^SIGNOFF \|^RELEASE " $(RELEASE_LOGS)/release-signoff-*.log || true; \
	exit $$status

release-levels: $(foreach level,$(RELEASE_LEVELS),release-checks-$(level))

# Revision C's views come first and build upe8's database by its own
# nested make, as from an empty build folder, and compare its pins with
# upe8's LEF, before upe8's views check that database and hand it off.
release-views-upe8: release-views-upe8c
$(foreach level,$(RELEASE_LEVELS),release-signoff-$(level)): release-signoff-%: release-views-%
release-signoff-upe8: release-signoff-upe
$(foreach level,$(RELEASE_LEVELS),release-checks-$(level)): release-checks-%: release-signoff-%

# A released level is signed off again only if an input of its sign-off or
# of its own checks changed since its release: any project file but the
# documents, the run records and the ECO's own files, or the level's rows of
# runs/signoff.csv. Otherwise its layout, held to its digests by the views
# step, is the released one and the release's verdicts stand.
RELEASE_BASE.upe       := 7ab9d76
RELEASE_BASE.upe8      := 7ab9d76
RELEASE_BASE_NAME      := release 2.1
RELEASE_NOT_INPUTS     := ':(exclude)doc' ':(exclude)runs' ':(exclude)README.rst' ':(exclude).ci' \
                          ':(exclude)eco/README.rst' ':(exclude)eco/*.patch' ':(exclude)designs/*_eco*.json' \
                          ':(exclude)signoff/*_eco*.toml' ':(exclude)designs/upe8b*.json' \
                          ':(exclude)signoff/upe8b*.toml' ':(exclude)flow/levels/upe8b.mk' \
                          ':(exclude)designs/upe8c.json' ':(exclude)signoff/upe8c.toml' \
                          ':(exclude)flow/levels/upe8c.mk' ':(exclude)eco/*.mk' \
                          ':(exclude)flow/eco_metal*.tcl' ':(exclude)scripts/eco_wires.py' \
                          ':(exclude)flow/spares.tcl' ':(exclude)flow/spare_check.mk' \
                          ':(exclude)scripts/spare_check.py' ':(exclude)tests/cases/spare_*'

.PHONY: release-inputs
release-inputs:
	@mkdir -p $(RESULTS)
	git diff --name-only $(RELEASE_BASE.$(LEVEL)) -- . $(RELEASE_NOT_INPUTS) > $(RESULTS)/release_inputs.txt
	git show $(RELEASE_BASE.$(LEVEL)):runs/signoff.csv | grep '^$(LEVEL),' > $(RESULTS)/release_record.old
	grep '^$(LEVEL),' runs/signoff.csv > $(RESULTS)/release_record.new
	cmp -s $(RESULTS)/release_record.old $(RESULTS)/release_record.new \
	  || echo "runs/signoff.csv ($(LEVEL) rows)" >> $(RESULTS)/release_inputs.txt
	@if [ -s $(RESULTS)/release_inputs.txt ]; then \
	  echo "RELEASE $(LEVEL): inputs changed since $(RELEASE_BASE_NAME) ($(RELEASE_BASE.$(LEVEL))), signed off again:"; \
	  sed 's/^/  /' $(RESULTS)/release_inputs.txt; \
	else \
	  echo "RELEASE $(LEVEL): no input changed since $(RELEASE_BASE_NAME) ($(RELEASE_BASE.$(LEVEL))), the layout equals its digests and its verdicts stand"; \
	fi

# The steps of a released level that are not signed off again pass with the
# line above. Every other level always runs them.
release_again = $(if $(RELEASE_BASE.$(1)),test -s $(BUILD)/$(1)/release_inputs.txt,true)

release-signoff-upe release-signoff-upe8: release-signoff-%: release-inputs-%
.PHONY: $(addprefix release-inputs-,$(RELEASE_LEVELS))
$(addprefix release-inputs-,$(RELEASE_LEVELS)): release-inputs-%:
	@$(MAKE) --no-print-directory LEVEL=$* release-inputs > $(RELEASE_LOGS)/$@.log 2>&1 \
	  || { cat $(RELEASE_LOGS)/$@.log; exit 1; }

$(RELEASE_TARGETS):
	@echo "$$(date +%H:%M:%S) start $@"
	@level=$(lastword $(subst -, ,$@)); step=$(subst -$(lastword $(subst -, ,$@)),,$@); \
	if [ $$step != release-views ] && ! $(call release_again,$(lastword $(subst -, ,$@))); then \
	  tail -1 $(RELEASE_LOGS)/release-inputs-$$level.log > $(RELEASE_LOGS)/$@.log; status=0; \
	else \
	  { if [ $$step = release-signoff ]; then cat $(RELEASE_LOGS)/release-inputs-$$level.log 2>/dev/null; fi; \
	    $(MAKE) -j1 --no-print-directory LEVEL=$$level NUM_CORES=$(NUM_CORES) \
	      MODEL_THREADS=$(RELEASE_MODEL_THREADS.$(lastword $(subst -, ,$@))) $$step; } > $(RELEASE_LOGS)/$@.log 2>&1; \
	  status=$$?; \
	fi; \
	echo $$status > $(RELEASE_LOGS)/$@.status; \
	echo "$$(date +%H:%M:%S) end $@, exit $$status"


# A sign-off whose frozen table starts at another level's layout builds that
# layout first where it is missing, held to the level's digests, as from an
# empty build folder. Revision C is compared with upe8.
FROZEN_FROM.upe8c := upe8
FROZEN_FROM       := $(FROZEN_FROM.$(LEVEL))
ifneq ($(FROZEN_FROM),)
$(BUILD)/$(FROZEN_FROM)/eco.def:
	$(MAKE) --no-print-directory LEVEL=$(FROZEN_FROM) NUM_CORES=$(NUM_CORES) eco

.PHONY: frozen-start
frozen-start: $(BUILD)/$(FROZEN_FROM)/eco.def $(LAYOUT_RECORD.$(FROZEN_FROM))
	python3 scripts/layout_digest.py --check $(LAYOUT_RECORD.$(FROZEN_FROM))

signoff record release-signoff: frozen-start
endif

#------------------------------------------------------------------------------
# Housekeeping
#------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK) $(RESULTS)
