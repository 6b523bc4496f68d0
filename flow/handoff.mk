#==============================================================================
# handoff.mk  Views of the routed block for chip integration
#==============================================================================

HANDOFF_DIR   ?= $(RESULTS)/handoff
HANDOFF_WORK  ?= $(RESULTS)/handoff_work
HANDOFF_STAGE ?= final
HANDOFF_DB    ?= $(RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_DEF   ?= $(RESULTS)/$(HANDOFF_STAGE).def
HANDOFF_GDS   ?= $(RESULTS)/$(HANDOFF_STAGE).gds
HANDOFF_BUMPS ?= signoff/$(LEVEL_TOP).power.toml
STA           ?= sta

HANDOFF_MODES         := func_a func_b shift
HANDOFF_MODEL_MODES   := func_a func_b
HANDOFF_MODEL_CORNERS := ss tt ff

HANDOFF_LAYOUT  := $(addprefix $(HANDOFF_DIR)/$(LEVEL_TOP).,lef v spef gds)
HANDOFF_MODEL_STEMS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(addprefix $(mode)_,$(HANDOFF_MODEL_CORNERS)))
HANDOFF_MODELS  := $(foreach stem,$(HANDOFF_MODEL_STEMS),$(HANDOFF_DIR)/$(LEVEL_TOP)_$(stem).lib)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(LEVEL_TOP)_$(mode).sdc)
HANDOFF_CHECKS  := $(HANDOFF_WORK)/check_lef.log \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback_$(mode).log)
HANDOFF_EXPECTED := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback_$(mode).expected)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt

# The trial top of the model check instantiates the level's cell.
HANDOFF_MODEL_TOP := $(HANDOFF_WORK)/model_top.v

# Sessions of the hand-off keep their logs in their own work folder, apart
# from those of the flow.
HANDOFF_FLOW = $(FLOW) WORK_HOME=$(abspath $(HANDOFF_WORK)) \
               HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
               HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(LEVEL_TOP).v) \
               HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(LEVEL_TOP).spef)
HANDOFF_LOGS = $(HANDOFF_WORK)/logs/asap7/$(LEVEL_TOP)/base

# A stem such as func_a_ss names the mode and the corner.
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode   = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))

.PHONY: handoff handoff-views handoff-test
.SECONDARY: $(HANDOFF_EXPECTED) \
            $(foreach stem,$(HANDOFF_MODEL_STEMS),$(addprefix $(HANDOFF_WORK)/models/,$(LEVEL_TOP)_$(stem).lib block_$(stem).tsv \
              period_$(stem).tsv model_$(stem).tsv))

# Rules that add a file to the folder also make it a prerequisite of the
# manifest, which is written last and lists the whole folder.
handoff-views: $(HANDOFF_MANIFEST)

# The timing models are then checked against a sign-off run of the layout.
handoff: handoff-views
	$(MAKE) check-models

#------------------------------------------------------------------------------
# Layout views
#------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(LEVEL_TOP).lef $(HANDOFF_DIR)/$(LEVEL_TOP).v &: $(HANDOFF_DB) flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=layout \
	  HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/$(LEVEL_TOP).lef) > /dev/null
	@grep "^Supply pin" $(HANDOFF_LOGS)/layout.log

# The parasitics are extracted from the DEF as the ECO stage and sign-off
# extract them, because the router's own extraction moved the worst setup
# slack of function A by 4 ps. The kit has one set of extraction rules, so
# one SPEF serves the SS, TT and FF corners.
$(HANDOFF_DIR)/$(LEVEL_TOP).spef: $(HANDOFF_DB) flow/eco_extract.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_FLOW) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=extract ECO_DEF=$(abspath $(HANDOFF_DEF)) ECO_SPEF=$(abspath $@) \
	  ECO_TIMING_DB=$(abspath $(HANDOFF_WORK))/extract.odb > /dev/null

# The GDS is merged by the last stage together with its database.
$(HANDOFF_DIR)/$(LEVEL_TOP).gds: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

#------------------------------------------------------------------------------
# Timing views
#------------------------------------------------------------------------------

# The router writes a model without the variation of its clock-to-output
# arcs (section 4 of the release 1.1 record), so its arcs are corrected port
# by port onto the block's own slack, timed in OpenSTA with sign-off's
# derates. Both sides are timed with zero budgets, the model in the trial top
# that the model check uses.
HANDOFF_MODEL_WORK := $(HANDOFF_WORK)/models

