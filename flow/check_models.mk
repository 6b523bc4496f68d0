#==============================================================================
# check_models.mk  Check of the hand-off timing models
#==============================================================================

HANDOFF_DIR    ?= $(RESULTS)/handoff
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/whole

# {mode} and {corner} stand for the names below. A corner is ss, tt or ff,
# or slow, typ or fast.
MODEL_LIBERTY ?= $(HANDOFF_DIR)/$(LEVEL_TOP)_{mode}_{corner}.lib
MODEL_LEF     ?= $(HANDOFF_DIR)/$(LEVEL_TOP).lef
MODEL_NETLIST ?= $(HANDOFF_DIR)/$(LEVEL_TOP).v
MODEL_SPEF    ?= $(HANDOFF_DIR)/$(LEVEL_TOP).spef
MODEL_MODES   ?= func_a func_b
MODEL_CORNERS ?= ss tt ff
MODEL_CHECKS  ?= $(RESULTS)/checks/models
MODEL_THREADS ?= 8
STA           ?= sta

KIT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

#------------------------------------------------------------------------------
# Models against sign-off
#------------------------------------------------------------------------------

# SIGNOFF_REPORT=none leaves out the comparison with sign-off's own tables,
# for a run inside sign-off, which has written none yet.
MODEL_SETTINGS = DESIGN=$(LEVEL_TOP) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	MODEL_LEF=$(MODEL_LEF) MODEL_NETLIST=$(MODEL_NETLIST) MODEL_SPEF=$(MODEL_SPEF) \
	MODEL_MODES='$(MODEL_MODES)' MODEL_CORNERS='$(MODEL_CORNERS)' \
	MODEL_TOP_NETLIST=$(HANDOFF_MODEL_TOP) MODEL_TOP_SDC=tests/cases/upe_model_top.sdc \
	KIT_LIBERTY='$(KIT_NLDM)/asap7sc7p5t_*VT_{CORNER}_nldm_2*.lib*' \
	MACRO_LIBERTY=$(KIT_NLDM)/fakeram_256x64.lib THREADS=$(MODEL_THREADS)
MODEL_CHECK = $(MODEL_SETTINGS) $(STA) -no_splash -exit -no_init scripts/check_models.tcl

.PHONY: check-models check-models-test

# Each mode and corner times the block flat for about three minutes, four
# at a time with eight threads.
check-models: $(HANDOFF_MODEL_TOP)
	@mkdir -p $(MODEL_CHECKS)
	MODEL_LIBERTY='$(MODEL_LIBERTY)' CHECK_DIR=$(MODEL_CHECKS) $(MODEL_CHECK) \
	  > $(MODEL_CHECKS)/check_models.log 2>&1; \
	status=$$?; cat $(MODEL_CHECKS)/check_models.log; \
	grep -q '^PASS  timing models' $(MODEL_CHECKS)/check_models.log && exit $$status; exit 1

# The check must fail on a model whose ingress inputs lost their hold arcs,
# and on the router's model as written, which keeps arcs at the reset pins
# and takes the minimum period of clk_a from the registers that it clocks
# directly. Both run on function A at the first corner only.
TEST_CORNER   := $(firstword $(MODEL_CORNERS))
DAMAGED_MODEL  = $(MODEL_CHECKS)/tests/$(LEVEL_TOP)_func_a_$(TEST_CORNER).lib
RAW_MODEL      = $(HANDOFF_WORK)/models/$(LEVEL_TOP)_func_a_$(TEST_CORNER).lib

check-models-test: MODEL_MODES := func_a
check-models-test: MODEL_CORNERS := $(TEST_CORNER)
check-models-test: SIGNOFF_REPORT := none
check-models-test: $(HANDOFF_MODEL_TOP)
	@mkdir -p $(MODEL_CHECKS)/tests
	cp $(subst {mode},func_a,$(subst {corner},$(TEST_CORNER),$(MODEL_LIBERTY))) $(DAMAGED_MODEL)
	tclsh tests/faults/drop_ingress_hold.tcl $(DAMAGED_MODEL)
	! MODEL_LIBERTY='$(MODEL_CHECKS)/tests/$(LEVEL_TOP)_{mode}_{corner}.lib' CHECK_DIR=$(MODEL_CHECKS)/tests \
	  $(MODEL_CHECK) > $(MODEL_CHECKS)/tests/drop_ingress_hold.log 2>&1
	grep "^FAIL  func_a $(TEST_CORNER) ingress: no hold arc at" $(MODEL_CHECKS)/tests/drop_ingress_hold.log
	@mkdir -p $(MODEL_CHECKS)/tests/raw
	cp $(RAW_MODEL) $(MODEL_CHECKS)/tests/raw/$(LEVEL_TOP)_func_a_$(TEST_CORNER).lib
	! MODEL_LIBERTY='$(MODEL_CHECKS)/tests/raw/$(LEVEL_TOP)_{mode}_{corner}.lib' CHECK_DIR=$(MODEL_CHECKS)/tests/raw \
	  $(MODEL_CHECK) > $(MODEL_CHECKS)/tests/raw_model.log 2>&1
	grep "^FAIL  func_a $(TEST_CORNER): [0-9]* arcs at core_rst_n, which a functional model leaves untimed" \
	  $(MODEL_CHECKS)/tests/raw_model.log
	grep "^FAIL  func_a $(TEST_CORNER) clk_a: minimum period" $(MODEL_CHECKS)/tests/raw_model.log

#------------------------------------------------------------------------------
# Diagnosis
#------------------------------------------------------------------------------

# Port paths of function A through the block, with and without its derates,
# beside the router's model as written, at the slow and fast corners
MODEL_DIAGNOSIS ?= $(HANDOFF_WORK)/diagnosis

.PHONY: diagnose-paths
diagnose-paths: $(HANDOFF_MODEL_TOP)
	@mkdir -p $(MODEL_DIAGNOSIS)/paths
	$(MODEL_SETTINGS) MODEL_CORNERS='ss ff' CHECK_DIR=$(MODEL_DIAGNOSIS)/paths \
	  RAW_MODEL='$(HANDOFF_WORK)/models/$(LEVEL_TOP)_{mode}_{corner}.lib' \
	  $(STA) -no_splash -exit -no_init scripts/diagnose_models.tcl > $(MODEL_DIAGNOSIS)/paths.txt 2>&1; \
	status=$$?; cat $(MODEL_DIAGNOSIS)/paths.txt; exit $$status
