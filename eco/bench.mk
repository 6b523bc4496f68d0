#==============================================================================
# bench.mk  Testbench runs of the patched sources
#==============================================================================

# The patched bench and model run rqi_revision on the patched RTL, where it
# must pass, and on the released RTL, where it must fail with its own lines
# for byte 42 and for REVISION. Both take the file list and defines of upe8.
BENCH_ECO1_SOURCE  := $(BUILD)/upe8_eco1/src
BENCH_ECO1_DIR     := $(BUILD)/upe8_eco1/bench
BENCH_ECO1_RUN     := +test=rqi_revision
BENCH_ECO1_MODELS  := sim/asap7_cells.v sim/fakeram_256x64.v
BENCH_ECO1_LEVEL   := $(shell python3 -c 'import json; d = json.load(open("designs/upe8.json")); \
                        print(" ".join(d["files"]))' 2>/dev/null)
BENCH_ECO1_FILES   := $(shell python3 -c 'import json; d = json.load(open("designs/upe8.json")); \
                        print(" ".join(d["bench"]["files"]))' 2>/dev/null)
BENCH_ECO1_DEFINES := $(shell python3 -c 'import json; d = json.load(open("designs/upe8.json")); \
                        print(" ".join("+define+" + x for x in d["bench"]["defines"]))' 2>/dev/null)
BENCH_ECO1_BENCH   := $(addprefix $(BENCH_ECO1_SOURCE)/,$(BENCH_ECO1_FILES))
BENCH_ECO1_RTL     := $(addprefix $(BENCH_ECO1_SOURCE)/,$(BENCH_ECO1_LEVEL))
BENCH_ECO1_FROZEN  := $(BENCH_ECO1_LEVEL)

# run RTL LOG
define eco1_run
$(SIM_BASE) --top upe_tb $(BENCH_ECO1_DEFINES) $(BENCH_ECO1_MODELS) $(1) $(BENCH_ECO1_BENCH) \
  $(BENCH_ECO1_RUN) > $(2) 2>&1
endef

.PHONY: bench-eco1 bench-eco1-test

bench-eco1: $(BENCH_ECO1_SOURCE)/.patched
	@mkdir -p $(BENCH_ECO1_DIR)
	$(call eco1_run,$(BENCH_ECO1_RTL),$(BENCH_ECO1_DIR)/patched.log)
	grep -x 'BENCH PASS' $(BENCH_ECO1_DIR)/patched.log

# A failing run ends with $finish, so the simulator still returns 0 and the
# log decides. The lines must show bit 6 of byte 42 clear where it was
# expected set, and REVISION unmapped after power-on and during core reset.
BENCH_ECO1_TEST_LOG := $(BENCH_ECO1_DIR)/released.log

bench-eco1-test: $(BENCH_ECO1_SOURCE)/.patched
	@mkdir -p $(BENCH_ECO1_DIR)
	$(call eco1_run,$(BENCH_ECO1_FROZEN),$(BENCH_ECO1_TEST_LOG))
	! grep -x 'BENCH PASS' $(BENCH_ECO1_TEST_LOG)
	grep -E '^BENCH FAIL ([0-9]+ errors|too many errors)$$' $(BENCH_ECO1_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 3 data 00000000 after power-on, expected status 0 and data 00000001 ' \
	  $(BENCH_ECO1_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 3 data 00000000 during core reset in mode A, expected status 0 and data 00000001 ' \
	  $(BENCH_ECO1_TEST_LOG)
	grep -E '^BENCH FAIL byte 42 of slot [0-9a-f]{3} reads 0x[0-3][0-9a-f] where 0x[4-7][0-9a-f] was expected \(downlink container, rqi 1, mode A, packet [0-9]+\) ' \
	  $(BENCH_ECO1_TEST_LOG)

#==============================================================================
# Revision B (upe8b)
#==============================================================================

# The revision B bench and model expect the REVISION value of designs/upe8b.json.
# They run rqi_revision on the upe8b sources, where it must pass, and on the
# RTL of upe8_eco1, where REVISION reads 1 and the run must fail.
BENCH_UPE8B_DESCRIPTION := designs/upe8b.json
BENCH_UPE8B_DIR         := $(BUILD)/upe8b/bench
BENCH_UPE8B_RUN         := +test=rqi_revision
BENCH_UPE8B_MODELS      := sim/asap7_cells.v sim/fakeram_256x64.v
BENCH_UPE8B_RTL         := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_UPE8B_DESCRIPTION)")); \
                             print(" ".join(d["files"]))' 2>/dev/null)
