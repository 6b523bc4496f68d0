#==============================================================================
# layout.mk  ECO stage on a copy of the frozen database
#==============================================================================

# The ECO starts from its level's database after the released ECO stage,
# held to that release's digests. The cones that the patch changes are found
# by comparing the frozen and the resynthesized netlist and copied into the
# copy, which is placed, routed and filled with every start cell locked.
ECO_FROM_BUILD     := $(BUILD)/$(ECO_FROM)
ECO_PATCH_DIR      := $(RESULTS)/eco_patch
ECO_CONE_LIBERTY    = $(wildcard $(foreach kind,SIMPLE AO OA INVBUF SEQ,$(foreach vt,LVT SLVT, \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_*.lib*))) \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_PATCH_FLOW      = $(FLOW) run

# A checkout without the frozen level's database builds it first, by its own
# make call at the same thread count, and the digest check below holds it to
# its release. A database that is there is used as it is.
$(ECO_FROM_BUILD)/eco.odb:
	$(MAKE) --no-print-directory LEVEL=$(ECO_FROM) NUM_CORES=$(NUM_CORES) eco

$(ECO_FROM_BUILD)/synth/$(LEVEL_TOP).v:
	$(MAKE) --no-print-directory LEVEL=$(ECO_FROM) NUM_CORES=$(NUM_CORES) synth

$(RESULTS)/start.odb: $(ECO_FROM_BUILD)/eco.odb $(LAYOUT_RECORD.$(ECO_FROM))
	python3 scripts/layout_digest.py --check $(LAYOUT_RECORD.$(ECO_FROM))
	@mkdir -p $(RESULTS)
	for kind in def v sdc gds odb; do cp $(ECO_FROM_BUILD)/eco.$$kind $(RESULTS)/start.$$kind; done

# Random values rarely meet a wide compare, so the registers that a proof
# finds different are changed too, and inside the instances whose RTL the
# patch touches no gate is matched to a layout net by its values alone.
ECO_CHANGED.upe8_eco1 := u_header,u_ring
ECO_DIFF_DIR          := $(ECO_PATCH_DIR)/difference

$(ECO_DIFF_DIR)/points.txt: $(ECO_FROM_BUILD)/synth/$(LEVEL_TOP).v $(SYNTH_NETLIST) $(NETLIST_DIFF_TOOLS)
	$(call netlist_difference,$(ECO_FROM_BUILD)/synth/$(LEVEL_TOP).v,$(SYNTH_NETLIST),$(ECO_DIFF_DIR))

$(ECO_PATCH_DIR)/cones.tcl: $(RESULTS)/start.odb $(SYNTH_NETLIST) $(ECO_FROM_BUILD)/synth/$(LEVEL_TOP).v \
                            $(ECO_DIFF_DIR)/points.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --changed $(ECO_CHANGED.$(LEVEL)) --ends $(ECO_DIFF_DIR)/points.txt \
	  $(ECO_FROM_BUILD)/synth/$(LEVEL_TOP).v $(SYNTH_NETLIST) \
	  $(RESULTS)/start.v $(ECO_PATCH_DIR) $(ECO_CONE_LIBERTY)

