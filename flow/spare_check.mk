#==============================================================================
# spare_check.mk  Spare cells and revision ties of a layout
#==============================================================================

.PHONY: spare-check spare-check-test

SPARE_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
SPARE_CHAINS ?= $(RESULTS)/scan_chains.txt
SPARE_CHECK   = python3 scripts/spare_check.py --chains $(SPARE_CHAINS) \
                  --revision "$(LEVEL_REVISION)" $(addprefix --lef ,$(SPARE_LEFS))
SPARE_TESTS   = $(CHECKS)/tests

spare-check: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	$(SPARE_CHECK) $(CHECK_DEF) > $(CHECKS)/spares.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/spares) && exit $$status; exit 1

# Bad layouts: the full cluster nearest the middle of the die removed, one
# revision tie removed, and a spare flip-flop's scan enable on its cluster's
# tie. Each must fail with its own line.
spare-check-test: $(CHECK_DEF)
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
	rm -f $(SPARE_TESTS)/spare_removed.def $(SPARE_TESTS)/revision_tie_removed.def \
	  $(SPARE_TESTS)/spare_enable_tied.def