$(HANDOFF_MODEL_WORK)/$(LEVEL_TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(LEVEL_TOP).spef flow/handoff_timing.tcl $(SDC_SOURCES)
	@mkdir -p $(@D)
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=model_$* \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_MODEL=$(abspath $@) > /dev/null
	@grep "^Mode" $(HANDOFF_LOGS)/model_$*.log

HANDOFF_PORTS = $(HANDOFF_STA) RUN_SCRIPT=$(CURDIR)/flow/handoff_ports.tcl \
                MODEL_TOP_NETLIST=$(abspath $(HANDOFF_MODEL_TOP)) \
                MODEL_TOP_SDC=$(CURDIR)/tests/cases/upe_model_top.sdc

# The block's session also writes the minimum period at each clock pin.
$(HANDOFF_MODEL_WORK)/block_%.tsv $(HANDOFF_MODEL_WORK)/period_%.tsv: $(HANDOFF_DIR)/$(LEVEL_TOP).v \
    $(HANDOFF_DIR)/$(LEVEL_TOP).spef flow/handoff_ports.tcl flow/handoff_liberty.tcl $(SDC_SOURCES)
	@mkdir -p $(@D)
	$(HANDOFF_PORTS) RUN_LOG_NAME_STEM=ports_block_$* HANDOFF_SIDE=block \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_PORT_SLACK=$(abspath $(HANDOFF_MODEL_WORK)/block_$*.tsv) \
	  HANDOFF_PERIODS=$(abspath $(HANDOFF_MODEL_WORK)/period_$*.tsv) > /dev/null
	@grep "^Port slack\|^Minimum period" $(HANDOFF_LOGS)/ports_block_$*.log

$(HANDOFF_MODEL_WORK)/model_%.tsv: $(HANDOFF_MODEL_WORK)/$(LEVEL_TOP)_%.lib flow/handoff_ports.tcl flow/handoff_liberty.tcl \
                                   $(HANDOFF_MODEL_TOP) tests/cases/upe_model_top.sdc
	$(HANDOFF_PORTS) RUN_LOG_NAME_STEM=ports_model_$* HANDOFF_SIDE=model \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_RAW_MODEL=$(abspath $<) HANDOFF_PORT_SLACK=$(abspath $@) > /dev/null
	@grep "^Port slack" $(HANDOFF_LOGS)/ports_model_$*.log

$(HANDOFF_MODEL_TOP): tests/cases/upe_model_top.v
	@mkdir -p $(@D)
	sed 's/^  upe u_upe (/  $(LEVEL_TOP) u_upe (/' $< > $@
	grep -q '^  $(LEVEL_TOP) u_upe ($$' $@

handoff_master = $(if $(filter func_b,$(call handoff_mode,$(1))),clk_b,clk_a)
handoff_other  = $(if $(filter func_b,$(call handoff_mode,$(1))),clk_a,clk_b)

# The resets are asynchronous and released through synchronizers inside the
# block, so the models carry no arcs at their pins. The other source clock
# of a mode clocks only its gate's handshake there, and no port arc relates
# to it once the reset arcs are gone, so the timer would skip its pulse
# width and period checks; they are left out of that mode's model and stand
# in the other mode's (doc/integration.rst, section 4.4).
HANDOFF_UNTIMED := core_rst_n ring_rst_n

$(HANDOFF_DIR)/$(LEVEL_TOP)_%.lib: $(HANDOFF_MODEL_WORK)/$(LEVEL_TOP)_%.lib $(HANDOFF_MODEL_WORK)/block_%.tsv \
                          $(HANDOFF_MODEL_WORK)/model_%.tsv $(HANDOFF_MODEL_WORK)/period_%.tsv flow/handoff_shift.py
	python3 flow/handoff_shift.py $(wordlist 1,3,$^) --clocks "$(call handoff_master,$*) clk_ring" \
	  --periods $(HANDOFF_MODEL_WORK)/period_$*.tsv --untimed "$(HANDOFF_UNTIMED)" \
	  --checkless $(call handoff_other,$*) --output $@

# The constraints of each mode are written in OpenSTA at the slow corner,
# whose registers set the reference points of the port budgets.
HANDOFF_STA = $(HANDOFF_FLOW) run OPENROAD_EXE=$(STA) HANDOFF_LIBERTY=$(abspath $(HANDOFF_WORK))/liberty

HANDOFF_SDC_INPUTS := $(HANDOFF_DIR)/$(LEVEL_TOP).v $(HANDOFF_DIR)/$(LEVEL_TOP).spef flow/handoff_constraints.tcl \
                     flow/handoff_liberty.tcl $(SDC_SOURCES)

$(HANDOFF_DIR)/$(LEVEL_TOP)_%.sdc $(HANDOFF_WORK)/readback_%.expected: $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_STA) RUN_SCRIPT=$(CURDIR)/flow/handoff_constraints.tcl RUN_LOG_NAME_STEM=constraints_$* \
	  HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_DIR))/$(LEVEL_TOP)_$*.sdc \
	  READBACK_EXPECTED=$(abspath $(HANDOFF_WORK))/readback_$*.expected > /dev/null
	@grep "^Slack" $(HANDOFF_LOGS)/constraints_$*.log

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

