# How each build step calls its tool. The Makefile includes this file and
# names no tool itself.

THREADS ?= 8

# Synthesis: gatesyn, slow corner, RVT and LVT unless SYNTH_VT adds SL
SYNTH_VT ?= R L
synth_run = SYNTH_THREADS=$(THREADS) SYNTH_VT='$(SYNTH_VT)' SYNTH_RTL='$(RTL)' SYNTH_SDC=$(SDC_FUNC) \
	gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }

# The same synthesis with every module kept, for the breakdown by unit
synth_units_run = SYNTH_THREADS=$(THREADS) SYNTH_VT='$(SYNTH_VT)' SYNTH_RTL='$(RTL)' SYNTH_SDC=$(SDC_FUNC) \
	gatesyn tools/synth_units.tcl $(1) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }

# Floorplan, placement, later layout steps and layout checks: laypnr, one
# stage a session
# $(call layout_run,input,output folder,script)
layout_run = STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	laypnr -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(basename $(notdir $(3))).log 2>&1 \
	|| { tail -40 $(2)/$(basename $(notdir $(3))).log; exit 1; }

# The same for a run that is expected to fail, with its log kept and the
# settings of the fourth argument in its environment
layout_try = { mkdir -p $(2) && $(4) STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	laypnr -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(basename $(notdir $(3))).log 2>&1; }

# Equivalence: eqcheck of a layout netlist against the RTL
# $(call equiv_run,netlist,work folder,synthesis stages folder)
equiv_run = THREADS=$(THREADS) RTL='$(RTL)' tools/equiv.sh $(1) $(2) $(3)

# Files whose change redoes the steps above
TOOL_FILES := tools/tools.mk tools/layout_hooks.tcl
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_UNITS_SCRIPT := tools/synth_units.tcl
EQUIV_FILES := tools/equiv.sh tools/equiv.yaml.in tools/drop_ports.py
