#==============================================================================
# checks.mk  Simulator runs of the project's own checks
#==============================================================================

# Poppy runs every simulation in four states. Netlists run without their
# specify blocks, so the cells switch with zero delay. UPE_TOP names the
# level's top module for the testbenches.
SIM_BASE    := poppy sim --timescale 1ns/1ps --threads 4
SIM         := $(SIM_BASE) -DUPE_TOP=$(LEVEL_TOP)
SIM_NETLIST := $(SIM) -nospecify
SIM_VERSION := $(shell poppy --version 2>/dev/null)

RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESCRIPTION)"))["files"]))' 2>/dev/null)
RTL_MODELS  := sim/asap7_cells.v sim/fakeram_256x64.v
RTL_ROOT    := $(patsubst %rtl/,%,$(dir $(firstword $(RTL_SOURCES))))
NET_MODELS   = $(CHECKS)/cells.v sim/fakeram_256x64.v

.PHONY: scan-shift scan-shift-test reset-4state reset-4state-test clock-switch clock-switch-test

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

scan-shift: $(CHECKS)/cells.v $(CHECKS)/scan_lengths.hex $(CHECK_NETLIST)
	$(SIM_NETLIST) --top scan_shift_tb $(NET_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv \
	  +lengths=$(CHECKS)/scan_lengths.hex > $(CHECKS)/scan_shift.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/scan_shift) && exit $$status; exit 1

scan-shift-test: $(CHECKS)/cells.v $(CHECKS)/scan_lengths.hex $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)/tests
	awk -v chain=5 -v position=300 -f tests/cases/broken_chain.awk $(RESULTS)/scan_chains.txt \
	  $(CHECK_NETLIST) > $(CHECKS)/tests/broken_chain.v
	! $(SIM_NETLIST) --top scan_shift_tb $(NET_MODELS) $(CHECKS)/tests/broken_chain.v \
	  tests/scan_shift_tb.sv +lengths=$(CHECKS)/scan_lengths.hex > $(CHECKS)/tests/broken_chain.log 2>&1
	grep "^FAIL  chain  5 " $(CHECKS)/tests/broken_chain.log

#------------------------------------------------------------------------------
# Four-state reset
#------------------------------------------------------------------------------

reset-4state: $(CHECKS)/cells.v $(CHECK_NETLIST) $(RTL_SOURCES)
	@mkdir -p $(CHECKS)
	$(SIM) --top reset_tb $(RTL_MODELS) $(RTL_SOURCES) tests/reset_tb.sv \
	  > $(CHECKS)/reset_rtl.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/reset_rtl) && exit $$status; exit 1
	$(SIM_NETLIST) --top reset_tb $(NET_MODELS) $(CHECK_NETLIST) tests/reset_tb.sv +skip_scan_out \
	  > $(CHECKS)/reset_netlist.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/reset_netlist) && exit $$status; exit 1

reset-4state-test:
	@mkdir -p $(CHECKS)/tests
	rm -rf $(CHECKS)/tests/reset_removed
	mkdir -p $(CHECKS)/tests/reset_removed
	cp -r $(RTL_ROOT)rtl $(CHECKS)/tests/reset_removed/
	patch -s -p1 -d $(CHECKS)/tests/reset_removed < tests/cases/reset_removed.patch
	! $(SIM) --top reset_tb $(RTL_MODELS) \
	  $(addprefix $(CHECKS)/tests/reset_removed/,$(patsubst $(RTL_ROOT)%,%,$(RTL_SOURCES))) \
	  tests/reset_tb.sv > $(CHECKS)/tests/reset_removed.log 2>&1
	grep "^FAIL  m_axis_tvalid unknown" $(CHECKS)/tests/reset_removed.log

#------------------------------------------------------------------------------
# Clock switch
#------------------------------------------------------------------------------

