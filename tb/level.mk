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

# The stalls run sends one bearer sequence, fixed by the seed, to both levels,
# once with uniform bearers and once with hot bearers. Confined bearers take
# slots 0 to 1,791, spread bearers go round every bank of the level, and the
# last case spreads 2,048 bearers over upe8. A run is named
# LEVEL_PLACEMENT_BEARERS_TRAFFIC.
BENCH_STALLS_DIR     := $(BUILD)/bench_stalls
BENCH_STALLS_SEED    ?= 1
BENCH_STALLS_SEEDS   ?= 1 2 3 4 5 6 7 8
BENCH_STALLS_PACKETS ?= 200000
BENCH_STALLS_HOT     ?= 4
BENCH_STALLS_OUT     := $(BENCH_STALLS_DIR)/seed_$(BENCH_STALLS_SEED)
BENCH_STALLS_CASES   := upe_confined_1792 upe8_confined_1792 upe_spread_1792 upe8_spread_1792 upe8_spread_2048
BENCH_STALLS_RUNS    := $(foreach case,$(BENCH_STALLS_CASES),$(case)_uniform $(case)_hot)
BENCH_STALLS_TRAFFIC.uniform :=
BENCH_STALLS_TRAFFIC.hot     := +hot_bearers=$(BENCH_STALLS_HOT)

# defines and files of a level's bench, from its description
bench_build = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
                print(" ".join(["+define+" + x for x in b["defines"]] + d["files"] + b["files"]))' \
                $(DESCRIPTION.$(1)))

stall_field = $(word $(1),$(subst _, ,$(2)))

# run NAME SEED PACKETS FOLDER
define stall_run
$(SIM_BASE) --top upe_tb $(BENCH_LEVEL_MODELS) $(call bench_build,$(call stall_field,1,$(1))) \
  +test=stalls +placement=$(call stall_field,2,$(1)) +bearers=$(call stall_field,3,$(1)) \
  $(BENCH_STALLS_TRAFFIC.$(call stall_field,4,$(1))) +stall_packets=$(3) +seed=$(2) > $(4)/$(1).log 2>&1

endef

# runs SEEDS PACKETS FOLDER, each seed in a folder of its own
define stall_runs
@mkdir -p $(addprefix $(3)/seed_,$(1))
$(foreach seed,$(1),$(foreach run,$(BENCH_STALLS_RUNS),$(call stall_run,$(run),$(seed),$(2),$(3)/seed_$(seed))))
endef

stall_logs = $(foreach seed,$(1),$(addprefix $(2)/seed_$(seed)/,$(addsuffix .log,$(BENCH_STALLS_RUNS))))

# Prints one row a log. A log without its pass line, without exactly one
# figures line, with another packet count or with the figures of another run
# than its name gives stops the table, so a run that ended early is never read
# as one without stalls. Runs of the same bearers, traffic and seed must report
# the same sequence digest at both levels and in both placements.
# table LOGS PACKETS
define stall_table
( printf '%-6s %5s %-9s %7s %-8s %8s %7s %11s %5s %s\n' Level Banks Placement Bearers Traffic Packets Stalls 'Per 10,000' Seed Sequence; \
  seen=; \
  for log in $(1); do \
    grep -qx 'BENCH PASS' $$log || { echo "$$log: no BENCH PASS line" >&2; exit 1; }; \
    figures=$$(sed -n -E 's/^NOTE stalls: ([0-9]+) packets, ([0-9]+) stall cycles, ([0-9]+\.[0-9]) per 10000 packets, [0-9]+ advancing cycles, ([0-9]+) banks, ([0-9]+) bearers ([a-z]+), ([0-9]+) hot bearers, seed ([0-9]+), sequence ([0-9a-f]{16}) .*/\1 \2 \3 \4 \5 \6 \7 \8 \9/p' $$log); \
    [ "$$(printf '%s\n' "$$figures" | grep -c .)" = 1 ] || { echo "$$log: no single stalls line" >&2; exit 1; }; \
    set -- $$figures; \
    [ "$$1" = $(2) ] || { echo "$$log: $$1 packets where $(2) were asked for" >&2; exit 1; }; \
    traffic=uniform; \
    [ "$$7" = 0 ] || traffic=hot; \
    name=$$(basename $$log .log); \
    [ "$${name#*_}" = "$${6}_$${5}_$$traffic" ] || { echo "$$log: figures of a $${6}_$${5}_$$traffic run" >&2; exit 1; }; \
    key=$${5}_$${7}_$$8; \
    first=$$(printf '%s\n' $$seen | sed -n "s/^$$key=//p"); \
    [ -n "$$first" ] || { first=$$9; seen="$$seen $$key=$$9"; }; \
    [ "$$9" = "$$first" ] || { echo "$$log: sequence $$9, where another run of its bearers, traffic and seed had $$first" >&2; exit 1; }; \
    printf '%-6s %5s %-9s %7s %-8s %8s %7s %11s %5s %s\n' $${name%%_*} $$4 $$6 $$5 $$traffic $$1 $$2 $$3 $$8 $$9; \
  done )
