#==============================================================================
# level.mk  Testbench check against a top of the wrong level
#==============================================================================

# The bench reads the bank count from the ID register and must stop when it
# differs from the count that its build names. Here the 8-bank bench is built
# against the 7-bank top, and the run passes only by failing with that message.
BENCH_LEVEL_DIR     := $(BUILD)/bench_level
BENCH_LEVEL_TOP     := upe
BENCH_LEVEL_BANKS   ?= 8
BENCH_LEVEL_RUN     := +test=one_bearer
BENCH_LEVEL_MODELS  := sim/asap7_cells.v sim/fakeram_256x64.v
BENCH_LEVEL_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                         print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)

.PHONY: bench-level-test

bench-level-test:
	@mkdir -p $(BENCH_LEVEL_DIR)
	! $(SIM_BASE) --top upe_tb +define+UPE_TOP=$(BENCH_LEVEL_TOP) +define+UPE_BANKS=$(BENCH_LEVEL_BANKS) \
	  $(BENCH_LEVEL_MODELS) $(BENCH_LEVEL_SOURCES) $(BENCH_LEVEL_RUN) \
	  > $(BENCH_LEVEL_DIR)/upe_at_$(BENCH_LEVEL_BANKS).log 2>&1
	grep "^BENCH FAIL ID reads .*, so 7 context banks where the level has $(BENCH_LEVEL_BANKS) " \
	  $(BENCH_LEVEL_DIR)/upe_at_$(BENCH_LEVEL_BANKS).log