BENCH_UPE8B_BENCH       := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_UPE8B_DESCRIPTION)")); \
                             print(" ".join(d["bench"]["files"]))' 2>/dev/null)
BENCH_UPE8B_DEFINES     := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_UPE8B_DESCRIPTION)")); \
                             print(" ".join("+define+" + x for x in d["bench"]["defines"]))' 2>/dev/null)
BENCH_UPE8B_ECO1_RTL    := $(shell python3 -c 'import json; d = json.load(open("designs/upe8_eco1.json")); \
                             print(" ".join(d["files"]))' 2>/dev/null)

# run RTL LOG
define upe8b_run
$(SIM_BASE) --top upe_tb $(BENCH_UPE8B_DEFINES) $(BENCH_UPE8B_MODELS) $(1) $(BENCH_UPE8B_BENCH) \
  $(BENCH_UPE8B_RUN) > $(2) 2>&1
endef

.PHONY: bench-upe8b bench-upe8b-test

bench-upe8b: $(BUILD)/upe8b/src/.patched
	@mkdir -p $(BENCH_UPE8B_DIR)
	test -n "$(BENCH_UPE8B_RTL)" -a -n "$(BENCH_UPE8B_BENCH)"
	echo "$(BENCH_UPE8B_DEFINES)" | grep -q -- '+define+UPE_REVISION=2'
	$(call upe8b_run,$(BENCH_UPE8B_RTL),$(BENCH_UPE8B_DIR)/upe8b.log)
	grep -x 'BENCH PASS' $(BENCH_UPE8B_DIR)/upe8b.log

# The only failures allowed are the REVISION reads, which must show 1 where 2
# was expected after power-on and during a core reset in both modes.
BENCH_UPE8B_TEST_LOG := $(BENCH_UPE8B_DIR)/eco1_rtl.log

bench-upe8b-test: $(BUILD)/upe8b/src/.patched $(BUILD)/upe8_eco1/src/.patched
	@mkdir -p $(BENCH_UPE8B_DIR)
	test -n "$(BENCH_UPE8B_ECO1_RTL)" -a -n "$(BENCH_UPE8B_BENCH)"
	$(call upe8b_run,$(BENCH_UPE8B_ECO1_RTL),$(BENCH_UPE8B_TEST_LOG))
	! grep -x 'BENCH PASS' $(BENCH_UPE8B_TEST_LOG)
	grep -E '^BENCH FAIL ([0-9]+ errors|too many errors)$$' $(BENCH_UPE8B_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 0 data 00000001 after power-on, expected status 0 and data 00000002 ' \
	  $(BENCH_UPE8B_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 0 data 00000001 during core reset in mode A, expected status 0 and data 00000002 ' \
	  $(BENCH_UPE8B_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 0 data 00000001 during core reset in mode B, expected status 0 and data 00000002 ' \
	  $(BENCH_UPE8B_TEST_LOG)
	! grep '^BENCH FAIL ' $(BENCH_UPE8B_TEST_LOG) | grep -v -E '^BENCH FAIL (REVISION read gave status 0 data 00000001 |[0-9]+ errors$$)'

#==============================================================================
# Revision B1 (upe8b1)
#==============================================================================

# The revision B1 bench and model run source_spread on the upe8b1 sources,
# where it must pass, and on the RTL of upe8b, where byte 21 ignores
# SOURCE_SPREAD and REVISION reads 2, so the run must fail.
BENCH_UPE8B1_DESCRIPTION := designs/upe8b1.json
BENCH_UPE8B1_DIR         := $(BUILD)/upe8b1/bench
BENCH_UPE8B1_RUN         := +test=source_spread
BENCH_UPE8B1_MODELS      := sim/asap7_cells.v sim/fakeram_256x64.v
BENCH_UPE8B1_RTL         := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_UPE8B1_DESCRIPTION)")); \
                              print(" ".join(d["files"]))' 2>/dev/null)
BENCH_UPE8B1_BENCH       := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_UPE8B1_DESCRIPTION)")); \
                              print(" ".join(d["bench"]["files"]))' 2>/dev/null)