# The GDS, the reports and the DEF are always made from the patched
# database.
$(RESULTS)/eco.odb: $(ECO_PATCH_DIR)/cones.tcl flow/eco_patch.tcl flow/scan_listing.tcl \
                    flow/eco_extract.tcl flow/eco_timing.tcl $(SDC_SOURCES)
	rm -rf $(ECO_DIR) $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco
	mkdir -p $(ECO_DIR) $(REPORTS) $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco
	$(call eco_time,$(RESULTS)/start.def,input,0.0)
	$(ECO_PATCH_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch \
	  ECO_START_ODB=$(CURDIR)/$(RESULTS)/start.odb ECO_CONES=$(CURDIR)/$(ECO_PATCH_DIR)/cones.tcl \
	  ECO_OUTPUT_ODB=$(CURDIR)/$(ECO_PATCH_DIR)/patched.odb ECO_RECORD=$(CURDIR)/$(ECO_PATCH_DIR)/record.tsv \
	  > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	grep "^ECO:" $(ECO_PATCH_DIR)/patch.log
	cp $(ECO_PATCH_DIR)/patched.odb $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/6_1_fill.odb
	for name in 5_route 6_1_fill; do cp $(RESULTS)/start.sdc $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/$$name.sdc; done
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(ECO_PATCH_DIR)/final.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/final.log; exit 1; }
	for kind in odb gds sdc; do \
	  cp $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/6_final.$$kind $(RESULTS)/eco.$$kind.new; \
	done
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=save_eco \
	  STAGE_ODB=$(CURDIR)/$(RESULTS)/eco.odb.new STAGE_DEF=$(CURDIR)/$(RESULTS)/eco.def.new \
	  STAGE_NETLIST=$(CURDIR)/$(RESULTS)/eco.v.new > /dev/null
	$(ECO_PATCH_FLOW) RUN_SCRIPT=$(CURDIR)/flow/scan_listing.tcl RUN_LOG_NAME_STEM=scan_listing \
	  LISTING_ODB=$(CURDIR)/$(RESULTS)/eco.odb.new LISTING_FILE=$(CURDIR)/$(RESULTS)/scan_chains.txt \
	  > $(ECO_PATCH_DIR)/scan_listing.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/scan_listing.log; exit 1; }
	grep "^Scan:" $(ECO_PATCH_DIR)/scan_listing.log
	for kind in gds v sdc def odb; do mv $(RESULTS)/eco.$$kind.new $(RESULTS)/eco.$$kind; done

#------------------------------------------------------------------------------
# Hand-off
#------------------------------------------------------------------------------

# The ECO leaves the block's abstract as released: its LEF must equal the
# one that the release of the frozen level handed off.
ECO_LEF_RECORD.upe8_eco1 := runs/handoff-lef-upe8_eco1.sha256
ECO_LEF_RECORD           := $(ECO_LEF_RECORD.$(LEVEL))
RELEASE_VIEW_CHECKS      += handoff-lef-check

.PHONY: handoff-lef-check handoff-lef-check-test
handoff-lef-check: $(HANDOFF_MANIFEST)
	grep -v "^#" $(ECO_LEF_RECORD) | sha256sum --strict -c -

handoff-lef-check-test: $(HANDOFF_DIR)/$(LEVEL_TOP).lef
	@mkdir -p $(HANDOFF_WORK)/tests/lef/$(HANDOFF_DIR)
	sed '0,/^  PIN /s//  PIN X/' $(HANDOFF_DIR)/$(LEVEL_TOP).lef > $(HANDOFF_WORK)/tests/lef/$(HANDOFF_DIR)/$(LEVEL_TOP).lef
	! (cd $(HANDOFF_WORK)/tests/lef && grep -v "^#" $(CURDIR)/$(ECO_LEF_RECORD) | sha256sum --strict -c -) > $(HANDOFF_WORK)/tests/lef.log 2>&1
	grep "$(LEVEL_TOP).lef: FAILED" $(HANDOFF_WORK)/tests/lef.log

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

# The block with the added cells and the nets that lost their wires
# highlighted, routing and fill hidden
$(ECO_PATCH_DIR)/eco.png: $(RESULTS)/eco.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_picture.tcl \
	  RUN_LOG_NAME_STEM=eco_picture OPENROAD_EXE=$(OPENROAD) \
	  PICTURE_DEF=$(CURDIR)/$(RESULTS)/eco.def ECO_RECORD=$(CURDIR)/$(ECO_PATCH_DIR)/record.tsv \
	  PICTURE_FILE=$(CURDIR)/$@

.PHONY: eco-picture
eco-picture: $(ECO_PATCH_DIR)/eco.png

# The record run of an ECO runs its frozen check too, whose figures its own
# goals bound.
RECORD_CHECKS := $(RECORD_CHECKS),frozen