# The testbench drives exactly the steps of the firmware header, written from
# the same source.
SWITCH_SOURCE    := doc/clock_switch.json
SWITCH_GENERATOR := scripts/clock_switch.py
SWITCH_RUN        = $(SIM_NETLIST) --top switch_tb $(NET_MODELS)

$(CHECKS)/clock_switch.svh: $(SWITCH_SOURCE) $(SWITCH_GENERATOR)
	@mkdir -p $(@D)
	python3 $(SWITCH_GENERATOR) $(SWITCH_SOURCE) --include $@

clock-switch: $(CHECKS)/cells.v $(CHECKS)/clock_switch.svh $(CHECK_NETLIST)
	$(SWITCH_RUN) -I $(CHECKS) $(CHECK_NETLIST) tests/switch_tb.sv \
	  > $(CHECKS)/clock_switch.log 2>&1; \
	status=$$?; $(call judge,$(CHECKS)/clock_switch) && exit $$status; exit 1

# Bad inputs: gates that skip the handshake, a poll that never matches, and
# sources that stop. A stopped source must end in the failure code that the
# sequence gives for it.
clock-switch-test: $(CHECKS)/cells.v $(CHECKS)/clock_switch.svh $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)/tests/poll_never_matches
	awk -f tests/cases/no_handshake.awk $(CHECK_NETLIST) $(CHECK_NETLIST) > $(CHECKS)/tests/no_handshake.v
	! $(SWITCH_RUN) -I $(CHECKS) $(CHECKS)/tests/no_handshake.v tests/switch_tb.sv \
	  > $(CHECKS)/tests/no_handshake.log 2>&1
	grep -E "^FAIL  (high|low) phase of" $(CHECKS)/tests/no_handshake.log
	patch -s -o "$$(realpath $(CHECKS)/tests/poll_never_matches)/clock_switch.json" $(SWITCH_SOURCE) \
	  tests/cases/poll_never_matches.patch
	python3 $(SWITCH_GENERATOR) $(CHECKS)/tests/poll_never_matches/clock_switch.json \
	  --include $(CHECKS)/tests/poll_never_matches/clock_switch.svh
	! $(SWITCH_RUN) -I $(CHECKS)/tests/poll_never_matches $(CHECK_NETLIST) tests/switch_tb.sv \
	  > $(CHECKS)/tests/poll_never_matches.log 2>&1
	grep -E "^FAIL  switch to clk_b: step [0-9]+ read .*, bound [0-9]+$$" $(CHECKS)/tests/poll_never_matches.log
	! $(SWITCH_RUN) -I $(CHECKS) $(CHECK_NETLIST) tests/switch_tb.sv +silent_clk_b \
	  > $(CHECKS)/tests/silent_clk_b.log 2>&1
	grep -E "^FAIL  switch to clk_b ended at step [0-9]+ with failure 1$$" $(CHECKS)/tests/silent_clk_b.log
	grep "^FIGURE switch_b_to_a_ns" $(CHECKS)/tests/silent_clk_b.log
	! $(SWITCH_RUN) -I $(CHECKS) $(CHECK_NETLIST) tests/switch_tb.sv +stop_clk_a=0 \
	  > $(CHECKS)/tests/stop_clk_a_low.log 2>&1
	grep -E "^FAIL  switch to clk_b ended at step [0-9]+ with failure 2$$" $(CHECKS)/tests/stop_clk_a_low.log
	grep -E "^FAIL  switch to clk_a ended at step [0-9]+ with failure 1$$" $(CHECKS)/tests/stop_clk_a_low.log
	! $(SWITCH_RUN) -I $(CHECKS) $(CHECK_NETLIST) tests/switch_tb.sv +stop_clk_a=1 \
	  > $(CHECKS)/tests/stop_clk_a_high.log 2>&1
	grep -E "^FAIL  switch to clk_b ended at step [0-9]+ with failure 3$$" $(CHECKS)/tests/stop_clk_a_high.log