# Any warning or error while the LEF is read fails the check, as does a
# FAIL line.
HANDOFF_CHECK_LEF = $(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_lef.tcl \
                    CHECK_BUMPS=$(abspath $(HANDOFF_BUMPS))

define handoff_judge
grep -E '^(PASS|FAIL|      |Error)|^\[(WARNING|ERROR)' $(1) ; \
! grep -qE '^(FAIL|Error)|^\[(WARNING|ERROR)' $(1)
endef

$(HANDOFF_WORK)/check_lef.log: $(HANDOFF_DIR)/$(LEVEL_TOP).lef scripts/check_lef.tcl $(HANDOFF_BUMPS)
	@mkdir -p $(@D)
	$(HANDOFF_CHECK_LEF) RUN_LOG_NAME_STEM=check_lef CHECK_LEF=$(abspath $<) > $@.new 2>&1 \
	  || { $(call handoff_judge,$@.new); exit 1; }
	$(call handoff_judge,$@.new)
	mv $@.new $@

# The written constraints are read back in OpenSTA and must give the worst
# slacks of the project's own. They may source nothing, and OpenSTA may not
# warn while it reads them.
HANDOFF_READBACK = $(HANDOFF_STA) RUN_SCRIPT=$(CURDIR)/flow/handoff_readback.tcl

$(HANDOFF_WORK)/readback_%.log: $(HANDOFF_DIR)/$(LEVEL_TOP)_%.sdc $(HANDOFF_WORK)/readback_%.expected \
                                flow/handoff_readback.tcl flow/handoff_liberty.tcl
	! grep -nE '^ *source|/opt/signoff' $<
	$(HANDOFF_READBACK) RUN_LOG_NAME_STEM=readback_$* READBACK_SDC=$(abspath $<) \
	  READBACK_EXPECTED=$(abspath $(HANDOFF_WORK))/readback_$*.expected > /dev/null \
	  || { grep -h '^FAIL' $(HANDOFF_LOGS)/readback_$*.log; exit 1; }
	! grep -E '^(Warning|Error)' $(HANDOFF_LOGS)/readback_$*.log
	grep -hE '^(Slack|PASS)' $(HANDOFF_LOGS)/readback_$*.log
	cp $(HANDOFF_LOGS)/readback_$*.log $@

#------------------------------------------------------------------------------
# Manifest
#------------------------------------------------------------------------------

# A file in the folder that is no prerequisite here is left from an earlier
# run and fails the rule. The commit is marked dirty when the work tree
# differs from it.
$(HANDOFF_MANIFEST): $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_CHECKS) FORCE
	printf '%s\n' $(patsubst $(HANDOFF_DIR)/%,%,$(filter $(HANDOFF_DIR)/%,$^)) | LC_ALL=C sort \
	  > $(HANDOFF_WORK)/manifest.expected
	cd $(HANDOFF_DIR) && find . -type f ! -name $(@F) | sed 's|^\./||' | LC_ALL=C sort \
	  > $(abspath $(HANDOFF_WORK))/manifest.found
	LC_ALL=C comm -13 $(HANDOFF_WORK)/manifest.expected $(HANDOFF_WORK)/manifest.found \
	  > $(HANDOFF_WORK)/manifest.stale
	if [ -s $(HANDOFF_WORK)/manifest.stale ]; then \
	  echo "No rule writes these files of $(HANDOFF_DIR):"; cat $(HANDOFF_WORK)/manifest.stale; exit 1; \
	fi
	commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ echo "# $(LEVEL_TOP) hand-off views, built from commit $$commit"; \
	  echo "# database $(HANDOFF_DB)"; \
	  cd $(HANDOFF_DIR) && xargs sha256sum < $(abspath $(HANDOFF_WORK))/manifest.found; } > $@.new
	mv $@.new $@
	cat $@

#------------------------------------------------------------------------------
# Checks on bad inputs
#------------------------------------------------------------------------------

# The LEF check must fail on an abstract without the VSS pin, and the
# read-back on constraints that lost their derates.
HANDOFF_TESTS := $(abspath $(HANDOFF_WORK))/tests