endef

# Gives stalls per 10,000 packets by traffic and seed, with a column for each
# case and bank count, and the mean of the seeds. A row that does not parse or
# fits no column, and a cell with no figure or with two, stops the table.
# summary ROWS SEEDS
define stall_summary
awk -v seeds='$(2)' ' \
  BEGIN { \
    columns = split("confined_1792_7 confined_1792_8 spread_1792_7 spread_1792_8 spread_2048_8", column, " "); \
    split("uniform hot", traffic, " "); \
    count = split(seeds, seed, " "); \
    for (c = 1; c <= columns; c++) known[column[c]] = 1; \
  } \
  FNR == 1 && $$1 == "Level" { next } \
  NF != 10 || $$2 !~ /^[0-9]+$$/ || $$3 !~ /^(confined|spread)$$/ || $$4 !~ /^[0-9]+$$/ || $$5 !~ /^(uniform|hot)$$/ || \
  $$6 !~ /^[0-9]+$$/ || $$7 !~ /^[0-9]+$$/ || $$8 !~ /^[0-9]+\.[0-9]$$/ || $$9 !~ /^[0-9]+$$/ { \
    print FILENAME ": unparsed row: " $$0 > "/dev/stderr"; failed = 1; exit 1 \
  } \
  { \
    run = $$3 "_" $$4 "_" $$2; \
    cell = $$5 " " $$9 " " run; \
    if (!(run in known)) { print FILENAME ": no column for " $$3 " " $$4 " bearers at " $$2 " banks" > "/dev/stderr"; failed = 1; exit 1 } \
    if (cell in figure) { print FILENAME ": two figures for " cell > "/dev/stderr"; failed = 1; exit 1 } \
    figure[cell] = $$8; \
    stalls[$$5 " " run] += $$7; \
    packets[$$5 " " run] += $$6; \
  } \
  END { \
    if (failed) exit 1; \
    format = "%-8s %-5s %9s %9s %9s %9s %9s\n"; \
    printf "Stalls per 10,000 packets\n\n"; \
    printf format, "", "", "Confined", "", "Spread", "", "Spread"; \
    printf format, "", "", "1,792", "", "1,792", "", "2,048"; \
    printf format, "Traffic", "Seed", "7 banks", "8 banks", "7 banks", "8 banks", "8 banks"; \
    for (t = 1; t <= 2; t++) { \
      for (s = 1; s <= count; s++) { \
        line = sprintf("%-8s %-5s", traffic[t], seed[s]); \
        for (c = 1; c <= columns; c++) { \
          cell = traffic[t] " " seed[s] " " column[c]; \
          if (!(cell in figure)) { print FILENAME ": no figure for " cell > "/dev/stderr"; exit 1 } \
          line = line sprintf(" %9s", figure[cell]); \
        } \
        print line; \
      } \
      if (count > 1) { \
        line = sprintf("%-8s %-5s", traffic[t], "mean"); \
        for (c = 1; c <= columns; c++) \
          line = line sprintf(" %9.1f", 10000 * stalls[traffic[t] " " column[c]] / packets[traffic[t] " " column[c]]); \
        print line; \
      } \
    } \
  }' $(1)
