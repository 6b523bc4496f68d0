#==============================================================================
# metal.mk  Metal-only ECO stage on a copy of the frozen database
#==============================================================================

# The change starts from its level's database after the released ECO stage,
# held to that release's digests. Spare cells are reconnected by the mapping
# in flow/eco_metal.tcl, the wires to pins that leave a net are cut back,
# and only the new branches are routed, on ECO_ROUTE_LAYERS, with every
# other wire held. No cell is added, moved or resized, and no fill or
# legalization step runs.
ECO_FROM_BUILD   := $(BUILD)/$(ECO_FROM)
ECO_METAL_DIR    := $(RESULTS)/eco_metal
ECO_ROUTE_LAYERS ?= M2-M5

$(ECO_FROM_BUILD)/eco.odb:
	$(MAKE) --no-print-directory LEVEL=$(ECO_FROM) NUM_CORES=$(NUM_CORES) eco

$(RESULTS)/start.odb: $(ECO_FROM_BUILD)/eco.odb $(LAYOUT_RECORD.$(ECO_FROM))
	python3 scripts/layout_digest.py --check $(LAYOUT_RECORD.$(ECO_FROM))
	@mkdir -p $(RESULTS)
	for kind in def v sdc gds odb; do cp $(ECO_FROM_BUILD)/eco.$$kind $(RESULTS)/start.$$kind; done
	cp $(ECO_FROM_BUILD)/scan_chains.txt $(RESULTS)/start_scan_chains.txt

ECO_METAL_FLOW = $(FLOW) run ECO_CHANGES=$(CURDIR)/$(ECO_METAL_DIR)/changes.tsv

# The layout takes no new cell from synthesis, but sign-off proves the
# mapping against the patched netlist and reads the patched sources, so the
# stage makes both.
eco: $(SYNTH_NETLIST)

$(RESULTS)/eco.odb: $(RESULTS)/start.odb flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_load.tcl \
                    scripts/eco_wires.py flow/scan_listing.tcl flow/eco_extract.tcl flow/eco_timing.tcl \
                    $(SDC_SOURCES)
	rm -rf $(ECO_DIR) $(ECO_METAL_DIR) $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco
	mkdir -p $(ECO_DIR) $(ECO_METAL_DIR) $(REPORTS) $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco
	$(call eco_time,$(RESULTS)/start.def,input,0.0)
	$(ECO_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=eco_metal \
	  ECO_START_ODB=$(CURDIR)/$(RESULTS)/start.odb ECO_MAPPING=$(CURDIR)/$(ECO_METAL_DIR)/mapping.tsv \
	  ECO_OUTPUT_DEF=$(CURDIR)/$(ECO_METAL_DIR)/patched.def \
	  > $(ECO_METAL_DIR)/mapping.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/mapping.log; exit 1; }
	grep "^ECO:" $(ECO_METAL_DIR)/mapping.log
	python3 scripts/eco_wires.py prune --changes $(ECO_METAL_DIR)/changes.tsv \
	  --report $(ECO_METAL_DIR)/pruned.tsv $(ECO_METAL_DIR)/patched.def $(ECO_METAL_DIR)/pruned.def
	$(ECO_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_metal_route.tcl RUN_LOG_NAME_STEM=eco_metal_route \
	  ECO_PRUNED_DEF=$(CURDIR)/$(ECO_METAL_DIR)/pruned.def ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) ECO_HELD_LAYER=M6 \
	  ECO_ROUTE_DRC=$(CURDIR)/$(ECO_METAL_DIR)/route_drc.rpt \
	  ECO_ROUTED_NETS=$(CURDIR)/$(ECO_METAL_DIR)/routed_nets.txt \
	  ECO_ROUTED_DEF=$(CURDIR)/$(ECO_METAL_DIR)/routed.def \
	  > $(ECO_METAL_DIR)/route.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/route.log; exit 1; }
	grep "^ECO:\|^Total wire length" $(ECO_METAL_DIR)/route.log
	python3 scripts/eco_wires.py splice --nets $(ECO_METAL_DIR)/routed_nets.txt \
	  --routed $(ECO_METAL_DIR)/routed.def $(ECO_METAL_DIR)/pruned.def $(ECO_METAL_DIR)/spliced.def \
	  > $(ECO_METAL_DIR)/splice.log
	tail -1 $(ECO_METAL_DIR)/splice.log
	python3 scripts/eco_wires.py held --changes $(ECO_METAL_DIR)/changes.tsv \
	  $(RESULTS)/start.def $(ECO_METAL_DIR)/spliced.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_load.tcl RUN_LOG_NAME_STEM=eco_metal_load \
	  ECO_DEF=$(CURDIR)/$(ECO_METAL_DIR)/spliced.def ECO_DRC=$(CURDIR)/$(ECO_METAL_DIR)/drc.rpt \
	  ECO_OUTPUT_ODB=$(CURDIR)/$(ECO_METAL_DIR)/patched.odb \
	  > $(ECO_METAL_DIR)/load.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/load.log; exit 1; }
	grep "^ECO:" $(ECO_METAL_DIR)/load.log
	cp $(ECO_METAL_DIR)/patched.odb $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/6_1_fill.odb
	for name in 5_route 6_1_fill; do cp $(RESULTS)/start.sdc $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/$$name.sdc; done
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(ECO_METAL_DIR)/final.log 2>&1 \
	  || { tail -20 $(ECO_METAL_DIR)/final.log; exit 1; }
	for kind in odb gds sdc; do \
	  cp $(FLOW_WORK)/results/asap7/$(LEVEL_TOP)/eco/6_final.$$kind $(RESULTS)/eco.$$kind.new; \
	done
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=save_eco \
	  STAGE_ODB=$(CURDIR)/$(RESULTS)/eco.odb.new STAGE_DEF=$(CURDIR)/$(RESULTS)/eco.def.new \
	  STAGE_NETLIST=$(CURDIR)/$(RESULTS)/eco.v.new > /dev/null
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scan_listing.tcl RUN_LOG_NAME_STEM=scan_listing \
	  LISTING_ODB=$(CURDIR)/$(RESULTS)/eco.odb.new LISTING_FILE=$(CURDIR)/$(RESULTS)/scan_chains.txt \
	  > $(ECO_METAL_DIR)/scan_listing.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/scan_listing.log; exit 1; }
	grep "^Scan:" $(ECO_METAL_DIR)/scan_listing.log
	cmp $(RESULTS)/start_scan_chains.txt $(RESULTS)/scan_chains.txt
	for kind in gds v sdc def odb; do mv $(RESULTS)/eco.$$kind.new $(RESULTS)/eco.$$kind; done