handoff-test: $(HANDOFF_DIR)/$(LEVEL_TOP).lef $(HANDOFF_WORK)/readback_func_a.log \
              $(HANDOFF_WORK)/readback_func_a.expected
	@mkdir -p $(HANDOFF_TESTS)
	awk '/^  PIN VSS$$/ { skip = 1 } !skip { print } /^  END VSS$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/$(LEVEL_TOP).lef > $(HANDOFF_TESTS)/no_vss.lef
	! $(HANDOFF_CHECK_LEF) RUN_LOG_NAME_STEM=check_lef_test CHECK_LEF=$(HANDOFF_TESTS)/no_vss.lef \
	  > $(HANDOFF_TESTS)/no_vss.log 2>&1
	grep "^FAIL  supply pins" $(HANDOFF_TESTS)/no_vss.log
	grep -v '^set_timing_derate' $(HANDOFF_DIR)/$(LEVEL_TOP)_func_a.sdc > $(HANDOFF_TESTS)/no_derates.sdc
	! $(HANDOFF_READBACK) RUN_LOG_NAME_STEM=readback_test READBACK_SDC=$(HANDOFF_TESTS)/no_derates.sdc \
	  READBACK_EXPECTED=$(abspath $(HANDOFF_WORK))/readback_func_a.expected \
	  > $(HANDOFF_TESTS)/no_derates.log 2>&1
	grep "^FAIL  no_derates.sdc" $(HANDOFF_TESTS)/no_derates.log

#------------------------------------------------------------------------------
# Diagnosis of the models
#------------------------------------------------------------------------------

# The router's model of function A written again without derates, and the
# block timed without them, beside the model and block of the hand-off
HANDOFF_DIAGNOSIS := $(HANDOFF_WORK)/diagnosis
DIAGNOSIS_STEMS   := func_a_ss func_a_ff

$(HANDOFF_DIAGNOSIS)/$(LEVEL_TOP)_%_bare.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(LEVEL_TOP).spef flow/handoff_timing.tcl \
                                     flow/no_derates.tcl $(SDC_SOURCES)
	@mkdir -p $(@D)
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=model_bare_$* \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_DERATES=off \
	  HANDOFF_MODEL=$(abspath $@) > /dev/null
	@grep "^Mode" $(HANDOFF_LOGS)/model_bare_$*.log

$(HANDOFF_DIAGNOSIS)/bare_%.tsv: $(HANDOFF_DIR)/$(LEVEL_TOP).v $(HANDOFF_DIR)/$(LEVEL_TOP).spef flow/handoff_ports.tcl \
                                 flow/handoff_liberty.tcl flow/no_derates.tcl $(SDC_SOURCES)
	@mkdir -p $(@D)
	$(HANDOFF_PORTS) RUN_LOG_NAME_STEM=ports_bare_$* HANDOFF_SIDE=block HANDOFF_DERATES=off \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_PORT_SLACK=$(abspath $@) > /dev/null
	@grep "^Port slack" $(HANDOFF_LOGS)/ports_bare_$*.log

DIAGNOSIS_INPUTS := $(foreach stem,$(DIAGNOSIS_STEMS), \
                      $(HANDOFF_DIAGNOSIS)/$(LEVEL_TOP)_$(stem)_bare.lib $(HANDOFF_DIAGNOSIS)/bare_$(stem).tsv \
                      $(addprefix $(HANDOFF_MODEL_WORK)/,$(LEVEL_TOP)_$(stem).lib block_$(stem).tsv model_$(stem).tsv))

.PHONY: diagnose-models
diagnose-models: $(DIAGNOSIS_INPUTS) flow/model_compare.py
	for stem in $(DIAGNOSIS_STEMS); do \
	  echo "Tables of the $$stem model that change when it is written without derates"; \
	  python3 flow/model_compare.py arcs $(HANDOFF_MODEL_WORK)/$(LEVEL_TOP)_$$stem.lib \
	    $(HANDOFF_DIAGNOSIS)/$(LEVEL_TOP)_$${stem}_bare.lib || exit 1; \
	  echo; echo "Port slack of the $$stem model in the trial top, zero budgets, in ps"; \
	  python3 flow/model_compare.py ports $(HANDOFF_MODEL_WORK)/block_$$stem.tsv \
	    $(HANDOFF_DIAGNOSIS)/bare_$$stem.tsv $(HANDOFF_MODEL_WORK)/model_$$stem.tsv || exit 1; \
	  echo; \
	done > $(HANDOFF_DIAGNOSIS)/tables.txt
	cat $(HANDOFF_DIAGNOSIS)/tables.txt
	$(MAKE) diagnose-paths