endef

.PHONY: bench-stalls bench-stalls-table bench-stalls-test

bench-stalls:
	@rm -f $(BENCH_STALLS_OUT)/runs.txt $(BENCH_STALLS_OUT)/table.txt
	$(call stall_runs,$(BENCH_STALLS_SEED),$(BENCH_STALLS_PACKETS),$(BENCH_STALLS_DIR))
	@$(call stall_table,$(call stall_logs,$(BENCH_STALLS_SEED),$(BENCH_STALLS_DIR)),$(BENCH_STALLS_PACKETS)) \
	  > $(BENCH_STALLS_OUT)/runs.part && mv $(BENCH_STALLS_OUT)/runs.part $(BENCH_STALLS_OUT)/runs.txt
	@$(call stall_summary,$(BENCH_STALLS_OUT)/runs.txt,$(BENCH_STALLS_SEED)) > $(BENCH_STALLS_OUT)/table.part
	@mv $(BENCH_STALLS_OUT)/table.part $(BENCH_STALLS_OUT)/table.txt
	@cat $(BENCH_STALLS_OUT)/runs.txt $(BENCH_STALLS_OUT)/table.txt

# Eighty runs of 200,000 packets, one at a time, take a few minutes. Outside
# CI.
bench-stalls-table:
	@rm -f $(BENCH_STALLS_DIR)/runs.txt $(BENCH_STALLS_DIR)/table.txt
	$(call stall_runs,$(BENCH_STALLS_SEEDS),$(BENCH_STALLS_PACKETS),$(BENCH_STALLS_DIR))
	@$(call stall_table,$(call stall_logs,$(BENCH_STALLS_SEEDS),$(BENCH_STALLS_DIR)),$(BENCH_STALLS_PACKETS)) \
	  > $(BENCH_STALLS_DIR)/runs.part && mv $(BENCH_STALLS_DIR)/runs.part $(BENCH_STALLS_DIR)/runs.txt
	@$(call stall_summary,$(BENCH_STALLS_DIR)/runs.txt,$(BENCH_STALLS_SEEDS)) > $(BENCH_STALLS_DIR)/table.part
	@mv $(BENCH_STALLS_DIR)/table.part $(BENCH_STALLS_DIR)/table.txt
	@cat $(BENCH_STALLS_DIR)/table.txt

# Short runs of every case must give both tables, and each table must stop on
# copies of its input with each fault that it looks for.
BENCH_STALLS_TEST   := $(BENCH_STALLS_DIR)/test
BENCH_STALLS_SHORT  := $(BENCH_STALLS_TEST)/seed_1
BENCH_STALLS_FAULTS := $(BENCH_STALLS_TEST)/faults

