#==============================================================================
# level.mk  Testbench runs across the two levels
#==============================================================================

#------------------------------------------------------------------------------
# Bench of the wrong level
#------------------------------------------------------------------------------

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

#------------------------------------------------------------------------------
# Bank-conflict stalls
#------------------------------------------------------------------------------

# The stalls run sends one packet sequence, fixed by the seed, to both
# levels, once with uniform slots and once with hot bearers.
BENCH_STALLS_DIR     := $(BUILD)/bench_stalls
BENCH_STALLS_SEED    ?= 1
BENCH_STALLS_PACKETS ?= 200000
BENCH_STALLS_HOT     ?= 4
BENCH_STALLS_OUT     := $(BENCH_STALLS_DIR)/seed_$(BENCH_STALLS_SEED)
BENCH_STALLS_RUNS    := upe_uniform upe_hot upe8_uniform upe8_hot
BENCH_STALLS_TRAFFIC.uniform :=
BENCH_STALLS_TRAFFIC.hot     := +hot_bearers=$(BENCH_STALLS_HOT)

# defines and files of a level's bench, from its description
bench_build = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
                print(" ".join(["+define+" + x for x in b["defines"]] + d["files"] + b["files"]))' \
                $(DESCRIPTION.$(1)))

# run LEVEL_TRAFFIC PACKETS OUT
define stall_run
$(SIM_BASE) --top upe_tb $(BENCH_LEVEL_MODELS) $(call bench_build,$(firstword $(subst _, ,$(1)))) \
  +test=stalls +stall_packets=$(2) +seed=$(BENCH_STALLS_SEED) $(BENCH_STALLS_TRAFFIC.$(lastword $(subst _, ,$(1)))) \
  > $(3)/$(1).log 2>&1

endef

# Prints one row a log. A log without its pass line, without exactly one
# figures line, or with another packet count stops the table, so a run that
# ended early is never read as one without stalls. Runs of one traffic must
# report the same sequence digest at both levels.
# table LOGS PACKETS
define stall_table
( printf '%-6s %-6s %-8s %8s %7s %11s %5s %s\n' Level Banks Traffic Packets Stalls 'Per 10,000' Seed Sequence; \
  for log in $(1); do \
    grep -qx 'BENCH PASS' $$log || { echo "$$log: no BENCH PASS line" >&2; exit 1; }; \
    figures=$$(sed -n -E 's/^NOTE stalls: ([0-9]+) packets, ([0-9]+) stall cycles, ([0-9]+\.[0-9]) per 10000 packets, [0-9]+ advancing cycles, ([0-9]+) banks, [0-9]+ hot bearers, seed ([0-9]+), sequence ([0-9a-f]{16}) .*/\1 \2 \3 \4 \5 \6/p' $$log); \
    [ "$$(printf '%s\n' "$$figures" | grep -c .)" = 1 ] || { echo "$$log: no single stalls line" >&2; exit 1; }; \
    set -- $$figures; \
    [ "$$1" = $(2) ] || { echo "$$log: $$1 packets where $(2) were asked for" >&2; exit 1; }; \
    name=$$(basename $$log .log); \
    case $$name in \
      *_uniform) first=$${uniform:-$$6}; uniform=$$6 ;; \
      *_hot)     first=$${hot:-$$6}; hot=$$6 ;; \
      *)         echo "$$log: no traffic in its name" >&2; exit 1 ;; \
    esac; \
    [ "$$6" = "$$first" ] || { echo "$$log: sequence $$6, where the other level had $$first" >&2; exit 1; }; \
    printf '%-6s %-6s %-8s %8s %7s %11s %5s %s\n' $${name%_*} $$4 $${name##*_} $$1 $$2 $$3 $$5 $$6; \
  done )
endef

.PHONY: bench-stalls bench-stalls-test

bench-stalls:
	@mkdir -p $(BENCH_STALLS_OUT)
	$(foreach run,$(BENCH_STALLS_RUNS),$(call stall_run,$(run),$(BENCH_STALLS_PACKETS),$(BENCH_STALLS_OUT)))
	@$(call stall_table,$(addprefix $(BENCH_STALLS_OUT)/,$(addsuffix .log,$(BENCH_STALLS_RUNS))),$(BENCH_STALLS_PACKETS)) \
	  > $(BENCH_STALLS_OUT)/table.txt
	@cat $(BENCH_STALLS_OUT)/table.txt

# A short run of the block must give a table, and the table must stop on
# copies of its log with each fault that it looks for.
BENCH_STALLS_TEST := $(BENCH_STALLS_DIR)/test

bench-stalls-test:
	@mkdir -p $(BENCH_STALLS_TEST)
	$(call stall_run,upe_hot,2000,$(BENCH_STALLS_TEST))
	@$(call stall_table,$(BENCH_STALLS_TEST)/upe_hot.log,2000)

	sed 's/^BENCH PASS$$/BENCH FAIL 1 errors/' $(BENCH_STALLS_TEST)/upe_hot.log > $(BENCH_STALLS_TEST)/failed_hot.log
	@! $(call stall_table,$(BENCH_STALLS_TEST)/failed_hot.log,2000) 2> $(BENCH_STALLS_TEST)/failed.err
	grep ': no BENCH PASS line$$' $(BENCH_STALLS_TEST)/failed.err

	grep -v '^NOTE stalls:' $(BENCH_STALLS_TEST)/upe_hot.log > $(BENCH_STALLS_TEST)/no_figures_hot.log
	@! $(call stall_table,$(BENCH_STALLS_TEST)/no_figures_hot.log,2000) 2> $(BENCH_STALLS_TEST)/no_figures.err
	grep ': no single stalls line$$' $(BENCH_STALLS_TEST)/no_figures.err

	sed 's/^NOTE stalls: 2000 packets/NOTE stalls: 1999 packets/' $(BENCH_STALLS_TEST)/upe_hot.log \
	  > $(BENCH_STALLS_TEST)/short_hot.log
	@! $(call stall_table,$(BENCH_STALLS_TEST)/short_hot.log,2000) 2> $(BENCH_STALLS_TEST)/short.err
	grep ': 1999 packets where 2000 were asked for$$' $(BENCH_STALLS_TEST)/short.err

	sed -E 's/sequence [0-9a-f]{16}/sequence 0123456789abcdef/' $(BENCH_STALLS_TEST)/upe_hot.log \
	  > $(BENCH_STALLS_TEST)/other_hot.log
	@! $(call stall_table,$(BENCH_STALLS_TEST)/upe_hot.log $(BENCH_STALLS_TEST)/other_hot.log,2000) \
	  2> $(BENCH_STALLS_TEST)/other.err
	grep ': sequence 0123456789abcdef, where the other level had ' $(BENCH_STALLS_TEST)/other.err
