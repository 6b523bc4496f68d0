#==============================================================================
# spare_check.mk  Spare cells and revision ties of a layout
#==============================================================================

.PHONY: spare-check spare-check-test

# A metal-only ECO names the spares that it uses in a mapping table
# (SPARE_MAPPING.LEVEL), which must be set ahead of this file because it is
# a prerequisite.
SPARE_LEFS     = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
SPARE_CHAINS  ?= $(RESULTS)/scan_chains.txt
SPARE_MAPPING ?= $(SPARE_MAPPING.$(LEVEL))
SPARE_COMMAND  = python3 scripts/spare_check.py --chains $(SPARE_CHAINS) \
                   --revision "$(LEVEL_REVISION)" $(addprefix --lef ,$(SPARE_LEFS))
SPARE_CHECK    = $(SPARE_COMMAND) $(if $(SPARE_MAPPING),--mapping $(SPARE_MAPPING))
SPARE_TESTS    = $(CHECKS)/tests

spare-check: $(CHECK_DEF) $(SPARE_MAPPING)
	@mkdir -p $(CHECKS)
	$(SPARE_CHECK) $(CHECK_DEF) > $(CHECKS)/spares.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/spares) && exit $$status; exit 1

# Bad layouts: the full cluster nearest the middle of the die removed, one
# revision tie removed, a spare flip-flop's scan enable on its cluster's tie,
# and an unused spare gate's output on a logic net. Each must fail with its
# own line. Then the level's mapping, if any, with rows for one more spare
# NOR2 at its present connections must raise no fault on that NOR2, and the
# same with the NOR2's output row naming its input net must fail.
spare-check-test: $(CHECK_DEF) $(SPARE_MAPPING)
	@mkdir -p $(SPARE_TESTS)
	awk -f tests/cases/spare_removed.awk $(CHECK_DEF) $(CHECK_DEF) > $(SPARE_TESTS)/spare_removed.def
	! $(SPARE_CHECK) $(SPARE_TESTS)/spare_removed.def > $(SPARE_TESTS)/spare_removed.log 2>&1
	grep "^FAIL  reach  band: " $(SPARE_TESTS)/spare_removed.log

	awk -v remove='^u_ring[.]u_revision[.]u_tie_lo_0$$' -f tests/cases/spare_removed.awk \
	  $(CHECK_DEF) $(CHECK_DEF) > $(SPARE_TESTS)/revision_tie_removed.def
	! $(SPARE_CHECK) $(SPARE_TESTS)/revision_tie_removed.def > $(SPARE_TESTS)/revision_tie_removed.log 2>&1
	grep "^FAIL  revision tie  u_ring.u_revision.u_tie_lo_0 not found" $(SPARE_TESTS)/revision_tie_removed.log

	awk -f tests/cases/spare_enable_tied.awk $(CHECK_DEF) $(CHECK_DEF) > $(SPARE_TESTS)/spare_enable_tied.def
	! $(SPARE_CHECK) $(SPARE_TESTS)/spare_enable_tied.def > $(SPARE_TESTS)/spare_enable_tied.log 2>&1
	grep "^FAIL  spare scan enable  spare_.* comes from spare_.*_tie L" $(SPARE_TESTS)/spare_enable_tied.log

	awk -v mapping='$(SPARE_MAPPING)' -f tests/cases/spare_output_connected.awk $(CHECK_DEF) $(CHECK_DEF) \
	  > $(SPARE_TESTS)/spare_output_connected.def
	! $(SPARE_CHECK) $(SPARE_TESTS)/spare_output_connected.def > $(SPARE_TESTS)/spare_output_connected.log 2>&1
	grep "^FAIL  spare output  spare_.* Y is on .*, not unconnected" $(SPARE_TESTS)/spare_output_connected.log
	rm -f $(SPARE_TESTS)/spare_removed.def $(SPARE_TESTS)/revision_tie_removed.def \
	  $(SPARE_TESTS)/spare_enable_tied.def $(SPARE_TESTS)/spare_output_connected.def

	awk -v mapping='$(SPARE_MAPPING)' -f tests/cases/spare_mapping.awk $(CHECK_DEF) \
	  > $(SPARE_TESTS)/mapping_held.tsv
	-$(SPARE_COMMAND) --mapping $(SPARE_TESTS)/mapping_held.tsv $(CHECK_DEF) > $(SPARE_TESTS)/mapping_held.log 2>&1
	grep "^FIGURE spare_used " $(SPARE_TESTS)/mapping_held.log
	gate=$$(tail -n 1 $(SPARE_TESTS)/mapping_held.tsv | cut -f 2); \
	  test -n "$$gate" && ! grep "^FAIL  .* $$gate " $(SPARE_TESTS)/mapping_held.log

	awk -v mapping='$(SPARE_MAPPING)' -v wrong=1 -f tests/cases/spare_mapping.awk $(CHECK_DEF) \
	  > $(SPARE_TESTS)/mapping_wrong.tsv
	! $(SPARE_COMMAND) --mapping $(SPARE_TESTS)/mapping_wrong.tsv $(CHECK_DEF) > $(SPARE_TESTS)/mapping_wrong.log 2>&1
	grep "^FAIL  spare mapping  spare_.*_nor2 Y is on no net, not on " $(SPARE_TESTS)/mapping_wrong.log
