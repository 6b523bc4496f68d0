#==============================================================================
# synth.mk  Synthesis and equivalence rules of a level
#==============================================================================

# LEVEL, DESCRIPTION and RESULTS (the level's build folder) are set by the
# Makefile, and passed to the scripts as LEVEL (the top module, LEVEL_TOP
# where an ECO keeps its level's top), LEVEL_DESCRIPTION and LEVEL_BUILD.
LEVEL_TOP     ?= $(LEVEL)
SYNTH_DIR     := $(RESULTS)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL_TOP).v
SYNTH_THREADS ?= 8
BLOCK_NETLIST ?= $(SYNTH_NETLIST)
LEVEL_ENV     := LEVEL=$(LEVEL_TOP) LEVEL_DESCRIPTION=$(DESCRIPTION) LEVEL_BUILD=$(RESULTS)

SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESCRIPTION)"))["files"]))' 2>/dev/null)
SYNTH_INPUTS  := $(DESCRIPTION) $(SYNTH_SOURCES) tools/synth.tcl tools/synth_inputs.tcl \
                 $(wildcard constraints/*.sdc constraints/*.tcl)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# Writes the netlist, the stages that guide the equivalence proof, and cell
# counts by unit (cells_by_unit.txt) beside it
$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	$(LEVEL_ENV) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells_by_unit.txt

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------

# Proves EQ_NETLIST (the synthesized one by default, or a later netlist of the
# flow with its chains stitched) equal to the RTL with scan_en held at 0. The
# checker refuses paths through links, so it runs in the real folder.
EQ_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@folder=$$(realpath -m $(RESULTS)/eqcheck) && \
	mkdir -p $$folder && \
	$(LEVEL_ENV) gatesyn tools/eqcheck.tcl $(EQ_NETLIST) $$folder > $$folder/prepare.log 2>&1 && \
	cd $$folder && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h "Verdict" $$folder/run.log; exit $$status

# Registers whose next state differs between two synthesized netlists of one
# top, proved by the equivalence checker and written one INSTANCE/D a line:
# $(call netlist_difference,FROZEN,NEW,FOLDER) writes FOLDER/points.txt. A
# point that rests on a register that only one netlist has is not compared
# in full, so the list is a lower bound that the ECO's cone comparison adds
# to.
NETLIST_DIFF_TOOLS := tools/eqcheck_netlists.tcl tools/eqcheck_points.py

define netlist_difference
	@folder=$$(realpath -m $(3)) && \
	rm -rf $$folder && mkdir -p $$folder && \
	$(LEVEL_ENV) gatesyn tools/eqcheck_netlists.tcl $(1) $(2) $$folder \
	  > $$folder/prepare.log 2>&1 || { tail -5 $$folder/prepare.log; exit 1; }; \
	cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log; \
	case $$status in 0|1) ;; *) echo "equivalence checker ended with $$status"; exit 1 ;; esac
	python3 tools/eqcheck_points.py $(3)/report.json $(3)/points.txt
endef