bench-stalls-test:
	@rm -rf $(BENCH_STALLS_TEST)
	$(call stall_runs,1,2000,$(BENCH_STALLS_TEST))
	@$(call stall_table,$(call stall_logs,1,$(BENCH_STALLS_TEST)),2000) > $(BENCH_STALLS_TEST)/runs.txt
	@$(call stall_summary,$(BENCH_STALLS_TEST)/runs.txt,1) > $(BENCH_STALLS_TEST)/table.txt
	@cat $(BENCH_STALLS_TEST)/table.txt
	@mkdir -p $(addprefix $(BENCH_STALLS_FAULTS)/,failed no_figures short other renamed)

	sed 's/^BENCH PASS$$/BENCH FAIL 1 errors/' $(BENCH_STALLS_SHORT)/upe_confined_1792_hot.log \
	  > $(BENCH_STALLS_FAULTS)/failed/upe_confined_1792_hot.log
	@! $(call stall_table,$(BENCH_STALLS_FAULTS)/failed/upe_confined_1792_hot.log,2000) > /dev/null \
	  2> $(BENCH_STALLS_FAULTS)/failed.err
	grep ': no BENCH PASS line$$' $(BENCH_STALLS_FAULTS)/failed.err

	grep -v '^NOTE stalls:' $(BENCH_STALLS_SHORT)/upe_confined_1792_hot.log \
	  > $(BENCH_STALLS_FAULTS)/no_figures/upe_confined_1792_hot.log
	@! $(call stall_table,$(BENCH_STALLS_FAULTS)/no_figures/upe_confined_1792_hot.log,2000) > /dev/null \
	  2> $(BENCH_STALLS_FAULTS)/no_figures.err
	grep ': no single stalls line$$' $(BENCH_STALLS_FAULTS)/no_figures.err

	sed 's/^NOTE stalls: 2000 packets/NOTE stalls: 1999 packets/' $(BENCH_STALLS_SHORT)/upe_confined_1792_hot.log \
	  > $(BENCH_STALLS_FAULTS)/short/upe_confined_1792_hot.log
	@! $(call stall_table,$(BENCH_STALLS_FAULTS)/short/upe_confined_1792_hot.log,2000) > /dev/null \
	  2> $(BENCH_STALLS_FAULTS)/short.err
	grep ': 1999 packets where 2000 were asked for$$' $(BENCH_STALLS_FAULTS)/short.err

	cp $(BENCH_STALLS_SHORT)/upe_confined_1792_hot.log $(BENCH_STALLS_FAULTS)/renamed/upe_spread_1792_hot.log
	@! $(call stall_table,$(BENCH_STALLS_FAULTS)/renamed/upe_spread_1792_hot.log,2000) > /dev/null \
	  2> $(BENCH_STALLS_FAULTS)/renamed.err
	grep ': figures of a confined_1792_hot run$$' $(BENCH_STALLS_FAULTS)/renamed.err

	sed -E 's/sequence [0-9a-f]{16}/sequence 0123456789abcdef/' $(BENCH_STALLS_SHORT)/upe8_spread_1792_hot.log \
	  > $(BENCH_STALLS_FAULTS)/other/upe8_spread_1792_hot.log
	@! $(call stall_table,$(BENCH_STALLS_SHORT)/upe_confined_1792_hot.log $(BENCH_STALLS_FAULTS)/other/upe8_spread_1792_hot.log,2000) > /dev/null \
	  2> $(BENCH_STALLS_FAULTS)/other.err
	grep ': sequence 0123456789abcdef, where another run of its bearers, traffic and seed had ' $(BENCH_STALLS_FAULTS)/other.err

	sed '$$d' $(BENCH_STALLS_TEST)/runs.txt > $(BENCH_STALLS_FAULTS)/missing.txt
	@! $(call stall_summary,$(BENCH_STALLS_FAULTS)/missing.txt,1) > /dev/null 2> $(BENCH_STALLS_FAULTS)/missing.err
	grep ': no figure for hot 1 spread_2048_8$$' $(BENCH_STALLS_FAULTS)/missing.err

	sed '$$p' $(BENCH_STALLS_TEST)/runs.txt > $(BENCH_STALLS_FAULTS)/twice.txt
	@! $(call stall_summary,$(BENCH_STALLS_FAULTS)/twice.txt,1) > /dev/null 2> $(BENCH_STALLS_FAULTS)/twice.err
	grep ': two figures for hot 1 spread_2048_8$$' $(BENCH_STALLS_FAULTS)/twice.err

	sed -E '2s/ [0-9]+\.[0-9] / 1,7 /' $(BENCH_STALLS_TEST)/runs.txt > $(BENCH_STALLS_FAULTS)/unparsed.txt
	@! $(call stall_summary,$(BENCH_STALLS_FAULTS)/unparsed.txt,1) > /dev/null 2> $(BENCH_STALLS_FAULTS)/unparsed.err
	grep ': unparsed row: upe ' $(BENCH_STALLS_FAULTS)/unparsed.err

	sed -E '$$s/^upe8 +8 /upe8      7 /' $(BENCH_STALLS_TEST)/runs.txt > $(BENCH_STALLS_FAULTS)/no_column.txt
	@! $(call stall_summary,$(BENCH_STALLS_FAULTS)/no_column.txt,1) > /dev/null 2> $(BENCH_STALLS_FAULTS)/no_column.err
	grep ': no column for spread 2048 bearers at 7 banks$$' $(BENCH_STALLS_FAULTS)/no_column.err