# The worst paths through the merge pins that the change moved, before and
# after it, with the worst setup path and hold end of the block, in func_a
# at SS and FF
ECO_PATH_READS := $(foreach side,input output,$(foreach corner,slow fast,$(ECO_DIR)/paths_$(side)_func_a_$(corner).rpt))

$(ECO_DIR)/paths_%.rpt: $(RESULTS)/eco.odb $(REPORTS)/eco_timing.rpt flow/eco_metal_paths.tcl
	side=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | rev | cut -d_ -f1 | rev); \
	$(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_metal_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$* \
	  ECO_TIMING_DB=$(CURDIR)/$(ECO_DIR)/$${side}_timing.odb ECO_SPEF=$(CURDIR)/$(ECO_DIR)/$${side}.spef \
	  ECO_SDC=$(CURDIR)/constraints/upe_func_a.sdc ECO_MODE=func_a ECO_CORNER=$$corner \
	  ECO_REPORT=$(CURDIR)/$(ECO_DIR)/paths_$*.tsv ECO_CHANGES=$(CURDIR)/$(ECO_METAL_DIR)/changes.tsv \
	  ECO_PATHS=$(CURDIR)/$@ > $(ECO_DIR)/paths_$*.log 2>&1 || { tail -20 $(ECO_DIR)/paths_$*.log; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_PATH_READS)

# The mapping table that the spare check reads. The check never builds the
# layout again for it, since a rebuild would replace a layout that a fault
# has damaged.
$(ECO_METAL_DIR)/mapping.tsv:
	@test -s $@ || { echo "$@ is missing: make LEVEL=$(LEVEL) eco writes it"; exit 1; }

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

# The block with the used spares and the nets of the change highlighted
$(ECO_METAL_DIR)/eco.png: $(RESULTS)/eco.odb flow/eco_picture.tcl
	awk -F'\t' 'NR > 1 && $$1 == "add" { print "net\t" $$2; print "added\t" $$3 }' \
	  $(ECO_METAL_DIR)/changes.tsv | sort -u > $(ECO_METAL_DIR)/picture.tsv
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_picture.tcl \
	  RUN_LOG_NAME_STEM=eco_picture OPENROAD_EXE=$(OPENROAD) \
	  PICTURE_DEF=$(CURDIR)/$(RESULTS)/eco.def ECO_RECORD=$(CURDIR)/$(ECO_METAL_DIR)/picture.tsv \
	  PICTURE_FILE=$(CURDIR)/$@

.PHONY: eco-picture
eco-picture: $(ECO_METAL_DIR)/eco.png

# The record run of an ECO runs its frozen check too, whose figures its own
# goals bound.
RECORD_CHECKS := $(RECORD_CHECKS),frozen