BENCH_UPE8B1_DEFINES     := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_UPE8B1_DESCRIPTION)")); \
                              print(" ".join("+define+" + x for x in d["bench"]["defines"]))' 2>/dev/null)
BENCH_UPE8B1_UPE8B_RTL   := $(shell python3 -c 'import json; d = json.load(open("designs/upe8b.json")); \
                              print(" ".join(d["files"]))' 2>/dev/null)

# run RTL LOG
define upe8b1_run
$(SIM_BASE) --top upe_tb $(BENCH_UPE8B1_DEFINES) $(BENCH_UPE8B1_MODELS) $(1) $(BENCH_UPE8B1_BENCH) \
  $(BENCH_UPE8B1_RUN) > $(2) 2>&1
endef

.PHONY: bench-upe8b1 bench-upe8b1-test

bench-upe8b1: $(BUILD)/upe8b1/src/.patched
	@mkdir -p $(BENCH_UPE8B1_DIR)
	test -n "$(BENCH_UPE8B1_RTL)" -a -n "$(BENCH_UPE8B1_BENCH)"
	echo "$(BENCH_UPE8B1_DEFINES)" | grep -q -- '+define+UPE_REVISION=3'
	$(call upe8b1_run,$(BENCH_UPE8B1_RTL),$(BENCH_UPE8B1_DIR)/upe8b1.log)
	grep -x 'BENCH PASS' $(BENCH_UPE8B1_DIR)/upe8b1.log

# The run stops at the error limit in mode A. Its lines must show REVISION
# reading 2 where 3 was expected after power-on and during a core reset, and
# the first packets behind the write that sets SOURCE_SPREAD (slots 001 and
# 102, port 0x1F90 written) carrying byte 21 as written instead of XORed with
# the slot. The model's line for the same byte is the only other failure
# allowed.
BENCH_UPE8B1_TEST_LOG := $(BENCH_UPE8B1_DIR)/upe8b_rtl.log

bench-upe8b1-test: $(BUILD)/upe8b1/src/.patched $(BUILD)/upe8b/src/.patched
	@mkdir -p $(BENCH_UPE8B1_DIR)
	test -n "$(BENCH_UPE8B1_UPE8B_RTL)" -a -n "$(BENCH_UPE8B1_BENCH)"
	$(call upe8b1_run,$(BENCH_UPE8B1_UPE8B_RTL),$(BENCH_UPE8B1_TEST_LOG))
	! grep -x 'BENCH PASS' $(BENCH_UPE8B1_TEST_LOG)
	grep -E '^BENCH FAIL ([0-9]+ errors|too many errors)$$' $(BENCH_UPE8B1_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 0 data 00000002 after power-on, expected status 0 and data 00000003 ' \
	  $(BENCH_UPE8B1_TEST_LOG)
	grep '^BENCH FAIL REVISION read gave status 0 data 00000002 during core reset in mode A, expected status 0 and data 00000003 ' \
	  $(BENCH_UPE8B1_TEST_LOG)
	grep -E '^BENCH FAIL byte 21 of slot 001 reads 0x35 where 0x34 was expected \(SOURCE_SPREAD 1, after a write with bit 8 set, mode A, packet [0-9]+\) ' \
	  $(BENCH_UPE8B1_TEST_LOG)
	grep -E '^BENCH FAIL byte 21 of slot 102 reads 0x35 where 0x37 was expected \(SOURCE_SPREAD 1, after a write with bit 8 set, mode A, packet [0-9]+\) ' \
	  $(BENCH_UPE8B1_TEST_LOG)
	! grep '^BENCH FAIL ' $(BENCH_UPE8B1_TEST_LOG) | grep -v -E '^BENCH FAIL (REVISION read gave status 0 data 00000002 |byte 21 of slot [0-9a-f]{3} reads 0x[0-9a-f]{2} where |packet [0-9]+ slot [0-9a-f]{3} beat 0 byte 21 \(outer byte 21\) |[0-9]+ errors$$|too many errors$$)'
